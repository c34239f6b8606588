# =====================================================================
# write_netlist.tcl   Verilog netlist of a stitched layout
# =====================================================================

switch -- $::env(LEVEL) {
    fec_lane     { source flow/settings.tcl }
    stompbox_fec { source flow/top/settings.tcl }
    default {
        puts "FAIL  LEVEL must be fec_lane or stompbox_fec"
        exit 1
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(LAYOUT)
write_verilog $::env(NETLIST)
exit 0
