# =====================================================================
# tools.mk   tool commands and thread counts of the flow
# =====================================================================

SYNTH_THREADS  := 4
LAYOUT_THREADS := 8

# Commands that the flow needs from the machine
TOOL_COMMANDS  := gatesyn laypnr poppy eqcheck

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------
# $(call synthesize,top,netlist,sdc,reports,macros,sources)
synthesize = gatesyn tools/synth.tcl $(SYNTH_THREADS) $(1) $(2) $(3) $(4) "$(5)" $(6)

# Synthesis with modules kept as black boxes, for comparing RTL versions
# $(call synthesize_boxed,top,netlist,reports,libraries,boxes,sources)
synthesize_boxed = gatesyn tools/synth_boxed.tcl $(SYNTH_THREADS) $(1) $(2) $(3) "$(4)" "$(5)" $(6)

# ---------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------
# $(call layout,script,log)
layout = laypnr -no_init -no_splash -threads $(LAYOUT_THREADS) -log $(2) -exit $(1)

# ---------------------------------------------------------------------
# Simulation and equivalence
# ---------------------------------------------------------------------
simulate = poppy sim
prove    = eqcheck --threads $(SYNTH_THREADS) --config
