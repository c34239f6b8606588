# =====================================================================
# fec_lane.toml   sign-off configuration of the lane partition
# =====================================================================

include = "signoff/fec_lane.limits.toml"
design  = "designs/fec_lane.json"

[files]
synth = "build/fec_lane/synth.v"
def   = "build/fec_lane/final.def"
gds   = "build/fec_lane/final.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fec_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fec_lane_shift.sdc"]

# ---------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name      = "in_*"
input_ns  = [0.00, 4.00]
output_ns = [0.00, 4.00]

[[timing.port]]
name      = "dec_*"
input_ns  = [0.00, 5.00]
output_ns = [0.00, 4.90]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.00, 4.40]
output_ns = [0.00, 5.10]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.00, 12.00]
output_ns = [0.00, 12.00]

[[timing.port]]
name      = "rst_core_n"
modes     = ["shift"]
input_ns  = [0.00, 12.00]

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The lane is tested inside the top's bench, whose map banks need their model.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name  = "process_monitor"
lef   = "views/process_monitor.lef"
lib   = { slow = "views/process_monitor_slow_1p08V_125C.lib", typical = "views/process_monitor_typ_1p20V_25C.lib", fast = "views/process_monitor_fast_1p32V_m40C.lib" }
model = ["tb/models/process_monitor_model.sv"]

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched by location after the first global placement"

# ---------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through the lane's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
modes  = ["shift"]
reason = "in test_mode the synchronized reset follows its port directly, so shift drives every flop reset from the port and times it as an input"
