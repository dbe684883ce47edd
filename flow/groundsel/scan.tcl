# Scan insertion by script: flop swap after the floorplan, chains stitched
# by location after global placement

set scan_chains_per_clock {clk 15 pclk 1}

# Every plain flop becomes the scan flop of the same drive and flavor. Both
# have only QN, so the data polarity is unchanged. The masters differ in
# their pins, so each flop is made anew under its own name.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regsub {^DFFHQNx(\d)_} $name {SDFHx\1_} scan_name]} continue
        set scan_master [$db findMaster $scan_name]
        if {$scan_master eq "NULL"} {
            error "no scan flop $scan_name for [$inst getName]"
        }
        set pins {}
        foreach pin {CLK D QN} {
            dict set pins $pin [[$inst findITerm $pin] getNet]
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $inst_name]
        dict for {pin net} $pins {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $scan_enable
        incr count
    }
    puts "Scan: $count flops swapped"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}

# A first synchronizer stage takes its D from a flop of another clock,
# directly or through buffers and inverters.
proc first_sync_stage {flop domain} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            return [expr {[clock_root $clock] ne $domain}]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [llength [[$inst getMaster] getMTerms]] > 4} { return 0 }
        set net [$input getNet]
    }
    return 0
}

# Chains by location: the flops of each clock are cut into vertical slices
# of equal count, and each chain runs north on the west half of its slice
# and back south on the east half, so both ends lie near the south pins.
proc stitch_scan_chains {} {
    global scan_chains_per_clock
    set block [ord::get_db_block]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set domain [clock_root [$inst findITerm CLK]]
        if {![dict exists $scan_chains_per_clock $domain]} {
            error "scan flop [$inst getName] on unknown clock '$domain'"
        }
        set location [$inst getLocation]
        dict lappend flops $domain [list [lindex $location 0] [lindex $location 1] $inst]
    }

    set chain 0
    dict for {domain count} $scan_chains_per_clock {
        set members [lsort -integer -index 0 [dict get $flops $domain]]
        set total [llength $members]
        for {set slice 0} {$slice < $count} {incr slice} {
            set first [expr {$slice * $total / $count}]
            set last [expr {($slice + 1) * $total / $count - 1}]
            set part [lrange $members $first $last]
            set half [expr {[llength $part] / 2}]
            set order [concat \
                [lsort -integer -index 1 [lrange $part 0 [expr {$half - 1}]]] \
                [lsort -integer -decreasing -index 1 [lrange $part $half end]]]
            set order [lmap entry $order { lindex $entry 2 }]
            if {[first_sync_stage [lindex $order end] $domain]} {
                set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
            }
            connect_chain $chain $order
            puts [format "Scan: chain %d on %s, %d flops" $chain $domain [llength $order]]
            incr chain
        }
    }
}

# SI of each flop from the QN of the one before, scan_in to the first, and
# the last flop's QN onto scan_out in place of the tie in the netlist
proc connect_chain {chain order} {
    set block [ord::get_db_block]
    set previous [$block findNet "scan_in\[$chain\]"]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    foreach pin [$tied getITerms] {
        set driver [$pin getInst]
        $pin disconnect
        if {[llength [lsearch -all -inline -not [lmap term [$driver getITerms] { $term getNet }] NULL]] <= 1} {
            odb::dbInst_destroy $driver
        }
    }
    $port connect $previous
    odb::dbNet_destroy $tied
}

# Next flop of a chain: the SI pin behind a net, through buffers and
# inverters that repair put there
proc next_scan_flop {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set further {}
        foreach current $frontier {
            foreach pin [$current getITerms] {
                if {[$pin isOutputSignal]} continue
                set inst [$pin getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master]} {
                    if {[[$pin getMTerm] getName] eq "SI"} { return $inst }
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend further $output }
                }
            }
        }
        set frontier $further
    }
    return ""
}

proc trace_chain {chain} {
    set block [ord::get_db_block]
    set order {}
    set flop [next_scan_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {$flop ne ""} {
        lappend order $flop
        if {[llength $order] > 100000} { error "scan chain $chain does not end" }
        set flop [next_scan_flop [[$flop findITerm QN] getNet]]
    }
    return $order
}

# Buffers and inverters that drove only the given nets' old shift loads,
# back along their inputs
proc remove_unloaded_cells {nets} {
    set removed 0
    set gone [dict create]
    foreach net $nets {
        while {![dict exists $gone $net] && [llength [$net getBTerms]] == 0} {
            set pins [$net getITerms]
            if {[llength $pins] != 1 || ![[lindex $pins 0] isOutputSignal]} break
            set inst [[lindex $pins 0] getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            dict set gone $net 1
            incr removed
            if {$input eq "NULL"} break
            set net $input
        }
    }
    return $removed
}

# Chains ordered again on the built tree. Flops stitched by location sit
# on different leaves, often behind different clock gates, and every such
# shift path took hold buffers (5,626 in run f5). Within a chain, the flops
# of each leaf net now follow each other, leaves in the order the chain
# first reached them. Members, first and last flop of each chain stay.
proc order_chains_by_leaf {} {
    global scan_chains_per_clock
    set chains [tcl::mathop::+ {*}[dict values $scan_chains_per_clock]]
    set total 0
    set old_nets {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set order [trace_chain $chain]
        incr total [llength $order]
        if {[llength $order] < 3} continue
        set groups [dict create]
        foreach flop [lrange $order 1 end-1] {
            dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
        }
        set new_order [concat [lindex $order 0] {*}[dict values $groups] [lindex $order end]]
        set previous [lindex $new_order 0]
        set changed 0
        foreach flop [lrange $new_order 1 end] {
            set source [[$previous findITerm QN] getNet]
            set si [$flop findITerm SI]
            if {[$si getNet] ne $source} {
                lappend old_nets [$si getNet]
                $si disconnect
                $si connect $source
                incr changed
            }
            set previous $flop
        }
        puts [format "Scan: chain %d, %d flops on %d leaf nets, %d shift connections changed" \
            $chain [llength $order] [dict size $groups] $changed]
    }
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
    }
    if {$total != $flops} {
        error "scan chains hold $total of $flops scan flops"
    }
    puts "Scan: [remove_unloaded_cells [lsort -unique $old_nets]] buffers and inverters left without loads removed"
}
