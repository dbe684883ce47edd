# Area and power recovery on the routed design, timed on its extracted
# parasitics. Placement and clock-tree repair size cells for placement
# estimates; where the routed slack leaves room, a cell takes the next
# smaller drive of its family. The smaller cell fits where the larger one
# stood, so only the nets on the changed cells are routed again.

set with_fast_corner 1
set ::clock_tree_built 1
source flow/groundsel/setup.tcl
load_stage 7_route
set_propagated_clock [all_clocks]
read_stage_spef 7_route
report_stage_timing 7_recover_before
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# A cell is downsized when the worst setup slack at its outputs is at least
# downsize_slack, and the change stays when that slack is still keep_slack
# after it and no output slews slower than slew_limit (ps, slow corner).
# The margins cover the new wires of the pins that move; the slew bound
# keeps weak drives off long nets, which the routed repair can't mend.
set downsize_slack 50.0
set keep_slack 35.0
set slew_limit 45.0

proc output_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc output_slew {cell} {
    set worst 0.0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

proc drives_clock {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc on_held_net {inst} {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} { return 1 }
    }
    return 0
}

# Drive strengths of each family and Vt, smallest first. Families are named
# like BUFx4f_ASAP7_75t_L; the platform bars the fractional sizes.
set drives [dict create]
foreach lib_cell [get_lib_cells *] {
    set name [get_property $lib_cell name]
    if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_(L|SL)$} $name -> family strength fast vt]} continue
    dict lappend drives $family/$vt [list $strength $fast $name]
}
dict for {key sizes} $drives {
    dict set drives $key [lsort -integer -index 0 [lsort -index 1 $sizes]]
}

proc smaller_drive {master} {
    global drives
    if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_(L|SL)$} $master -> family strength fast vt]} { return "" }
    if {![dict exists $drives $family/$vt]} { return "" }
    set smaller ""
    foreach size [dict get $drives $family/$vt] {
        lassign $size other_strength other_fast other_name
        if {$other_name eq $master} break
        if {$other_strength < $strength} { set smaller $other_name }
    }
    return $smaller
}

set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP|SDF|ICG)} $master] || [[$inst getMaster] isBlock]} continue
    if {[$inst isDoNotTouch] || [drives_clock $inst] || [on_held_net $inst]} continue
    set smaller [smaller_drive $master]
    if {$smaller eq ""} continue
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} continue
    set slack [output_slack $cell]
    if {$slack < $downsize_slack} continue
    lappend candidates [list $slack [$inst getName]]
}
puts "Recovery: [llength $candidates] cells with $downsize_slack ps of setup slack and a smaller drive"

set downsized {}
set taken_back 0
set area_saved 0.0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set name [lindex $candidate 1]
    set cell [get_cells $name]
    if {[output_slack $cell] < $downsize_slack} continue
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set smaller [smaller_drive [$master getName]]
    replace_cell $cell [get_lib_cells */$smaller]
    if {[output_slack $cell] < $keep_slack || [output_slew $cell] > $slew_limit} {
        replace_cell $cell [get_lib_cells */[$master getName]]
        incr taken_back
        continue
    }
    set area_saved [expr {$area_saved + [master_area $master] - [master_area [$inst getMaster]]}]
    lappend downsized $inst
}
puts [format "Recovery: %d cells downsized, %d taken back, %.1f um2 saved" [llength $downsized] $taken_back $area_saved]

# The changed cells' nets lose their wires and are routed again
remove_fillers
global_route -start_incremental
set rerouted 0
foreach inst $downsized {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "Recovery: $rerouted nets to route again"
detailed_placement
global_route -end_incremental -congestion_report_file [stage_path 7_recover_congestion rpt]
detailed_route_rounds 7_recover 3

filler_placement $filler_masters
global_connect
check_placement -verbose

# The database is written before the extraction, which drops the router's
# patches from it
save_stage 7_recover
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_path 7_recover_after spef]
read_stage_spef 7_recover_after
report_stage_timing 7_recover
puts [format "Recovery: setup WNS %.1f to %.1f ps, hold WNS %.1f to %.1f ps" \
    [expr {1e12 * $setup_before}] [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * $hold_before}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
