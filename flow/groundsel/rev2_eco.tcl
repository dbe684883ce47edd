# Revision 2 as a metal-only ECO on the release 1.2 base: STATUS.SATURATED
# and the new ID, mapped by hand onto spare cells. No cell is placed, moved,
# resized or removed; only pins are reconnected and the touched nets routed.

set with_fast_corner 1
set ::clock_tree_built 1
source flow/groundsel/setup.tcl
read_db $::env(ECO_BASE_DB)
read_sdc $::env(FLOW_SDC)
source $::platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set touched [dict create]
set used [dict create]

# Base nets
# Each net that the fix taps is found from a register, clock gate or port of
# the RTL, and its driver is checked, so that a changed base stops the ECO.
proc pin_net {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "ECO: no instance $inst_name in the base" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "ECO: $inst_name/$pin has no net" }
    return $net
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

proc expect_driver {net master_pattern} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { error "ECO: net [$net getName] has no driver" }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match $master_pattern $master]} {
        error "ECO: net [$net getName] is driven by $master, not $master_pattern"
    }
    return $net
}

# Output net of the port buffer of an input port
proc port_buffer_net {port} {
    set bterm [$::block findBTerm $port]
    foreach term [[$bterm getNet] getITerms] {
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    error "ECO: no port buffer on $port"
}

# Spares
# The nearest spare of a kind whose inputs all still sit on its tie net
proc spare_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc unused_spare {inst} {
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getName] in {SI SE}} continue
        set net [$term getNet]
        if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} { return 0 }
    }
    return 1
}

# Place to look for a spare: the centre of the drivers of its input nets.
# A port buffer or a net with many loads stands far from where
# its value is used, so those count only where nothing else is left.
proc inputs_centre {nets} {
    set near {}
    set far {}
    foreach net $nets {
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set location [spare_location $inst]
        set input [$inst findITerm A]
        set port_buffer [expr {$input ne "NULL" && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] > 0}]
        if {[llength [$net getITerms]] > 12 || $port_buffer} {
            lappend far $location
        } else {
            lappend near $location
        }
    }
    set points [expr {[llength $near] ? $near : $far}]
    if {![llength $points]} { error "ECO: no driver to place a spare by" }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc nearest_spare {kind near {clock ""}} {
    lassign $near x y
    set best NULL
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {![string match "spare_*_${kind}_*" [$inst getName]]} continue
        if {[dict exists $::used [$inst getName]] || ![unused_spare $inst]} continue
        if {$clock ne "" && [[[$inst findITerm CLK] getNet] getName] ni [clock_nets $clock]} continue
        lassign [spare_location $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "ECO: no spare $kind left" }
    dict set ::used [$best getName] 1
    return $best
}

# Leaf nets of a clock's tree
proc clock_nets {clock} {
    if {![info exists ::leaf_nets($clock)]} {
        set ::leaf_nets($clock) {}
        foreach net [$::block getNets] {
            if {[string match "clknet_*_$clock" [$net getName]] || [$net getName] eq $clock} {
                lappend ::leaf_nets($clock) [$net getName]
            }
        }
    }
    return $::leaf_nets($clock)
}

# A spare takes a function: each named input leaves the tie net for its net,
# and the output drives a new net
proc use_spare {kind name inputs {clock ""}} {
    set near [inputs_centre [dict values $inputs]]
    set inst [nearest_spare $kind $near $clock]
    $inst setDoNotTouch 0
    dict for {pin net} $inputs {
        set term [$inst findITerm $pin]
        set tie [$term getNet]
        $tie setDoNotTouch 0
        $term disconnect
        $term connect $net
        $tie setDoNotTouch 1
        dict set ::touched [$tie getName] $tie
        dict set ::touched [$net getName] $net
    }
    set output [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Y"}]
    set net [odb::dbNet_create $::block eco_rev2_$name]
    [$inst findITerm $output] connect $net
    dict set ::touched [$net getName] $net
    puts [format "ECO: %-18s %-10s %s at (%.1f, %.1f)" $name $kind [$inst getName] \
        {*}[lmap coordinate [spare_location $inst] { expr {$coordinate / double($::scale)} }]]
    return $net
}

# First driver behind a net that is not a buffer, checked against a master
proc gate_behind_buffers {net master_pattern} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "ECO: net [$net getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master]} {
            if {![string match $master_pattern $master]} {
                error "ECO: [$inst getName] is $master, not $master_pattern"
            }
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    error "ECO: no gate behind [$net getName]"
}

# A sink pin of the base moves to a new net
proc move_pin {inst_name pin net} {
    set term [[$::block findInst $inst_name] findITerm $pin]
    set old [$term getNet]
    $term disconnect
    $term connect $net
    dict set ::touched [$old getName] $old
    dict set ::touched [$net getName] $net
}

# Copy of a net nearest to a place, from the net's buffer and inverter tree:
# a net of the same polarity at least min_depth stages from the root, so
# that the new load stays off the tree's trunk and the paths behind it
proc nearest_copy {net near {min_depth 0}} {
    lassign $near x y
    set best NULL
    set best_distance -1
    set frontier [list [list $net 0 0]]
    while {[llength $frontier]} {
        set further {}
        foreach entry $frontier {
            lassign $entry current depth inverted
            foreach term [$current getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                if {!$inverted && $depth >= $min_depth} {
                    lassign [spare_location $inst] pin_x pin_y
                    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
                    if {$best_distance < 0 || $distance < $best_distance} {
                        set best $current
                        set best_distance $distance
                    }
                }
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV)} $master kind] && $depth < 8} {
                    lappend further [list [[$inst findITerm Y] getNet] [expr {$depth + 1}] \
                        [expr {$kind eq "INV" ? !$inverted : $inverted}]]
                }
            }
        }
        set frontier $further
    }
    if {$best eq "NULL"} { error "ECO: no copy of [$net getName] at depth $min_depth" }
    return $best
}

# Output of an inverter fed from a net or its buffer tree
proc inverted_copy {net} {
    set frontier [list $net]
    while {[llength $frontier]} {
        set further {}
        foreach current $frontier {
            foreach term [$current getITerms] {
                if {[$term isOutputSignal]} continue
                set master [[[$term getInst] getMaster] getName]
                if {[string match INV* $master]} { return [[[$term getInst] findITerm Y] getNet] }
                if {[string match BUF* $master]} { lappend further [[[$term getInst] findITerm Y] getNet] }
            }
        }
        set frontier $further
    }
    error "ECO: no inverter behind [$net getName]"
}

# Ports that a net's cone reaches, back through logic to registers and ports
proc cone_ports {net {depth 0}} {
    if {$depth > 12} { error "ECO: cone of [$net getName] too deep" }
    set ports {}
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return $ports }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} { return $ports }
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
        lappend ports {*}[cone_ports [$term getNet] [expr {$depth + 1}]]
    }
    return [lsort -unique $ports]
}

# Value of a net for given port values, through the combinational cells of
# its cone, each by its Liberty function
proc cone_value {net values} {
    foreach bterm [$net getBTerms] {
        return [dict get $values [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { error "ECO: net [$net getName] has no driver" }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} { error "ECO: the cone of a decode reaches [$inst getName]" }
    set master [[$inst getMaster] getName]
    set expression [get_property [lindex [get_lib_pins */$master/[[$driver getMTerm] getName]] 0] function]
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set pin [[$term getMTerm] getName]
        if {![regexp "\\m$pin\\M" $expression]} continue
        regsub -all "\\m$pin\\M" $expression [cone_value [$term getNet] $values] expression
    }
    return [expr [string map {* && + ||} $expression]]
}

# A decode of one register index, word address apb_paddr[11:2]: the net
# equals value at that index and the other value at every other index
proc expect_decode {net index value} {
    for {set address 0} {$address < 1024} {incr address} {
        set values {}
        for {set bit 0} {$bit < 10} {incr bit} {
            dict set values "apb_paddr\[[expr {$bit + 2}]\]" [expr {($address >> $bit) & 1}]
        }
        set expected [expr {$address == $index ? $value : !$value}]
        if {[cone_value $net $values] != $expected} {
            error [format "ECO: net %s does not decode index 0x%02X (wrong at 0x%02X)" [$net getName] $index $address]
        }
    }
    return $net
}

proc expect_cone {net ports} {
    set found [cone_ports $net]
    if {$found ne [lsort $ports]} {
        error "ECO: net [$net getName] reaches $found, not $ports"
    }
    return $net
}

proc location_of {inst_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "ECO: no instance $inst_name in the base" }
    return [spare_location $inst]
}

# A spare flop of a clock near a place. Its QN net, which also carries the
# scan chain on, is tapped as it is; its D stays tied until connected.
proc use_spare_flop {name clock near} {
    set flop [nearest_spare flop $near $clock]
    $flop setDoNotTouch 0
    set net [[$flop findITerm QN] getNet]
    dict set ::touched [$net getName] $net
    puts [format "ECO: %-18s %-10s %s at (%.1f, %.1f)" $name "flop $clock" [$flop getName] \
        {*}[lmap coordinate [spare_location $flop] { expr {$coordinate / double($::scale)} }]]
    return $flop
}

proc flop_output {flop} {
    return [[$flop findITerm QN] getNet]
}

proc connect_d {flop net} {
    set term [$flop findITerm D]
    set tie [$term getNet]
    $tie setDoNotTouch 0
    $term disconnect
    $term connect $net
    $tie setDoNotTouch 1
    dict set ::touched [$tie getName] $tie
    dict set ::touched [$net getName] $net
}

global_route -start_incremental

# Base nets of the core side
# The gate behind total[43:42] whose output selects the saturated sample on
# all 24 bits is high when the six top bits of the total agree (no overflow).
set total_42 [pin_net {u_blur.u_mac.total[42]$_DFF_P_} QN]
set total_43 [pin_net {u_blur.u_mac.total[43]$_DFF_P_} QN]
set no_overflow NULL
foreach term [$total_43 getITerms] {
    set inst [$term getInst]
    if {![string match AO32* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] >= 25 && [lsearch [lmap pin [$total_42 getITerms] { $pin getInst }] $inst] >= 0} {
        set no_overflow $output
    }
}
if {$no_overflow eq "NULL"} { error "ECO: no overflow select behind u_blur.u_mac.total" }
set sample_valid_n [pin_net {u_blur.u_mac.sample_valid$_SDFF_PP0_} QN]
set word_load [pin_net u_status_cdc.u_word_gate.u_icg ENA]
set core_rst_n [pin_net u_rst_core.u_stage2 QN]

# Core side: the pending event and the held word's new bit
set pending [use_spare_flop pending clk [location_of u_status_cdc.u_word_gate.u_icg]]
set word [use_spare_flop word clk [location_of u_status_cdc.u_word_gate.u_icg]]
set event_or_pending [use_spare oai event_or_pending [dict create A1 $sample_valid_n A2 $no_overflow B [flop_output $pending]]]
# The core reset from a leaf of its tree: on the trunk, the new load cost a
# port path 7 ps at SS
set core_rst_near [nearest_copy $core_rst_n [inputs_centre [list $event_or_pending $word_load]] 2]
set kept_n [use_spare nand kept_n [dict create A $core_rst_near B $event_or_pending]]
connect_d $pending [use_spare nor pending_next [dict create A $kept_n B $word_load]]
set word_load_n [use_spare inv word_load_n [dict create A $word_load]]
set word_q [use_spare inv word_q [dict create A [flop_output $word]]]
connect_d $word [use_spare mux word_next [dict create A1 $word_load A2 $event_or_pending B1 $word_load_n B2 $word_q]]

# Base nets of the APB side, each checked by the ports its cone reaches, and
# the address decodes by their value at every register index
set address_ports [lmap bit {2 3 4 5 6 7 8 9 10 11} { format "apb_paddr\[%d\]" $bit }]
set status_n [expect_decode [expect_cone [expect_driver [$block findNet _058924_] NAND3*] $address_ports] 0x0B 0]
set id [expect_decode [expect_cone [expect_driver [$block findNet _030372_] NOR3*] $address_ports] 0x00 1]
set write_n [expect_cone [expect_driver [$block findNet _019071_] NAND3*] {apb_psel apb_penable apb_pwrite}]
set read_off [expect_driver [$block findNet _071050_] OR4*]
set snap_load [pin_net u_apb.u_cg_snap.u_icg ENA]
set core_in_reset [inverted_copy [pin_net u_rst_core_p.u_stage2 QN]]
set apb_in_reset [inverted_copy [pin_net u_rst_apb.u_stage2 QN]]
set write_bit6 [port_buffer_net {apb_pwdata[6]}]

# APB side: STATUS.SATURATED, set by a snapshot that reports the event,
# which wins over a write of 1 in the same cycle
set saturated [use_spare_flop saturated pclk [location_of {u_apb.dropped$_SDFFE_PP0P_}]]
set reported [use_spare nor reported [dict create A $core_in_reset B [flop_output $word]]]
set set_n [use_spare nand set_n [dict create A $reported B $snap_load]]
set status_write [use_spare nor status_write [dict create A $status_n B $write_n]]
set clear_n [use_spare nand clear_n [dict create A $status_write B $write_bit6]]
set saturated_q [use_spare inv saturated_q [dict create A [flop_output $saturated]]]
set hold_n [use_spare nand hold_n [dict create A $saturated_q B $clear_n]]
connect_d $saturated [use_spare aoi saturated_next [dict create A1 $set_n A2 $hold_n B $apb_in_reset]]

# Read data. Each read_data bit is NOR2(read_off, value_n) behind buffers.
# Bit 6 of STATUS: value_n loses the case STATUS and SATURATED.
set read6 [gate_behind_buffers [pin_net {u_apb.read_data[6]$_DFF_P_} D] NOR2*]
if {[[$read6 findITerm A] getNet] ne $read_off} { error "ECO: read_data[6] is not gated by read_off" }
set value6_n [[$read6 findITerm B] getNet]
set value6_gate [use_spare oai value6_gate [dict create A1 $status_n A2 [flop_output $saturated] B $value6_n]]
move_pin [$read6 getName] B [use_spare inv value6_masked_n [dict create A $value6_gate]]

# ID: bit 0 falls and bit 1 rises when ID is read
set read0 [pin_net {u_apb.read_data[0]$_DFF_P_} D]
set read0_n [use_spare inv read0_n [dict create A $read0]]
move_pin {u_apb.read_data[0]$_DFF_P_} D [use_spare nor read0_next [dict create A $read0_n B $id]]
set read1 [pin_net {u_apb.read_data[1]$_DFF_P_} D]
set read1_n [use_spare inv read1_n [dict create A $read1]]
set id_n [use_spare inv id_n [dict create A $id]]
move_pin {u_apb.read_data[1]$_DFF_P_} D [use_spare oai read1_next [dict create A1 $id_n A2 $read_off B $read1_n]]

# Route the touched nets alone: their old wires go and the rest stay. Left
# with its wire, a net that had only gained pins was routed anew all the
# same, and moved a neighbour's wire.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set violations [detailed_route_rounds 9_rev2_eco 3]
if {$violations > 0} { error "ECO: $violations routing violations left" }
puts "ECO: [dict size $touched] nets touched: [lsort [dict keys $touched]]"

write_db [stage_path 8_vt odb]
write_def [stage_path 8_vt def]
