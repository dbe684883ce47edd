# Clock arrival at each SRAM clock pin against the registers' mean, on the
# routed layout at one corner (ARRIVAL_CORNER, libraries in VIEW_LIBS, its
# SPEF in ARRIVAL_SPEF): late arrivals at the slow corner, early at the fast

set ::clock_tree_built 1
source flow/$::env(DESIGN_TOP)/setup.tcl
read_db [stage_path 8_vt odb]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVAL_SPEF)

set corner $::env(ARRIVAL_CORNER)
set property [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin $property]
    if {$arrival ne ""} { lappend arrivals $arrival }
}
if {![llength $arrivals]} { error "no register clock pins of clk" }
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "SRAM arrivals at %s: register mean %.1f ps over %d clock pins" $corner $mean [llength $arrivals]]
foreach master {fakeram_256x64 fakeram_256x128} {
    foreach macro [find_macros $master {.}] {
        set arrival [get_property [get_pins [$macro getName]/clk] $property]
        if {$arrival eq ""} { error "no arrival at [$macro getName]/clk" }
        puts [format "SRAM %-45s %s %7.1f ps  %+6.1f ps from the mean" [$macro getName] $corner $arrival [expr {$arrival - $mean}]]
    }
}
