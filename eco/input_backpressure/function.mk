# =====================================================================
# function.mk   input back-pressure bit on a patched copy
# =====================================================================

.PHONY: eco-source eco-unit eco-bench eco-mutants

BACKPRESSURE_PLAN    := eco/input_backpressure
BACKPRESSURE_DIR     := build/input_backpressure
BACKPRESSURE_SOURCE  := $(BACKPRESSURE_DIR)/source
BACKPRESSURE_PATCHES := $(addprefix $(BACKPRESSURE_PLAN)/,rtl.patch model.patch bench.patch)
BACKPRESSURE_FROZEN  := $(sort $(shell find rtl tb tests model designs -type f 2>/dev/null))
BACKPRESSURE_DESIGN  := $(BACKPRESSURE_DIR)/stompbox_fec.json
BACKPRESSURE_CASES   := $(abspath $(BACKPRESSURE_DIR))/cases
BACKPRESSURE_THREADS ?= 4

eco-source: $(BACKPRESSURE_SOURCE)/patched.txt $(BACKPRESSURE_DESIGN)

# ---------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------
# The release's RTL, model, testbench and cases are copied and patched,
# so that its own sources stay as they are. The cases carried in the bench
# patch are generated again by the patched model and must not change.
$(BACKPRESSURE_SOURCE)/patched.txt: $(call stamp,$(BACKPRESSURE_FROZEN) $(BACKPRESSURE_PATCHES))
	rm -rf $(BACKPRESSURE_SOURCE) $(BACKPRESSURE_CASES)
	mkdir -p $(BACKPRESSURE_SOURCE) $(BACKPRESSURE_CASES)
	cp -r rtl tb tests model designs $(BACKPRESSURE_SOURCE)/
	for patch in $(BACKPRESSURE_PATCHES); do \
	    patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(BACKPRESSURE_SOURCE) < $$patch \
	        || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	cd $(BACKPRESSURE_SOURCE) && find tests -type f | sort | xargs md5sum > $(BACKPRESSURE_CASES)/patched.md5
	cd $(BACKPRESSURE_SOURCE) && python3 model/make_cases.py
	cd $(BACKPRESSURE_SOURCE) && find tests -type f | sort | xargs md5sum > $(BACKPRESSURE_CASES)/generated.md5
	diff $(BACKPRESSURE_CASES)/patched.md5 $(BACKPRESSURE_CASES)/generated.md5 \
	    || { echo "eco-source: the cases in the bench patch differ from the patched model's"; exit 1; }
	cd $(BACKPRESSURE_SOURCE) && find rtl tb tests model designs -type f | sort | xargs md5sum > patched.txt

# Design description for a sign-off configuration of the patched copy
$(BACKPRESSURE_DESIGN): $(BACKPRESSURE_SOURCE)/patched.txt designs/stompbox_fec.json $(BACKPRESSURE_PLAN)/source_design.py
	python3 $(BACKPRESSURE_PLAN)/source_design.py designs/stompbox_fec.json $(BACKPRESSURE_SOURCE) $@

# ---------------------------------------------------------------------
# Benches of the patched copy
# ---------------------------------------------------------------------
# Lint and every unit bench, then the top bench's runs and the burst
# datapath bench in Verilator and in the four-state simulator. Each is
# built and run inside the copy.
BACKPRESSURE_BENCH := $(abspath $(BACKPRESSURE_DIR))/bench

eco-unit: eco-source
	$(MAKE) --no-print-directory -C $(BACKPRESSURE_SOURCE)/tb/unit OUT=$(abspath $(BACKPRESSURE_DIR))/unit \
	    THREADS=$(BACKPRESSURE_THREADS) all

# The top bench's script falls back to Verilator on an empty simulator
# command, so an empty one is refused here.
eco-bench: eco-source
	@test -n "$(strip $(four_state_simulate))" || { echo "eco-bench: no four-state simulator command"; exit 1; }
	@status=0; cd $(BACKPRESSURE_SOURCE) || exit 1; \
	THREADS=$(BACKPRESSURE_THREADS) RTL_DIR=rtl WORK_DIR=$(BACKPRESSURE_BENCH)/verilator \
	    bash tb/run.sh || status=1; \
	SIMULATOR="$(four_state_simulate)" RTL_DIR=rtl WORK_DIR=$(BACKPRESSURE_BENCH)/fourstate \
	    bash tb/run.sh || status=1; \
	THREADS=$(BACKPRESSURE_THREADS) RTL_DIR=rtl WORK_DIR=$(BACKPRESSURE_BENCH)/datapath_verilator \
	    bash tb/top/run.sh || status=1; \
	SIMULATOR="$(four_state_simulate)" RTL_DIR=rtl WORK_DIR=$(BACKPRESSURE_BENCH)/datapath_fourstate \
	    bash tb/top/run.sh || status=1; \
	exit $$status

# ---------------------------------------------------------------------
# Mutations
# ---------------------------------------------------------------------
# Each mutation is applied to its own copy of the patched sources and run
# on the back-pressure unit bench and on the top runs that it names. The
# run fails on a survivor, on a mutation that does not apply and when the
# unmutated copy fails.
eco-mutants: eco-source
	THREADS=$(BACKPRESSURE_THREADS) bash $(BACKPRESSURE_PLAN)/mutants.sh $(BACKPRESSURE_SOURCE) \
	    $(BACKPRESSURE_DIR)/mutants $(BACKPRESSURE_PLAN)/mutations
