# Timing of the revision 2 ECO on its extracted parasitics, at both corners

set with_fast_corner 1
set ::clock_tree_built 1
source flow/groundsel/setup.tcl
load_stage 8_vt
set_propagated_clock [all_clocks]
read_stage_spef 8_vt
report_stage_timing 9_rev2
