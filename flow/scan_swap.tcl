# =====================================================================
# scan_swap.tcl   replace every flop by its scan twin
# =====================================================================

set stage_step floorplan
source flow/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------
# The twins carry two more pins, so each flop is rebuilt under its own name
# with its connections copied pin by pin.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}

set left [llength [lmap inst [$block getInsts] {
    expr {[dict exists $scan_twins [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
puts "scan swap: $swapped flops replaced, $left left"
if {$left > 0 || $swapped == 0} {
    error "scan swap incomplete"
}

write_db $build_dir/scan.odb
