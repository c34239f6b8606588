# =====================================================================
# stompbox_fec.toml   sign-off configuration of the top level
# =====================================================================

include = "signoff/stompbox_fec.limits.toml"
design  = "designs/stompbox_fec.json"

[files]
synth = "build/stompbox_fec/synth.v"
def   = "build/stompbox_fec/final.def"
gds   = "build/stompbox_fec/final.gds"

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
input_ns  = [0.00, 4.00]
output_ns = [0.00, 4.00]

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
