# Layout hooks: procedures that hold options of the layout tool that
# OpenROAD lacks. flow/lib/common.tcl sources this file when LAYOUT_HOOKS
# names it, and keeps plain OpenROAD forms of the same procedures otherwise.

# Hold repair of the ends under the margin alone, and only up to it
proc hold_repair_under_margin {args} {
    repair_timing -hold -hold_missed_only {*}$args
}

# Clock tree whose skew is bounded, in ps, so that skew is not spent on slack
proc clock_tree_with_skew_bound {skew_bound args} {
    clock_tree_synthesis {*}$args -max_skew $skew_bound
}
