# Clock trees for groundsel

source flow/groundsel/setup.tcl
load_stage 5_place

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 25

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

# The tree builder gives the SRAM clock pins a tree of their own. Each is
# moved to the nearest ungated leaf of the register tree, so the macros and
# their address and read registers share a branch, and the buffers left
# without loads are removed.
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
foreach master {fakeram_256x64 fakeram_256x128} {
    foreach macro [find_macros $master {.}] {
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
    }
}
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
}

# Port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold
detailed_placement
check_placement -verbose

report_clock_skew
save_stage 6_clock
