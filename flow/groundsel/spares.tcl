# Spare cell groups for metal-only fixes, placed after global placement

source flow/groundsel/setup.tcl
load_stage 3_place_global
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
puts [format "Spares: %d groups of %.3f um2" $group_count $group_area]

# Standard cells and served registers by bin
set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set pitch [expr {int($spare_pitch * $scale)}]
set bins [dict create]
set served [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    lassign [$inst getLocation] x y
    set bin [list [expr {($x - $core_llx) / $pitch}] [expr {($y - $core_lly) / $pitch}]]
    dict lappend bins $bin [list $x $y $inst]
    if {[$inst findITerm CLK] ne "NULL" && [string match SDFH* [$master getName]] \
            && [regexp $served_pattern [$inst getName]]} {
        dict lappend served $bin [list $x $y $inst]
    }
}

# One group in every bin with logic, the rest by the served registers of
# each bin (largest remainder)
set occupied {}
dict for {bin cells} $bins {
    if {[llength $cells] >= 50} { lappend occupied $bin }
}
set extra [expr {$group_count - [llength $occupied]}]
if {$extra < 0} {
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
    set placed 0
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

set tie_low [[ord::get_db] findMaster $tie_master]
set scan_enable [$block findNet scan_en]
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
                foreach term [$inst getITerms] {
                    set mterm [$term getMTerm]
                    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                    switch [$mterm getName] {
                        CLK { $term connect [$block findNet $domain] }
                        SE { $term connect $scan_enable }
                        SI {}
                        default { $term connect $tie_net }
                    }
                }
                # Flops stay free for the tree builder and repair
                if {$kind eq "flop"} {
                    dict incr flops $domain
                } else {
                    $inst setDoNotTouch 1
                }
                $inst setLocation [expr {$x + $offset}] $y
                $inst setPlacementStatus PLACED
                set offset [expr {$offset + [[$inst getMaster] getWidth]}]
                incr cells
            }
        }
        $tie_net setDoNotTouch 1
        incr group
    }
}
puts [format "Spares: %d groups, %d cells and %d tie cells; flops on clk %d, on pclk %d" \
    $group $cells $group [dict get $flops clk] [dict get $flops pclk]]

save_stage 3_spares
