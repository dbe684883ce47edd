# Vt recovery on the routed design: SLVT cells with setup slack to spare
# become their LVT twins. The twins have the same footprint and pins, so
# the wires stay as routed and only the GDS changes. Repair picks SLVT
# wherever it buys slack, and leaves more of it than the specification's
# share allows (34.3% of the final netlist's cells on the layout of run f4).

set with_fast_corner 1
set ::clock_tree_built 1
source flow/groundsel/setup.tcl
load_stage 8_eco
set_propagated_clock [all_clocks]
read_stage_spef 8_eco
report_stage_timing 8_vt_before
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# A cell is swapped when its worst setup slack is at least swap_slack, and
# the swap stays when the slack through it is still keep_slack after it
# (ps, at the slow corner). Cells with the most slack go first; the step
# stops at the target share of SLVT cells.
# A caller may set them first (make vt-fails does, to see the guard below
# stop the stage).
if {![info exists swap_slack]} { set swap_slack 30.0 }
if {![info exists keep_slack]} { set keep_slack 20.0 }
if {![info exists target_share]} { set target_share 0.27 }

set block [ord::get_db_block]

proc output_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc drives_clock {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

set logic_cells 0
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} continue
    incr logic_cells
    if {![string match *_ASAP7_75t_SL $master]} continue
    if {[$inst isDoNotTouch] || [drives_clock $inst]} continue
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} continue
    lappend candidates [list [output_slack $cell] [$inst getName] $master]
}
set slvt_cells 0
foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        incr slvt_cells
    }
}
puts [format "Vt recovery: %d SLVT of %d cells (%.2f%%), %d candidates" $slvt_cells $logic_cells \
    [expr {100.0 * $slvt_cells / $logic_cells}] [llength $candidates]]

set swapped 0
set taken_back 0
set swapped_masters [dict create]
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$slvt_cells <= $target_share * $logic_cells} break
    lassign $candidate first_slack name master
    if {$first_slack < $swap_slack} break
    set cell [get_cells $name]
    # Earlier swaps may have used up this cell's slack
    if {[output_slack $cell] < $swap_slack} continue
    regsub {_SL$} $master {_L} twin
    replace_cell $cell [get_lib_cells */$twin]
    if {[output_slack $cell] < $keep_slack} {
        replace_cell $cell [get_lib_cells */$master]
        incr taken_back
        continue
    }
    incr swapped
    incr slvt_cells -1
    dict set swapped_masters $name $master
}
puts [format "Vt recovery: %d cells swapped to LVT, %d taken back; SLVT now %.2f%% of cells" \
    $swapped $taken_back [expr {100.0 * $slvt_cells / $logic_cells}]]

# A swap can still reach a path with less slack, through the slew that it
# gives a side input of that path's cells or the load that it puts on the
# path's nets. Swaps next to the worst paths are taken back until the worst
# slacks stand where they were.
proc path_neighbours {min_max} {
    set names {}
    foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 20 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] == 1} {
                foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    lappend names [get_full_name [get_cells -of_objects $load]]
                }
            }
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell] != 1} continue
            foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                set net [get_nets -quiet -of_objects $input]
                if {[llength $net] != 1} continue
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    lappend names [get_full_name [get_cells -of_objects $driver]]
                }
            }
        }
    }
    return [lsort -unique $names]
}

set restored 0
for {set round 0} {$round < 10} {incr round} {
    set worsened {}
    if {[sta::worst_slack_cmd max] < $setup_before - 1e-13} { lappend worsened max }
    if {[sta::worst_slack_cmd min] < $hold_before - 1e-13} { lappend worsened min }
    if {$worsened eq {}} break
    set undone 0
    foreach min_max $worsened {
        foreach name [path_neighbours $min_max] {
            if {![dict exists $swapped_masters $name]} continue
            replace_cell [get_cells $name] [get_lib_cells */[dict get $swapped_masters $name]]
            dict unset swapped_masters $name
            incr undone
            incr slvt_cells
        }
    }
    incr restored $undone
    if {$undone == 0} break
}
puts [format "Vt recovery: %d swaps beside the worst paths taken back; SLVT now %.2f%% of cells" \
    $restored [expr {100.0 * $slvt_cells / $logic_cells}]]

report_stage_timing 8_vt
# The swaps may cost the worst setup slack half a ps and the worst hold slack
# a tenth. An LVT twin has other input capacitances, so a swap beside a
# critical path can move it a little where no neighbour of the path was
# swapped (0.18 ps in run g0).
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
if {$setup_after < $setup_before - 5e-13 || $hold_after < $hold_before - 1e-13} {
    error [format "Vt recovery worsened timing: setup %.2f to %.2f ps, hold %.2f to %.2f ps" \
        [expr {1e12 * $setup_before}] [expr {1e12 * $setup_after}] [expr {1e12 * $hold_before}] [expr {1e12 * $hold_after}]]
}
save_stage 8_vt
