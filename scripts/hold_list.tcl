# Hold slack of every endpoint under a threshold, at one corner, from the
# final netlist, that corner's extracted parasitics and the views' constraints.
# make hold-list runs it with HOLD_LIBS, HOLD_NETLIST, HOLD_SPEF, HOLD_SDC,
# HOLD_UNDER_PS and HOLD_REPORT set; the report has one "slack endpoint" line
# for each. Fails if no endpoint is timed.

foreach name {HOLD_LIBS HOLD_NETLIST HOLD_SPEF HOLD_SDC HOLD_UNDER_PS HOLD_REPORT} {
    if {![info exists ::env($name)]} { puts stderr "hold_list: $name is not set"; exit 1 }
}
foreach lib $::env(HOLD_LIBS) { read_liberty $lib }
read_verilog $::env(HOLD_NETLIST)
link_design groundsel
read_spef $::env(HOLD_SPEF)
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

if {[llength [find_timing_paths -path_delay min]] == 0} { puts stderr "hold_list: no hold path"; exit 1 }
set channel [open $::env(HOLD_REPORT) w]
set count 0
foreach path [find_timing_paths -from [all_registers -clock_pins] -path_delay min -slack_max $::env(HOLD_UNDER_PS) -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $channel [format "%.2f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    incr count
}
close $channel
puts [format "hold_list: %d endpoints under %s ps" $count $::env(HOLD_UNDER_PS)]
