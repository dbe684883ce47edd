# SRAM clock pins moved ahead of the register tree

# Worst slack over a macro's input pins, clock left out (ps)
proc macro_input_slack {macro min_max} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"] {
        if {[get_property $pin name] eq "clk"} continue
        set slack [get_property $pin slack_$min_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Rising-edge arrival: late at the slow corner, early at the fast one (ps)
proc rise_arrivals {pin_name} {
    set pin [get_pins $pin_name]
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]
}

# Ungated nets of the clk tree with a buffer driver: {x y net slow fast}
proc ungated_tree_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {![ungated_clock_net $net]} continue
        lassign [rise_arrivals [$inst getName]/[[$driver getMTerm] getName]] slow fast
        lassign [$driver getAvgXY] ok x y
        lappend found [list $x $y $net $slow $fast]
    }
    return $found
}

# Each macro whose inputs miss hold before repair gets a clock buffer of its
# own beside its clock pin, fed from the tree net that gives the most of the
# missing hold at the fast corner without taking more than the setup slack
# into the macro (less a reserve) at the slow one. Nets nearer the macro go
# first among equals, and the buffer keeps the trunk's load and slew as
# they were. Each candidate is timed, and the macro stays on its leaf when
# none earns at least 5 ps at the fast corner.
proc advance_sram_clocks {} {
    global sram_advance_max sram_setup_reserve sram_slew_max sram_clock_buffer
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
    set candidates [ungated_tree_nets]
    set moved 0
    foreach master {fakeram_256x64 fakeram_256x128} {
        foreach macro [find_macros $master {.}] {
            set name [$macro getName]
            set pin [$macro findITerm clk]
            set leaf [$pin getNet]
            lassign [rise_arrivals $name/clk] slow fast
            set setup [macro_input_slack $macro max]
            set hold [macro_input_slack $macro min]
            set allowed [expr {min($sram_advance_max, $setup - $sram_setup_reserve)}]
            set needed [expr {$::hold_margin - $hold}]
            if {$needed <= 0 || $allowed < 5} {
                puts [format "SRAM clock: %s stays, hold %.1f, setup %.1f" $name $hold $setup]
                continue
            }

            # Buffer beside the pin, outside the macro
            lassign [$pin getAvgXY] ok x y
            set box [$macro getBBox]
            if {$x < ([$box xMin] + [$box xMax]) / 2} {
                set buffer_x [expr {[$box xMin] - [dbu 3.0]}]
            } else {
                set buffer_x [expr {[$box xMax] + [dbu 1.0]}]
            }
            set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$moved"]
            $buffer setLocation $buffer_x [expr {$y - $y % [dbu 0.27]}]
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block "sram_clknet_$moved"]
            $output setSigType CLOCK
            [$buffer findITerm Y] connect $output
            $pin disconnect
            $pin connect $output
            set input [$buffer findITerm A]

            set ranked {}
            foreach candidate $candidates {
                lassign $candidate net_x net_y net net_slow net_fast
                set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($scale)}]
                if {$distance > 60} continue
                set gain [expr {min($fast - $net_fast, $needed + 5)}]
                if {$gain < 5} continue
                lappend ranked [list [expr {-round($gain / 5.0)}] $distance $net]
            }
            set best ""
            foreach entry [lrange [lsort -integer -index 0 [lsort -real -index 1 $ranked]] 0 11] {
                set net [lindex $entry 2]
                $input connect $net
                estimate_parasitics -placement
                lassign [rise_arrivals $name/clk] new_slow new_fast new_slew
                set gain [expr {min($fast - $new_fast, $needed + 5)}]
                $input disconnect
                if {$slow - $new_slow > $allowed || $new_slew > $sram_slew_max || $gain < 5} continue
                if {$best eq "" || $gain > [lindex $best 0] + 1} {
                    set best [list $gain $net $new_slow $new_fast]
                }
            }
            if {$best eq ""} {
                $pin disconnect
                $pin connect $leaf
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
                estimate_parasitics -placement
                puts [format "SRAM clock: %s stays, no tree net fits, hold %.1f, setup %.1f" $name $hold $setup]
                continue
            }
            lassign $best gain net new_slow new_fast
            $input connect $net
            puts [format "SRAM clock: %s from %s, %.1f ps earlier at SS, %.1f at FF, hold %.1f, setup %.1f before" \
                $name [$net getName] [expr {$slow - $new_slow}] [expr {$fast - $new_fast}] $hold $setup]
            incr moved
        }
    }
    estimate_parasitics -placement
    remove_unloaded_clock_buffers
    puts "SRAM clock: $moved macros clocked ahead of the registers"
}
