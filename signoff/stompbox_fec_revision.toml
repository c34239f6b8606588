# =====================================================================
# stompbox_fec_revision.toml   metal-only trial on the routed top
# =====================================================================

include  = "signoff/stompbox_fec.limits.toml"
design   = "designs/stompbox_fec.json"
patience = 3

[files]
synth = "build/stompbox_fec/synth.v"
def   = "build/revision_bit/final.def"

# A change in metal alone keeps every cell in its place, fill included.
[frozen]
start  = "build/stompbox_fec/final.def"
keep   = ["base_layers", "pins", "outline"]
reason = "metal-only change of revision bits 0 and 1 on the routed top of release 2.4.2"

# Views to read both layouts with
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "process_monitor"
lef  = "views/process_monitor.lef"
lib  = { slow = "views/process_monitor_slow_1p08V_125C.lib", typical = "views/process_monitor_typ_1p20V_25C.lib", fast = "views/process_monitor_fast_1p32V_m40C.lib" }

[[macro]]
name = "fec_lane"
lef  = "build/fec_lane/views/fec_lane.lef"
gds  = "build/fec_lane/final.gds"
lib  = { slow = "build/fec_lane/views/fec_lane_slow_1p08V_125C.lib", typical = "build/fec_lane/views/fec_lane_typ_1p20V_25C.lib", fast = "build/fec_lane/views/fec_lane_fast_1p32V_m40C.lib" }
