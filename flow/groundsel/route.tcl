# Global and detailed routing, fill

# Port budgets count from the built tree
set with_fast_corner 1
set ::clock_tree_built 1
source flow/groundsel/setup.tcl
load_stage 6_spares
set_propagated_clock [all_clocks]

# Global route, which stops on any overflow
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file [stage_path 7_route_congestion rpt]
puts "Global route: no overflow"
estimate_parasitics -global_routing
report_stage_timing 7_route_global

# Repair on global-route wires, then an incremental global route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# Hold on global-route wires only to 0 ps: the ECO stage pads what
# extraction leaves under its margins. A margin of 3 ps here ended 118
# cells above one of 1 ps (runs k36 and k37), and 1 ps 34 and 39 cells
# above 0 (runs k40 and k41, k42 and k47).
set route_hold_margin 0
repair_hold -hold_margin $route_hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file [stage_path 7_route_congestion_repair rpt]
estimate_parasitics -global_routing
report_stage_timing 7_route_repair

# Antennas. The kit's LEF has no antenna rules, so a count above zero
# means the rules were changed and the stage stops.
set antenna_violations [check_antennas -report_file [stage_path 7_route_antenna rpt]]
if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations after global route"
}

detailed_route_rounds 7_route 3
check_antennas -report_file [stage_path 7_route_antenna_final rpt]

# Fill every row gap and connect the new cells to the rails
filler_placement $filler_masters
global_connect
check_placement -verbose

save_stage 7_route
