# Hand-off views of the routed block at one corner (VIEW_CORNER, libraries in
# VIEW_LIBS): timing model and parasitics; at the slow corner also the
# abstract. One corner a session: with several corners loaded, a fast view
# takes slow clock-to-output delays.

set ::clock_tree_built 1
source flow/$::env(DESIGN_TOP)/setup.tcl

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set design $::env(DESIGN_TOP)

read_db [stage_path 8_vt odb]
set ideal_input_drivers 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts [format "Views at %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

# The abstract
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
