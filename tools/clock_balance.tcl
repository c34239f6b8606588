# =====================================================================
# clock_balance.tcl   clock tree balance on global routes
# =====================================================================

# The tree builder balances on placement estimates. Once the global
# routes stand, the trees are evened out again on those wires, within the
# tree's own skew limit. The rounds are judged by skew alone, because the
# port budgets and the port register skew count from the mean arrival,
# and a round judged by slack can refuse to bring back a late west branch,
# from which only the demapper inputs gain.
proc balance_clock_trees {skew_limit} {
    if {$skew_limit <= 0} {
        error "balance_clock_trees: skew limit $skew_limit is not positive"
    }
    repair_clock_tree -max_skew $skew_limit -no_timing
}
