# =====================================================================
# stompbox_fec_eco.toml   sign-off of the top with its stall counters
# =====================================================================

include  = "signoff/stompbox_fec.limits.toml"
design   = "designs/stompbox_fec_eco.json"
# The top's decks read four lanes' layouts and take several times a lane's.
patience = 3

[files]
synth = "build/eco/synth.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# ---------------------------------------------------------------------
# Start of the ECO
# ---------------------------------------------------------------------
[frozen]
start  = "build/stompbox_fec/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    # The release cells of read_hold's old next-state cones that the ECO
    # removed, as build/eco/reports/removed_cells.txt lists them
    "_14728_", "_14729_", "_14731_", "_14732_", "_14733_", "_14734_", "_14735_", "_14736_",
    "_14738_", "_14739_", "_23075_", "_23079_", "_23080_", "_23083_", "_23089_", "_23091_",
    "_23092_", "_23093_", "_23094_", "_23095_", "_23098_", "_23099_", "_23100_", "_23101_",
    "_23102_", "_23105_", "_23106_", "_23111_", "_23112_", "_23113_", "_23114_", "_23115_",
    "_23116_", "_23117_", "_23118_", "_23119_", "_23120_", "_23121_", "_23122_", "_23123_",
    "_23124_", "_23125_", "_23126_", "_23127_", "_23128_", "_23129_", "_23130_", "_23131_",
    "_23132_", "_23133_", "_23134_", "_23135_", "_23136_", "_23137_", "_23138_", "_23139_",
    "_23140_", "_23141_", "_23142_", "_23143_", "_23144_", "_23145_", "_23146_", "_23147_",
    "_23148_", "_23149_", "_23150_", "_23151_", "_23152_", "_23153_", "_23154_", "_23155_",
    "_23156_", "_23157_", "_23158_", "_23159_", "_23160_", "_23161_", "_23162_", "_23163_",
    "_23164_", "_23165_", "_23166_", "_23167_", "_23168_", "_23169_", "_23170_", "_23171_",
    "_23172_", "_23173_", "_23174_", "_23175_", "_23176_", "_23177_", "_23178_", "_23179_",
    "_23180_", "_23181_", "_23182_", "_23183_", "_23184_", "_23185_", "_23186_", "_23187_",
    "_23188_", "_23189_", "_23190_", "_23191_", "_23192_", "_23193_", "_23194_", "_23195_",
    "_23196_", "_23197_", "_23198_", "_23199_", "_23200_", "_23201_", "_23202_", "_23203_",
    "_23204_", "_23205_", "_23206_", "_23207_", "_23208_", "_23209_", "_23210_", "_23211_",
    "_23212_", "_23213_", "_23214_", "_23215_", "_23216_", "_23217_", "_23218_", "fanout1597",
    "fanout1598", "fanout1807", "fanout1808", "fanout5183", "fanout5202", "max_cap1871", "max_cap1872", "max_cap1873",
    "max_cap1874", "rebuffer4087", "rebuffer4088", "rebuffer4089", "rebuffer4090", "rebuffer4091", "rebuffer4092", "remap4560",
    "remap4563",
]
reason = "the ECO places the stall counters' cells, flops and tree buffers and refills the rows, and removes the old next-state logic of the bridge's read_hold, whose cone it replaces"

# ---------------------------------------------------------------------
# Goals of the ECO
# ---------------------------------------------------------------------
# No cell of the release moves or changes size. The cells added stay
# within 15% of the plan's 850 (specification, section 11.2).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 980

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

