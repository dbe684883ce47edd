# Timing ECO on the routed design, timed on its extracted parasitics

set with_fast_corner 1
set ::clock_tree_built 1
source flow/groundsel/setup.tcl
load_stage 7_route
set_propagated_clock [all_clocks]

# Extracted parasitics reach timing only through a SPEF that is read back.
# Without that, the first ECO rounds (runs f1, f2) repaired against wires
# that timing did not see.
read_stage_spef 7_route
report_stage_timing 8_eco_before

# Nothing to mend: the routed database goes through unchanged
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack >= 0 && $hold_slack >= 0} {
    puts [format "ECO: nothing to fix, setup WNS %.1f ps, hold WNS %.1f ps" [expr {1e12 * $setup_slack}] [expr {1e12 * $hold_slack}]]
    # Copies get the time of now, or make would take them for stale
    foreach {from to} [list [stage_path 7_route odb] [stage_path 8_eco odb] [stage_path 7_route def] [stage_path 8_eco def] \
        [stage_path 7_route_drc rpt] [stage_path 8_eco_drc rpt]] {
        file copy -force $from $to
        file mtime $to [clock seconds]
    }
    exit
}

# Repair between an incremental global route and a new detailed route
remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [stage_path 8_eco_congestion rpt]
detailed_route_rounds 8_eco 3

filler_placement $filler_masters
global_connect
check_placement -verbose

# The database is written before the extraction, which drops the router's
# patches from it
save_stage 8_eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_path 8_eco_after spef]
read_stage_spef 8_eco_after
report_stage_timing 8_eco
