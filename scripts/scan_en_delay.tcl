# Delay from the scan_en pin to every scan enable of the routed block, at one
# corner, from the final netlist and that corner's extracted parasitics, under
# the layout constraints (which bound scan_en at 5 ns). make scan-en-delay runs
# it from the repository root with SCAN_EN_LIBS (Liberty files),
# SCAN_EN_NETLIST, SCAN_EN_SPEF and SCAN_EN_REPORT set; OpenSTA runs it too. Prints the endpoint count and the latest arrival, and
# fails if no scan enable is reached.

foreach name {SCAN_EN_LIBS SCAN_EN_NETLIST SCAN_EN_SPEF SCAN_EN_REPORT} {
    if {![info exists ::env($name)]} { puts stderr "scan_en_delay: $name is not set"; exit 1 }
}
foreach lib $::env(SCAN_EN_LIBS) { read_liberty $lib }
read_verilog $::env(SCAN_EN_NETLIST)
link_design groundsel
read_spef $::env(SCAN_EN_SPEF)
read_sdc constraints/groundsel_flow.sdc

set count 0
set worst 0.0
set worst_pin ""
set channel [open $::env(SCAN_EN_REPORT) w]
foreach path [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $path endpoint]]
    set points [get_property $path points]
    set start ""
    foreach point $points {
        if {[get_full_name [get_property $point pin]] eq "scan_en"} { set start [get_property $point arrival] }
    }
    if {$start eq ""} { puts stderr "scan_en_delay: a path to $pin does not start at scan_en"; exit 1 }
    set arrival [expr {[get_property [lindex $points end] arrival] - $start}]
    puts $channel [format "%s %.1f" $pin $arrival]
    incr count
    if {$arrival > $worst} { set worst $arrival; set worst_pin $pin }
}
close $channel
if {$count == 0} { puts stderr "scan_en_delay: no path from scan_en"; exit 1 }
puts [format "scan_en: %d endpoints, latest arrival %.1f ps at %s" $count $worst $worst_pin]
