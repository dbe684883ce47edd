# Clock trees for groundsel

set with_fast_corner 1
source flow/groundsel/setup.tcl
load_stage 5_place

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 to M7, so it is estimated from M5 (19 ohm/um) to avoid an oversized tree.
set_wire_rc -clock -layer M5

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_bound 25
clock_tree_with_skew_bound $clock_skew_bound -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L

# Driver of a net, or NULL
proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return NULL
}

# True when the net is fed from the clk port through buffers alone
proc ungated_clock_net {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach term [$net getBTerms] { return [expr {[$term getName] eq "clk"}] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return 0 }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

# A tree builder that gives the SRAM clock pins a tree of their own can
# clock them well apart from the registers. Each macro whose arrival is
# further than the skew limit from the registers' mean is moved to the
# nearest ungated leaf of the register tree, so the macros and their address
# and read registers share a branch, and the buffers left without loads are
# removed. A macro that the builder already balanced stays where it is.
estimate_parasitics -placement
set register_arrivals [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] {
    get_property $pin arrival_max
}]
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set macro_skew_limit 25

set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set registers 0
    foreach pin [$net getITerms] {
        if {[string match SDFH* [[[$pin getInst] getMaster] getName]]} { incr registers }
    }
    if {$registers && [ungated_clock_net $net]} {
        lappend leaves [list [lindex [[$driver getInst] getLocation] 0] [lindex [[$driver getInst] getLocation] 1] $net]
    }
}
set moved 0
foreach master {fakeram_256x64 fakeram_256x128} {
    foreach macro [find_macros $master {.}] {
        set arrival [get_property [get_pins [$macro getName]/clk] arrival_max]
        puts [format "Clock: %s at %+.1f ps from the register mean" [$macro getName] [expr {$arrival - $mean_arrival}]]
        if {abs($arrival - $mean_arrival) <= $macro_skew_limit} continue
        set pin [$macro findITerm clk]
        lassign [$pin getAvgXY] found x y
        set best ""
        foreach leaf $leaves {
            lassign $leaf leaf_x leaf_y net
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
        }
        $pin disconnect
        $pin connect [lindex $best 1]
        incr moved
    }
}
puts "Clock: $moved macros moved to register leaves"

proc remove_unloaded_clock_buffers {} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
            }
        }
    }
}
remove_unloaded_clock_buffers

# Port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock pins ahead of the registers. The fakeram views ask for 50 ps
# of hold at every input and corner, which a balanced tree pays for with
# hold buffers on every address and data input. Each macro moves to an
# ungated tree net that reaches it earlier, by as much as the setup slack
# into it allows (the plan, section SRAM clock arrival). The read paths gain the same.
# Times are at the slow corner, in ps.
set sram_advance_max 65
set sram_setup_reserve 25
set sram_slew_max 40
set sram_clock_buffer BUFx12f_ASAP7_75t_L
source flow/groundsel/sram_clock.tcl
advance_sram_clocks

# Projection port registers on branches of their own, each group at its
# offset from the register mean at SS (the plan, section 1.5 GHz speed
# grade). The valids and the correction register, whose port paths are
# short, go 10 ps ahead for hold; entry 0, which both takes proj_out_ready
# and drives proj_out_data, stays at the mean. The correction register
# moves with its gate.
set port_clock_groups {
    {-10.0 {u_blur.u_queue.u_stage.valid* u_blur.u_input.correction_valid* u_blur.u_input.room*}}
    {0.0 {u_blur.u_queue.u_stage.entry0*}}
    {-10.0 {u_blur.u_input.u_correction_gate.u_icg}}
}
set port_clock_tolerance 8.0
set port_clock_bound 30.0
set port_clock_buffer BUFx16f_ASAP7_75t_L
set port_clock_slew_max 40.0
source flow/groundsel/port_clock.tcl
clock_port_registers

# Scan chains in tree order, so that most shift paths stay on one leaf
source flow/groundsel/scan.tcl
order_chains_by_leaf
estimate_parasitics -placement

# Setup at the slow corner up to its margin. Hold waits for global route,
# whose wires it pads against: padding here as well left the cell count
# after routing where it was (runs k18 and k28).
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_stage_timing 6_clock
save_stage 6_clock
