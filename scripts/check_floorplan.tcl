# Floorplan and scan targets, held against a placed DEF and the flow's settings.
# Run with the design's DEF in CHECK_DEF; every miss is printed and the exit
# code is 1.

source flow/groundsel/setup.tcl
read_def $::env(CHECK_DEF)

set misses 0
proc miss {text} {
    global misses
    if {$misses < 40} { puts "MISS: $text" }
    incr misses
}
proc near {value target tolerance} {
    expr {abs($value - $target) <= $tolerance}
}

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::scale} }

# Targets from the specification
set target_utilization 0.56
set target_aspect 1.5
set channel_range {8.0 10.0}
set top_signal_layer M7
set supply_layers {M8 M9}
set placed_utilization_max 0.66

# Flow settings
if {$core_utilization != $target_utilization} { miss "flow sizes the core at $core_utilization, not $target_utilization" }
if {$core_aspect != $target_aspect} { miss "flow aspect $core_aspect, not $target_aspect" }
if {$bank_channel < [lindex $channel_range 0] || $bank_channel > [lindex $channel_range 1]} {
    miss "bank channel $bank_channel um outside $channel_range"
}
if {[lindex [split $signal_layers -] end] ne $top_signal_layer} { miss "signal layers $signal_layers, not up to $top_signal_layer" }

# Outline
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {![near [expr {$core_height / $core_width}] $target_aspect 0.01]} {
    miss [format "core is %.1f x %.1f um, not 3:2" $core_width $core_height]
}

# Utilization over the core: cells, taps and macros; fill aside
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {![string match FILLER* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts [format "Utilization %.1f%% of the core (cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.3f x %.3f um = %.0f um2)" \
    [expr {100 * $utilization}] $cell_area $tap_area $macro_area $core_width $core_height $core_area]
puts [format "Die area %.3f x %.3f um = %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
# The outline is frozen with the RTL: the die must be the frozen one.
if {[info exists frozen_core]} {
    set frozen_die_width [expr {[lindex $frozen_core 0] + 2 * $core_margin}]
    set frozen_die_height [expr {[lindex $frozen_core 1] + 2 * $core_margin}]
    if {![near $die_width $frozen_die_width 0.001] || ![near $die_height $frozen_die_height 0.001]} {
        miss [format "die %.3f x %.3f um, not the frozen %.3f x %.3f um" $die_width $die_height $frozen_die_width $frozen_die_height]
    }
} else {
    miss "no frozen outline in the flow settings"
}
if {$utilization < $target_utilization - 0.01 || $utilization > $placed_utilization_max} {
    miss [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $target_utilization - 1}] [expr {100 * $placed_utilization_max}]]
}

# Macros: inside the core, placed fixed, no overlap. The placer nudges a macro
# so that its pins lie on the routing tracks, which can move it a few nm; a
# nudge of up to 0.05 um into the core margin is allowed, inside the die.
set nudge [expr {round(0.05 * $::scale)}]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] - $nudge || [$box yMin] < [$core yMin] - $nudge
        || [$box xMax] > [$core xMax] + $nudge || [$box yMax] > [$core yMax] + $nudge} {
        miss "[$macro getName] leaves the core"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "[$macro getName] is [$macro getPlacementStatus]"
    }
}

# Bank rows: from the west edge MY, R0 in each pair; pin edges face a
# channel, backs abut, the north row flush with the core top
set banks {}
foreach macro $macros {
    if {[regexp {g_bank\\?\[\d+\\?\][./]u_bank} [$macro getName]]} {
        lappend banks [list [[$macro getBBox] yMin] [[$macro getBBox] xMin] $macro]
    }
}
if {[llength $banks] != 16} { miss "[llength $banks] brick banks, not 16" }
set rows {}
foreach entry $banks { dict lappend rows [lindex $entry 0] $entry }
if {[dict size $rows] != 2} { miss "brick banks stand in [dict size $rows] rows, not 2" }
set north [tcl::mathfunc::max {*}[dict keys $rows]]
dict for {y members} $rows {
    set members [lsort -integer -index 1 $members]
    if {[llength $members] != 8} { miss "bank row at [um $y] um holds [llength $members] banks" ; continue }
    if {$y == $north && abs([[[lindex $members 0 2] getBBox] yMax] - [$core yMax]) > $nudge} {
        miss "north bank row is not flush with the core top"
    }
    for {set slot 0} {$slot < 8} {incr slot} {
        set macro [lindex $members $slot 2]
        set expected [expr {$slot % 2 ? "R0" : "MY"}]
        if {[$macro getOrient] ne $expected} {
            miss "[$macro getName] is [$macro getOrient], not $expected"
        }
        if {$slot == 7} break
        set gap [um [expr {[[[lindex $members [expr {$slot + 1}] 2] getBBox] xMin] - [[$macro getBBox] xMax]}]]
        if {$slot % 2 == 0 && ($gap < [lindex $channel_range 0] || $gap > [lindex $channel_range 1])} {
            miss [format "channel after %s is %.2f um" [$macro getName] $gap]
        } elseif {$slot % 2 == 1 && $gap != 0} {
            miss [format "backs after %s do not abut (%.2f um)" [$macro getName] $gap]
        }
    }
}

# Blur memories: pin edges face each other across the blur logic
foreach {pattern expected} {u_kernel MY u_row0 R0 u_row1 R0} {
    foreach macro $macros {
        if {[string match "*u_blur?$pattern?u_macro" [$macro getName]] && [$macro getOrient] ne $expected} {
            miss "[$macro getName] is [$macro getOrient], not $expected"
        }
    }
}

# Keep-outs: no cell within the halo of a macro
set halo [expr {round($macro_halo * $scale) - 1}]
foreach macro $macros {
    set box [$macro getBBox]
    set xmin [expr {[$box xMin] - $halo}]
    set ymin [expr {[$box yMin] - $halo}]
    set xmax [expr {[$box xMax] + $halo}]
    set ymax [expr {[$box yMax] + $halo}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $xmin && [$cell xMin] < $xmax && [$cell yMax] > $ymin && [$cell yMin] < $ymax} {
            miss "[$inst getName] inside the keep-out of [$macro getName]"
        }
    }
}

# Pin sides by interface
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [$term getBBox]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } else {
        set side north
    }
    set expected [expr {[string match brick_* $name] ? "west" : [string match proj_* $name] ? "east" : "south"}]
    if {$side ne $expected} { miss "$name on the $side edge, not $expected" }
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getRoutingLevel]
            if {$layer > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
                miss "$name has a pin above $top_signal_layer"
            }
        }
    }
}

# Pins against the pin table, layer and rectangle to the database unit.
# Every pin miss is printed, even past the limit of 40 that the other checks keep.
proc pin_miss {text} {
    global misses
    puts "MISS: $text"
    incr misses
}
proc shape_text {layer box} {
    return [format "%s (%.3f %.3f %.3f %.3f)" $layer {*}[lmap value $box { um $value }]]
}
set pin_table flow/groundsel/pins.tsv
set pins {}
set channel [open $pin_table]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    if {[llength $fields] != 7} { error "$pin_table: line '$line' has [llength $fields] fields, not 7" }
    dict set pins [lindex $fields 0] [lrange $fields 1 end]
}
close $channel
set compared 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {![dict exists $pins $name]} {
        pin_miss "$name is not in the pin table"
        continue
    }
    lassign [dict get $pins $name] direction layer llx lly urx ury
    set expected [list $layer [list [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]]]
    set shapes {}
    foreach pin [$term getBPins] {
        if {[$pin getPlacementStatus] eq "NONE"} continue
        foreach box [$pin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    if {[llength $shapes] == 0} {
        pin_miss "$name is not placed"
    } elseif {$shapes ne [list $expected]} {
        pin_miss "$name is [join [lmap shape $shapes { shape_text {*}$shape }] {, }], not [shape_text {*}$expected] as in the pin table"
    }
    if {[$term getIoType] ne $direction} {
        pin_miss "$name is [$term getIoType], not $direction as in the pin table"
    }
    incr compared
}
dict for {name shape} $pins {
    if {[$block findBTerm $name] eq "NULL"} { pin_miss "$name of the pin table is not in the design" }
}
puts "Pins: $compared compared with $pin_table ([dict size $pins] in the table)"

# Supply straps on M8 and M9, and no supply above them
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set layers {}
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia]} continue
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    foreach layer $supply_layers {
        if {![dict exists $layers $layer]} { miss "[$net getName] has no straps on $layer" }
    }
}

# Scan chains: from scan_in through SI and QN to scan_out, one clock each
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next NULL
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set inst [$pin getInst]
            set next [$inst findITerm CLK]
            if {$next eq "NULL"} { set next [$inst findITerm A] }
        }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}

# Next SI pin, or the scan_out port, behind a net and the buffers and
# inverters that repair put on it
proc next_in_chain {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} continue
                set inst [$pin getInst]
                if {[[$pin getMTerm] getName] eq "SI"} { return [list flop $inst] }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    set output [$inst findITerm Y]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
                }
            }
            foreach term [$net getBTerms] {
                if {[string match scan_out* [$term getName]]} { return [list port [$term getName]] }
            }
        }
        set nets $further
    }
    return {}
}

# A first synchronizer stage takes D from a flop of another clock, through
# buffers and inverters at most
proc first_stage {flop domain} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
        set source NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set source [$pin getInst] }
        }
        if {$source eq "NULL"} { return 0 }
        if {[$source findITerm CLK] ne "NULL"} {
            return [expr {[clock_port [$source findITerm CLK]] ne $domain}]
        }
        if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} { return 0 }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

set on_chain {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domain ""
    while 1 {
        lassign [next_in_chain $net] kind item
        if {$kind ne "flop"} {
            if {$item ne "scan_out\[$chain\]"} { miss "chain $chain ends on '$item', not scan_out\[$chain\]" }
            break
        }
        set flop $item
        if {[dict exists $on_chain [$flop getName]]} { miss "chain $chain meets [$flop getName] twice"; break }
        dict set on_chain [$flop getName] $chain
        set clock [clock_port [$flop findITerm CLK]]
        if {$domain eq ""} { set domain $clock }
        if {$clock ne $domain} { miss "chain $chain crosses from $domain to $clock at [$flop getName]" }
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {$length == 0} { miss "chain $chain is empty"; continue }
    if {[first_stage $last $domain]} { miss "chain $chain ends on the synchronizer stage [$last getName]" }
    dict lappend lengths $domain $length
    puts "Chain $chain: $length flops on $domain"
}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
        miss "scan flop [$inst getName] is on no chain"
    }
    if {[string match DFFHQN* $master]} { miss "[$inst getName] is no scan flop" }
}
dict for {domain counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
        miss "chains on $domain are not balanced: $counts"
    }
}

if {$misses} {
    puts "check_floorplan: $misses misses in $::env(CHECK_DEF)"
    exit 1
}
puts "check_floorplan: $::env(CHECK_DEF) meets the floorplan and scan targets"
exit 0
