# =====================================================================
# stompbox_fec_eco.toml   sign-off of release 2.3, changed in metal
# =====================================================================

include  = "signoff/stompbox_fec.limits.toml"
# The design description of the patched copy: release 2.3's RTL, model and
# testbench (make eco-source).
design   = "build/input_backpressure/stompbox_fec.json"
# The top's decks read four lanes' layouts and take several times a lane's.
patience = 3

# The synthesized netlist is release 2.2's with the change applied at gate
# level (make eco-netlist). The layout is the ECO of 2.2's routed top.
[files]
synth = "build/input_backpressure/synth.v"
def   = "build/input_backpressure/final.def"
gds   = "build/input_backpressure/final.gds"

# A change in metal alone: every cell, fill included, keeps its master and
# place, and so do the pins, the outline and the clock tree.
[frozen]
start  = "build/stompbox_fec/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 2.3 is a metal-only change of release 2.2's routed top"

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
scheme = "synchroniser"
from   = ["u_bridge.request_level", "u_bridge.acknowledge_level"]
reason = "the register port's request and acknowledge levels each cross through a two-flop synchronizer"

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
to     = ["u_reset_core.stage1", "u_reset_core.stage2", "u_bridge.u_core_reset_sync.stage1", "u_bridge.u_core_reset_sync.stage2"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through two-flop synchronizers in clk_core and, for the acknowledge path, in clk_reg"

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

