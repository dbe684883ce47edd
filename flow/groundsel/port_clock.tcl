# Projection port registers on a clock branch of their own

# The projection port leaves 184 ps inside at 666 ps, and its registers are
# timed against a reference register near the tree's mean, with the 5% derate
# on both whole clock paths. Where the builder happens to put them decides
# how that window splits between setup and hold, so each group gets a
# buffer of its own, fed from the ungated tree net that brings it nearest
# its planned offset from the register mean, at SS.
# Sinks are flop clock pins on ungated nets, or a clock gate's CLK, which
# moves the registers behind it alike. A gate's registers arrive one gate
# and its subtree later than free ones, so each group gets its own buffer.

# Clock pins of the registers below a clock gate, through its buffers
proc gated_register_pins {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$term getMTerm] getName] eq "CLK"} {
                lappend found "[$inst getName]/CLK"
            }
        }
    }
    return $found
}

# Mean late arrival at SS over a list of clock pin names (ps)
proc mean_arrival_of {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc clock_port_registers {} {
    global port_clock_groups
    set index 0
    foreach group $port_clock_groups {
        lassign $group offset patterns
        clock_port_group $patterns $offset $index
        incr index
    }
}

proc clock_port_group {patterns offset index} {
    global port_clock_tolerance port_clock_buffer port_clock_slew_max port_clock_bound
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]

    # Sinks and the leaf nets they leave
    set sinks {}
    foreach pattern $patterns {
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            set pin [$inst findITerm CLK]
            if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
            if {![string match ICG* $master] && ![ungated_clock_net [$pin getNet]]} continue
            lappend sinks $pin
        }
    }
    if {![llength $sinks]} { error "Port clock: no register matches $patterns" }
    set names {}
    foreach pin $sinks {
        set inst [$pin getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend names {*}[gated_register_pins $inst]
        } else {
            lappend names "[$inst getName]/CLK"
        }
    }
    set leaves [lsort -unique [lmap pin $sinks { $pin getNet }]]

    # Target from the mean of every register of clk
    set register_arrivals [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] {
        get_property $pin arrival_max_rise
    }]
    set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
    set target [expr {$mean + $offset}]
    set before [mean_arrival_of $names]
    set candidates [ungated_tree_nets]

    # Buffer at the sinks' centre
    set x 0
    set y 0
    foreach pin $sinks {
        lassign [$pin getAvgXY] ok pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_clock_buffer] port_clkbuf_$index]
    $buffer setLocation $x [expr {$y - $y % [dbu 0.27]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block port_clknet_$index]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    foreach pin $sinks {
        $pin disconnect
        $pin connect $branch
    }
    set input [$buffer findITerm A]

    # Each ungated tree net within 100 um is timed as the feed
    set best ""
    set timed 0
    foreach candidate $candidates {
        lassign $candidate net_x net_y net
        if {[string match port_clknet* [$net getName]]} continue
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($scale)}]
        if {$distance > 100} continue
        $input connect $net
        estimate_parasitics -placement
        set arrival [mean_arrival_of $names]
        set slew [get_property [get_pins port_clkbuf_$index/Y] slew_max_rise]
        $input disconnect
        incr timed
        if {$slew > $port_clock_slew_max} continue
        set error [expr {abs($arrival - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $net $arrival]
        }
    }
    if {$best eq "" || [lindex $best 0] > $port_clock_tolerance} {
        error [format "Port clock: no tree net within %.1f ps of the target %.1f ps (%d timed, best %s)" \
            $port_clock_tolerance $target $timed [expr {$best eq "" ? "none" : [lindex $best 2]}]]
    }
    lassign $best error net arrival
    $input connect $net
    estimate_parasitics -placement
    remove_unloaded_clock_buffers

    # Every register of the group, late at SS and early at FF, against the
    # register means of its corner
    set fast_mean [expr {[tcl::mathop::+ {*}[lmap pin [all_registers -clock clk -edge_triggered -clock_pins] {
        get_property $pin arrival_min_rise
    }]] / [llength $register_arrivals]}]
    set spread {}
    foreach pin $names {
        set slow [expr {[get_property [get_pins $pin] arrival_max_rise] - $mean}]
        set fast [expr {[get_property [get_pins $pin] arrival_min_rise] - $fast_mean}]
        if {abs($slow - $offset) > $port_clock_tolerance + 6 || abs($fast) > $port_clock_bound || abs($slow) > $port_clock_bound} {
            error [format "Port clock: %s at %+.1f ps at SS and %+.1f ps at FF from the register means" $pin $slow $fast]
        }
        lappend spread $slow
    }
    puts [format "Port clock: group %d, %d sinks, %d registers, from %s, %.1f ps at SS against the register mean %.1f ps (target %+.1f, was %+.1f; registers %+.1f to %+.1f)" \
        $index [llength $sinks] [llength $names] [$net getName] $arrival $mean $offset [expr {$before - $mean}] \
        [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
}
