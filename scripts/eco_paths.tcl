# Setup or hold of every path through the nets that the revision 2 ECO made
# (eco_rev2_*), at one corner, from the final netlist, that corner's
# extracted parasitics and the mode's constraints. make rev2-paths runs it
# with ECO_LIBS, ECO_NETLIST, ECO_SPEF, ECO_SDC, ECO_CHECK (max or min) and
# ECO_REPORT set; ECO_NETS names other nets in place of eco_rev2_*. Fails if
# no path goes through those nets.

foreach name {ECO_LIBS ECO_NETLIST ECO_SPEF ECO_SDC ECO_CHECK ECO_REPORT} {
    if {![info exists ::env($name)]} { puts stderr "eco_paths: $name is not set"; exit 1 }
}
foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_verilog $::env(ECO_NETLIST)
link_design groundsel
read_spef $::env(ECO_SPEF)
read_sdc $::env(ECO_SDC)

# Endpoints of the new logic: the loads at the end of each new net's cone
set pattern [expr {[info exists ::env(ECO_NETS)] ? $::env(ECO_NETS) : "eco_rev2_*"}]
set nets [get_nets $pattern]
if {[llength $nets] == 0} { puts stderr "eco_paths: no net $pattern in the netlist"; exit 1 }
set channel [open $::env(ECO_REPORT) w]
set worst ""
set count 0
foreach path [find_timing_paths -through $nets -path_delay $::env(ECO_CHECK) -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts $channel [format "%8.1f ps  %s -> %s" $slack $from $to]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    incr count
}
close $channel
if {$count == 0} { puts stderr "eco_paths: no path through the new nets"; exit 1 }
puts [format "eco_paths: %s, %d endpoints, worst slack %.1f ps" $::env(ECO_CHECK) $count $worst]
