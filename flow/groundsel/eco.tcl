# Timing ECO on the routed design

set with_fast_corner 1
set ::clock_tree_built 1
source flow/groundsel/setup.tcl
load_stage 7_route
set_propagated_clock [all_clocks]

# Extracted parasitics reach timing only through a SPEF that is read back,
# at both corners. Without that, the first ECO rounds (runs f1, f2) repaired
# against wires that timing did not see.
proc extracted_timing {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef [stage_path $name spef]
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] [stage_path $name spef]
    }
}
extracted_timing 8_eco_before
report_stage_timing 8_eco_before

# Nothing to mend: the routed database goes through unchanged. It is copied,
# not written again, because the extraction above drops the router's patches.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack >= 0 && $hold_slack >= 0} {
    puts [format "ECO: nothing to fix, setup WNS %.1f ps, hold WNS %.1f ps" [expr {1e12 * $setup_slack}] [expr {1e12 * $hold_slack}]]
    foreach suffix {odb def} {
        file copy -force [stage_path 7_route $suffix] [stage_path 8_eco $suffix]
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

save_stage 8_eco
extracted_timing 8_eco
report_stage_timing 8_eco
