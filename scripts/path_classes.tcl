# Setup at the slow corner by class of path, the worst paths with their
# cells and wire, the clock tree at SS, the hold cells on near-critical
# paths and the SLVT share, on one stage's database (CLASSES_STAGE) under
# the flow's constraints. Parasitics come from the stage's SPEF when
# CLASSES_SPEF is set, else from a global route made in this session.
# Writes CLASSES_REPORT; every figure line starts with a keyword.

set ::clock_tree_built 1
source flow/$::env(DESIGN_TOP)/setup.tcl
read_db [stage_path $::env(CLASSES_STAGE) odb]
read_sdc $::env(FLOW_SDC)
source $::platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CLASSES_SPEF)] && $::env(CLASSES_SPEF) ne ""} {
    read_spef $::env(CLASSES_SPEF)
    set parasitics "extracted ($::env(CLASSES_SPEF))"
} else {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route
    estimate_parasitics -global_routing
    set parasitics "global route"
}

set near_ps 30.0
set out [open $::env(CLASSES_REPORT) w]
proc say {line} {
    puts $::out $line
    puts $line
}
say "classes: stage $::env(CLASSES_STAGE), core period $::env(CORE_PERIOD_PS) ps, parasitics from $parasitics"

# Class of a path from its start and end pins
proc pin_unit {pin} {
    set name [get_full_name $pin]
    if {[regexp {^([^./]+)[./]} $name -> unit]} { return $unit }
    return top
}
proc port_group {name} {
    if {[regexp {^([a-z]+)_} $name -> prefix]} { return $prefix }
    return $name
}
proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_port [expr {[get_property $start is_port] ? 1 : 0}]
    set end_port [expr {[get_property $end is_port] ? 1 : 0}]
    set start_cell [expr {$start_port ? "" : [get_property [get_cells -of_objects $start] ref_name]}]
    set end_cell [expr {$end_port ? "" : [get_property [get_cells -of_objects $end] ref_name]}]
    if {$start_port} { return "port in [port_group $start_name]" }
    if {$end_port} { return "port out [port_group $end_name]" }
    if {[string match fakeram* $end_cell]} { return "SRAM inputs" }
    if {[string match fakeram* $start_cell]} { return "SRAM outputs" }
    if {[string match ICG* $end_cell]} { return "clock-gate enables [pin_unit $end]" }
    return "reg to reg [pin_unit $end]"
}

# Every setup endpoint under 60 ps, one path each, by class
set worst [dict create]
set count [dict create]
set near [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 60]
foreach path $paths {
    set class [path_class $path]
    set slack [get_property $path slack]
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} { dict set worst $class $slack }
    dict incr count $class 0
    dict incr near $class 0
    if {$slack < 0} { dict incr count $class }
    if {$slack < $near_ps} { dict incr near $class }
}
say [format "endpoints: %d under 60 ps, setup WNS %.1f ps, TNS %.1f ps" [llength $paths] \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
foreach class [lsort [dict keys $worst]] {
    say [format "class: %-40s worst %7.1f ps  failing %5d  under %.0f ps %5d" $class [dict get $worst $class] \
        [dict get $count $class] $near_ps [dict get $near $class]]
}
# Port classes with no endpoint under 60 ps: their worst slack
foreach prefix {brick desc proj apb} {
    set inputs [get_ports -quiet -filter "direction == input" ${prefix}_*]
    set outputs [get_ports -quiet -filter "direction == output" ${prefix}_*]
    foreach {class ports side} [list "port in $prefix" $inputs -from "port out $prefix" $outputs -to] {
        if {[dict exists $worst $class] || ![llength $ports]} continue
        set found [find_timing_paths -path_delay max $side $ports -group_path_count 1]
        if {[llength $found]} {
            say [format "class: %-40s worst %7.1f ps  (no endpoint under 60 ps)" $class [get_property [lindex $found 0] slack]]
        }
    }
}

# The 20 worst paths: start, end, slack, cells, and the cell and wire shares of the data path
set rank 0
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19] {
    incr rank
    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set delta [expr {$arrival - [lindex $previous 1]}]
            if {[get_property $pin is_port] || [get_property [get_pins -quiet [get_full_name $pin]] direction] eq "input"} {
                set wire_delay [expr {$wire_delay + $delta}]
            } else {
                set cell_delay [expr {$cell_delay + $delta}]
                incr cells
            }
        }
        set previous [list $pin $arrival]
    }
    say [format "worst %2d: %7.1f ps  %-24s %2d cells %6.1f ps, wire %5.1f ps  %s -> %s" $rank \
        [get_property $path slack] [path_class $path] $cells $cell_delay $wire_delay \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Clock tree at SS: arrival at the register clock pins of clk, and the
# buffers and gates from the clk port to each
proc clock_depth {pin} {
    set depth 0
    set net [$pin getNet]
    for {set guard 0} {$guard < 64} {incr guard} {
        if {[llength [$net getBTerms]]} { return $depth }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return -1 }
        set inst [$driver getInst]
        incr depth
        set input ""
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} { set input $term }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} { return -1 }
        set net [$input getNet]
    }
    return -1
}
set arrivals {}
set depths [dict create]
set block [ord::get_db_block]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    lappend arrivals $arrival
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm ne "NULL"} { dict incr depths [clock_depth $iterm] }
}
set sorted [lsort -real $arrivals]
set n [llength $sorted]
set mean [expr {[tcl::mathop::+ {*}$sorted] / $n}]
set p1 [lindex $sorted [expr {int(0.01 * $n)}]]
set p99 [lindex $sorted [expr {int(0.99 * $n)}]]
say [format "clock: %d register clock pins of clk, mean %.1f ps, min %.1f, max %.1f, 1st to 99th percentile %.1f to %.1f ps (spread %.1f ps)" \
    $n $mean [lindex $sorted 0] [lindex $sorted end] $p1 $p99 [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
say "clock depth (cells from clk, sinks): [join [lmap d [lsort -integer [dict keys $depths]] { format "%d:%d" $d [dict get $depths $d] }] {, }]"

# Hold cells (named hold*) whose own output sits on a setup path within 30 ps
set hold_total 0
set hold_near 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr hold_total
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$slack ne "" && $slack < $near_ps} { incr hold_near }
}
say [format "hold cells: %d, %d of them on setup paths within %.0f ps" $hold_total $hold_near $near_ps]

# SLVT share of the standard cells (fill and taps aside)
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master] || [string match fakeram* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
say [format "slvt: %d of %d cells, %.2f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $out
