# Timing ECO on the routed design, timed on its extracted parasitics

set with_fast_corner 1
set ::clock_tree_built 1
source flow/groundsel/setup.tcl
load_stage 7_recover
set_propagated_clock [all_clocks]

# Extracted parasitics reach timing only through a SPEF that is read back.
# Without that, the first ECO rounds (runs f1, f2) repaired against wires
# that timing did not see.
read_stage_spef 7_recover
report_stage_timing 8_eco_before

# Setup margin of this stage (ps). The earlier repairs stop at their own
# margin, which may lie below 0; the ECO closes what is left on extracted
# wires, where few ends remain (two in run k30).
set eco_setup_margin [expr {max($setup_margin, 2)}]

# Clock gates that end setup paths under the margin take their SLVT twin, which
# has the same footprint and pins, so no wire changes. Repair may not size
# the gates, and a gate sits high in the tree, so a port path into its
# enable has the least time of any (run f7).
set swapped 0
foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $eco_setup_margin] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {[regexp {^(ICGx\d+)_ASAP7_75t_L$} [get_property $cell ref_name] -> base]} {
        replace_cell $cell ${base}_ASAP7_75t_SL
        incr swapped
    }
}
puts "ECO: $swapped clock gates on setup paths under the margin swapped to SLVT"

# Hold margin on the extracted design (ps). Sign-off times the port
# budgets from a reference pin of its own choice, one corner at a time, and
# read the worst port path's hold at FF 3.4 ps under this stage's figure in
# run g1 (a scan_in path 2.8 ps under it in run f9). 7 ps here aims at about
# 3.5 ps there.
set eco_hold_margin 7


# Nothing left to mend: the routed database goes through with the swaps alone
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack >= 1e-12 * $eco_setup_margin && $hold_slack >= 1e-12 * $eco_hold_margin} {
    puts [format "ECO: nothing to route, setup WNS %.1f ps, hold WNS %.1f ps" [expr {1e12 * $setup_slack}] [expr {1e12 * $hold_slack}]]
    if {$swapped} {
        save_stage 8_eco
        file copy -force [stage_path 7_recover_drc rpt] [stage_path 8_eco_drc rpt]
        file mtime [stage_path 8_eco_drc rpt] [clock seconds]
        report_stage_timing 8_eco
        exit
    }
    # Copies get the time of now, or make would take them for stale
    foreach {from to} [list [stage_path 7_recover odb] [stage_path 8_eco odb] [stage_path 7_recover def] [stage_path 8_eco def] \
        [stage_path 7_recover_drc rpt] [stage_path 8_eco_drc rpt]] {
        file copy -force $from $to
        file mtime $to [clock seconds]
    }
    exit
}

# Repair between an incremental global route and a new detailed route
remove_fillers
global_route -start_incremental
# Hold repair only on the ends under the margin, and only up to it. Padding
# every end to the margin added some 1,900 hold cells beyond it.
if {$setup_slack < 1e-12 * $eco_setup_margin} { repair_timing -setup -setup_margin $eco_setup_margin }
if {[sta::worst_slack_cmd min] < 1e-12 * $eco_hold_margin} {
    repair_hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
}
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
