# Spare cell groups for metal-only fixes, placed after the clock tree in row
# gaps, so that no cell of the design moves and the tree keeps its shape

set with_fast_corner 1
set ::clock_tree_built 1
source flow/groundsel/setup.tcl
load_stage 6_clock
source flow/groundsel/scan.tcl

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Cells of one group. The kit has no MUX2, so a load enable is an AO22
# with one of the inverters on its select.
set group_cells {
    inv    INVx1_ASAP7_75t_L    2
    buf    BUFx2_ASAP7_75t_L    1
    bufx4  BUFx4_ASAP7_75t_L    1
    delay  HB2xp67_ASAP7_75t_L  1
    nand   NAND2x1_ASAP7_75t_L  2
    nor    NOR2x1_ASAP7_75t_L   2
    aoi    AOI21x1_ASAP7_75t_L  1
    oai    OAI21x1_ASAP7_75t_L  1
    xor    XOR2x1_ASAP7_75t_L   1
    mux    AO22x1_ASAP7_75t_L   1
    flop   SDFHx1_ASAP7_75t_L   1
}
set tie_master TIELOx1_ASAP7_75t_L

# Area of the spares, about 1% of the routed standard-cell area, and the
# pitch of the bins that each hold at least one group
set spare_area 130.0
set spare_pitch 40.0

# Registers of the logic that late fixes are expected in: blur, APB and
# command control, arbiter, port registers and queues
set served_pattern {^(u_blur|u_apb|u_ctrl|u_cmd_cdc|u_status_cdc|u_buffer[./]u_arbiter|u_io|u_proj[./]u_queue)[./]}

set group_area 0.0
foreach {kind master count} $group_cells {
    set group_area [expr {$group_area + $count * [master_area [[ord::get_db] findMaster $master]]}]
}
set group_area [expr {$group_area + [master_area [[ord::get_db] findMaster $tie_master]]}]
set group_count [expr {int(round($spare_area / $group_area))}]
# SPARE_GROUPS=0 gives the same flow without spares, for comparison
if {[info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) ne ""} {
    set group_count $::env(SPARE_GROUPS)
}
puts [format "Spares: %d groups of %.3f um2" $group_count $group_area]

# Driver of a net, or NULL
proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return NULL
}

# Clock port of a net fed through buffers and inverters alone, else empty
proc ungated_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Standard cells and served registers by bin, and the chain links that a
# spare flop can be put into: a flop whose QN drives the next flop's SI
# directly, on an ungated leaf of its clock
set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set pitch [expr {int($spare_pitch * $scale)}]
set bins [dict create]
set served [dict create]
set links {}
set roots [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    lassign [$inst getLocation] x y
    set bin [list [expr {($x - $core_llx) / $pitch}] [expr {($y - $core_lly) / $pitch}]]
    dict lappend bins $bin [list $x $y $inst]
    if {![string match SDFH* [$master getName]]} continue
    if {[regexp $served_pattern [$inst getName]]} {
        dict lappend served $bin [list $x $y $inst]
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $roots $leaf]} { dict set roots $leaf [ungated_root $leaf] }
    set domain [dict get $roots $leaf]
    set shift [[$inst findITerm QN] getNet]
    if {$domain eq "" || $shift eq "NULL" || [llength [$shift getBTerms]]} continue
    # The projection port's branch keeps the load it was timed with
    if {[string match port_clknet* [$leaf getName]]} continue
    foreach pin [$shift getITerms] {
        if {[[$pin getMTerm] getName] eq "SI" && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
            lappend links [list $x $y $inst $pin $domain]
            break
        }
    }
}

# One group in every bin with logic, the rest by the served registers of
# each bin (largest remainder)
set occupied {}
dict for {bin cells} $bins {
    if {[llength $cells] >= 50} { lappend occupied $bin }
}
set extra [expr {$group_count - [llength $occupied]}]
if {$group_count == 0} {
    set occupied {}
    set extra 0
} elseif {$extra < 0} {
    error "spare area allows $group_count groups for [llength $occupied] bins"
}
set served_total 0
foreach bin $occupied {
    if {[dict exists $served $bin]} { incr served_total [llength [dict get $served $bin]] }
}
set groups_in [dict create]
set remainders {}
set given 0
foreach bin $occupied {
    set share 0.0
    if {[dict exists $served $bin]} {
        set share [expr {double($extra) * [llength [dict get $served $bin]] / $served_total}]
    }
    dict set groups_in $bin [expr {1 + int($share)}]
    incr given [expr {int($share)}]
    lappend remainders [list [expr {$share - int($share)}] $bin]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $remainders] 0 [expr {$extra - $given - 1}]] {
    dict incr groups_in [lindex $entry 1]
}

# A bin's groups sit at the centroids of its served registers (of all its
# cells where it has none), cut into columns west to east and each column
# into slices south to north
proc slice_centroids {members count} {
    set columns [expr {int(ceil(sqrt($count)))}]
    set members [lsort -integer -index 0 $members]
    set centroids {}
    for {set column 0} {$column < $columns} {incr column} {
        set in_column [expr {($column + 1) * $count / $columns - $column * $count / $columns}]
        set part [lrange $members [expr {$column * [llength $members] / $columns}] \
            [expr {($column + 1) * [llength $members] / $columns - 1}]]
        set part [lsort -integer -index 1 $part]
        for {set slice 0} {$slice < $in_column} {incr slice} {
            set cut [lrange $part [expr {$slice * [llength $part] / $in_column}] \
                [expr {($slice + 1) * [llength $part] / $in_column - 1}]]
            lappend centroids [slice_centroid $cut]
        }
    }
    return $centroids
}

# Centroid of registers, and the clock of most of them
proc slice_centroid {members} {
    set sum_x 0
    set sum_y 0
    set pclk 0
    foreach member $members {
        lassign $member x y inst
        incr sum_x $x
        incr sum_y $y
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [clock_root $clock] eq "pclk"} { incr pclk }
    }
    set domain [expr {2 * $pclk >= [llength $members] ? "pclk" : "clk"}]
    return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $domain]
}

# A spare flop adds its clock pin and the wire to it to the leaf of the
# flop that it follows. On leaves of clk driven by less than a BUFx6f that
# put the spare's clock pin at 60.4 ps of slew at TT, over sign-off's 60 ps
# (run k30, a BUFx4 leaf of 21 registers, the spare 35 um from its driver),
# so links on such leaves count weak_leaf_penalty um further away. Keeping
# them out altogether sent spare flops to far links, whose long shift wires
# loaded functional outputs (run k34: a spare's shift input on the
# QN net of u_proj.u_queue.count[0], -102 ps at the spare stage).
set weak_leaf_penalty 40.0
proc weak_leaf {flop} {
    set driver [net_driver [[$flop findITerm CLK] getNet]]
    expr {$driver ne "NULL" && [regexp {^BUFx[2-5]_} [[[$driver getInst] getMaster] getName]]}
}

# Every spare flop on a leaf adds its pin and wire to the same driver. Run
# k54 put six spares on one leaf of 278 pins, whose driver (BUFx8) stood
# 88 um from them, and three spares' clock pins read up to 68.5 ps of slew
# at TT, over sign-off's 60 ps. So a link counts leaf_share_penalty um
# further away for each spare flop already on its leaf. Barring a second
# spare outright left the last spares without a link, because few leaves
# of clk are ungated.
set spare_leaves [dict create]
set leaf_share_penalty 40.0

# Nearest free chain link of a domain
proc nearest_link {x y domain} {
    global links taken scale weak_leaf_penalty spare_leaves leaf_share_penalty
    set best ""
    set index 0
    foreach link $links {
        lassign $link link_x link_y inst pin link_domain
        if {$link_domain eq $domain && ![dict exists $taken $index]} {
            set distance [expr {abs($link_x - $x) + abs($link_y - $y)}]
            set leaf [[$inst findITerm CLK] getNet]
            if {[dict exists $spare_leaves $leaf]} {
                set distance [expr {$distance + [dict get $spare_leaves $leaf] * $leaf_share_penalty * $scale}]
            }
            if {$domain eq "clk" && [weak_leaf $inst]} {
                set distance [expr {$distance + $weak_leaf_penalty * $scale}]
            }
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index] }
        }
        incr index
    }
    if {$best eq ""} { error "no free scan link on $domain near $x $y" }
    dict set taken [lindex $best 1] 1
    set link [lindex $links [lindex $best 1]]
    dict incr spare_leaves [[[lindex $link 2] findITerm CLK] getNet]
    return $link
}

# Every cell of the design is locked while the spares are legalized, so
# that only the spares move into the row gaps
set statuses [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
    dict set locations $inst [$inst getLocation]
    if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}

# Where every free link lies far from a group (logic behind clock gates
# has none), the group's flop is placed beside its link instead, so that
# its clock and shift wires stay short. In run k54 such spares sat 90 to
# 140 um from their links and leaf drivers, each the farthest pin of its
# leaf, at up to 68 ps of clock slew at TT.
set flop_reach 20.0
set far_flops 0

set tie_low [[ord::get_db] findMaster $tie_master]
set taken [dict create]
set targets [dict create]
set group 0
set cells 0
set flops [dict create clk 0 pclk 0]
foreach bin [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $groups_in]]] {
    set members [expr {[dict exists $served $bin] ? [dict get $served $bin] : [dict get $bins $bin]}]
    foreach centroid [slice_centroids $members [dict get $groups_in $bin]] {
        lassign $centroid x y domain
        set prefix [format "spare_%03d" $group]
        set tie [odb::dbInst_create $block $tie_low ${prefix}_tie]
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm L] connect $tie_net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        set offset [[$tie getMaster] getWidth]
        foreach {kind master count} $group_cells {
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_${kind}_$index]
                if {$kind eq "flop"} {
                    # Into the chain after the nearest linked flop, on that
                    # flop's leaf and scan enable
                    lassign [nearest_link $x $y $domain] link_x link_y link_flop next_si
                    set shift [[$link_flop findITerm QN] getNet]
                    set spare_shift [odb::dbNet_create $block ${prefix}_${kind}_${index}_scan]
                    [$inst findITerm CLK] connect [[$link_flop findITerm CLK] getNet]
                    [$inst findITerm SE] connect [[$link_flop findITerm SE] getNet]
                    [$inst findITerm D] connect $tie_net
                    [$inst findITerm SI] connect $shift
                    [$inst findITerm QN] connect $spare_shift
                    $next_si disconnect
                    $next_si connect $spare_shift
                    dict incr flops $domain
                } else {
                    foreach term [$inst getITerms] {
                        set mterm [$term getMTerm]
                        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                            $term connect $tie_net
                        }
                    }
                    $inst setDoNotTouch 1
                }
                if {$kind eq "flop" && abs($link_x - $x) + abs($link_y - $y) > $flop_reach * $scale} {
                    $inst setLocation $link_x $link_y
                    $inst setPlacementStatus PLACED
                    dict set targets $inst [list $link_x $link_y]
                    incr far_flops
                    incr cells
                    continue
                }
                $inst setLocation [expr {$x + $offset}] $y
                $inst setPlacementStatus PLACED
                dict set targets $inst [list [expr {$x + $offset}] $y]
                set offset [expr {$offset + [[$inst getMaster] getWidth]}]
                incr cells
            }
        }
        $tie_net setDoNotTouch 1
        incr group
    }
}
puts [format "Spares: %d groups, %d cells and %d tie cells; flops on clk %d, on pclk %d, %d beside their links" \
    $group $cells $group [dict get $flops clk] [dict get $flops pclk] $far_flops]

detailed_placement -max_displacement {40 20}
set moved 0
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne [dict get $locations $inst]} { incr moved }
}
if {$moved} { error "spare placement moved $moved cells of the design" }
global_connect
check_placement -verbose

# How far the legalizer took the spares from their targets
set displacement 0
dict for {inst target} $targets {
    lassign [$inst getLocation] x y
    set displacement [expr {max($displacement, abs($x - [lindex $target 0]) + abs($y - [lindex $target 1]))}]
}
puts [format "Spares: %d cells of the design moved, spares at most %.2f um from their targets" \
    $moved [expr {double($displacement) / $scale}]]

# Clock wires estimated as the tree stage does, so that the timing compares
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing 6_spares
save_stage 6_spares
