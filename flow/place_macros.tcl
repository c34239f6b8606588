# =====================================================================
# place_macros.tcl   codeword banks stacked along the east edge
# =====================================================================

# The banks are turned so that their pins face west, towards the logic, and
# stand in one column flush with the east core edge, first bank to the south.
set core [$block getCoreArea]
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $bank_master ? $inst : [continue]}}]]
if {[llength $banks] != 2} {
    error "expected two codeword banks, found [llength $banks]"
}

set x [expr {[$core xMax] - [ord::microns_to_dbu $bank_width]}]
set y [$core yMin]
foreach inst $banks {
    $inst setOrient $bank_orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "bank [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $bank_orientation"
    set y [expr {$y + [ord::microns_to_dbu [expr {$bank_height + $bank_gap}]]}]
}
