# One mode's constraints (MODE_SDC) written out in full for the hand-off. The
# slow corner's parasitics are read first, as sign-off reads them, so that
# the port budgets name the reference pin that sign-off times against.

set ::clock_tree_built 1
source flow/$::env(DESIGN_TOP)/setup.tcl

read_db [stage_path 8_vt odb]
read_spef $::env(VIEW_SPEF)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_DIR)/$::env(VIEW_NAME).sdc
puts "Views of mode $::env(VIEW_MODE) ($::env(VIEW_NAME), $::env(CORE_PERIOD_PS) ps): [llength [all_clocks]] clocks"
