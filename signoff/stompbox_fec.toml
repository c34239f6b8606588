# =====================================================================
# stompbox_fec.toml   sign-off configuration of the top level
# =====================================================================

include  = "signoff/stompbox_fec.limits.toml"
design   = "designs/stompbox_fec.json"
# The top's decks read four lanes' layouts and take several times a lane's.
patience = 3

[files]
synth = "build/stompbox_fec/synth.v"
def   = "build/stompbox_fec/final.def"
gds   = "build/stompbox_fec/final.gds"

# The 125 MHz grade takes one word of 16 coded bits every 8.0 ns cycle.
[[goal]]
figure = "bench_coded_mbps"
min    = 2000

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/stompbox_fec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stompbox_fec_shift.sdc"]

# ---------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.00, 3.20]
output_ns = [0.00, 3.20]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.00, 10.00]
output_ns = [0.00, 10.00]

# Shift keeps the functional budgets and times the resets as inputs.
[[timing.port]]
name      = "dm_*"
modes     = ["shift"]
input_ns  = [0.00, 4.00]
output_ns = [0.00, 4.00]

[[timing.port]]
name      = "dec*"
modes     = ["shift"]
input_ns  = [0.00, 4.50]
output_ns = [0.00, 4.50]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.00, 10.00]
output_ns = [0.00, 10.00]

[[timing.port]]
name      = "rst_*"
modes     = ["shift"]
input_ns  = [0.00, 10.00]

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name  = "process_monitor"
lef   = "views/process_monitor.lef"
lib   = { slow = "views/process_monitor_slow_1p08V_125C.lib", typical = "views/process_monitor_typ_1p20V_25C.lib", fast = "views/process_monitor_fast_1p32V_m40C.lib" }
model = ["tb/models/process_monitor_model.sv"]

[[macro]]
name = "fec_lane"
lef  = "build/fec_lane/views/fec_lane.lef"
gds  = "build/fec_lane/final.gds"
lib  = { slow = "build/fec_lane/views/fec_lane_slow_1p08V_125C.lib", typical = "build/fec_lane/views/fec_lane_typ_1p20V_25C.lib", fast = "build/fec_lane/views/fec_lane_fast_1p32V_m40C.lib" }

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# ---------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------
[[crossing]]
scheme   = "synchroniser"
from     = ["u_bridge.request_level", "u_bridge.acknowledge_level"]
gated_by = ["u_reset_access.stage2"]
reason   = "the register port's request and acknowledge levels each cross through a two-flop synchronizer. The access path's reset clears the request synchronizer at clk_core edges, and the core reset port gates the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.command_write", "u_bridge.command_address", "u_bridge.command_wdata"]
to     = ["u_bridge.access_we", "u_bridge.access_address", "u_bridge.access_wdata"]
reason = "the command is held in clk_reg while the request is up, and clk_core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.read_hold"]
to     = ["u_bridge.reg_rdata"]
reason = "the read data is held in clk_core until the next access, and clk_reg loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_core.stage1", "u_reset_core.stage2"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-flop synchronizer in clk_core. The register access path takes that synchronizer's output through a second two-flop synchronizer without asynchronous clear (u_reset_access), a path within clk_core that is timed, so that its reset asserts and releases at clk_core edges"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n"]
to     = ["u_bridge.u_acknowledge_sync.stage1"]
modes  = ["func"]
reason = "the core reset port gates the acknowledge at the first stage of its two-flop synchronizer into clk_reg, so that no acknowledge sampled after the reset asserts is delivered. No clk_reg flop is cleared by the core reset in functional mode"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["u_bridge.acknowledge_deliver"]
modes  = ["func"]
reason = "acknowledge_deliver alone samples the core reset port, at the clk_reg edge that takes a synchronized acknowledge, and decides whether that acknowledge is delivered (specification, section 7). reg_ack and reg_rdata load from it at the next edge and request_level follows the synchronized acknowledge only, so a reset near the deciding edge gives a whole acknowledge or none. A metastable decision has one clk_reg cycle (20 ns) to resolve before anything reads it"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_reset_reg.stage1", "u_reset_reg.stage2"]
modes  = ["func"]
reason = "the register port's reset is asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["u_lane*.rst_core_n"]
modes  = ["func"]
reason = "each lane releases the core reset through its own two-flop synchronizer, which the lane's sign-off checks"

