# Outline, macros, pins, keep-outs and taps for groundsel

source flow/groundsel/setup.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design groundsel
read_sdc $::env(FLOW_SDC)

# Outline from the netlist. Registers count at the size of the scan flop
# that replaces them after this step.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[regsub {^DFFHQNx(\d)_} $name {SDFHx\1_} scan_name]} {
        set master [[ord::get_db] findMaster $scan_name]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set site_width 0.054
set row_height 0.27
set core_width [expr {$site_width * round(sqrt($core_area / $core_aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_width * $core_aspect / $row_height)}]
puts [format "Outline at %.0f%%: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" \
    [expr {100 * $core_utilization}] $cell_area $macro_area $core_width $core_height]
# Since the RTL freeze the core is the frozen one; the netlist's own outline
# above is printed for comparison only.
if {[info exists frozen_core]} {
    lassign $frozen_core core_width core_height
    puts [format "Frozen core %.3f x %.3f um: %.1f%% of it for this netlist's cells and macros" \
        $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set core_llx [expr {[$core xMin] / double($scale)}]
set core_lly [expr {[$core yMin] / double($scale)}]
set core_urx [expr {[$core xMax] / double($scale)}]
set core_ury [expr {[$core yMax] / double($scale)}]

# Brick banks: two rows of four mirrored pairs from the west edge. In R0 the
# fakeram pins lie on its west edge, so the west bank of a pair is MY and
# the pair's pins face the channel between them.
set banks [find_macros fakeram_256x64 {g_bank\\?\[\d+\\?\][./]u_bank[./]u_sram[./]u_macro$}]
if {[llength $banks] != 16} {
    error "expected 16 brick banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($scale)}]
set bank_height [expr {[$bank_master getHeight] / double($scale)}]
set row_width [expr {8 * $bank_width + 4 * $bank_channel}]
if {$row_width > $core_urx - $core_llx} {
    error [format "bank row of %.2f um does not fit the core width of %.2f um" $row_width [expr {$core_urx - $core_llx}]]
}
set row_y [list [expr {$core_ury - $bank_height}] [expr {$core_lly + $south_strip_height}]]
# place_macro nudges each macro so that its pins lie on the routing tracks.
# Without that the router finds no access point on the fakeram pins.
for {set index 0} {$index < 16} {incr index} {
    set bank [lindex $banks $index]
    set row [expr {$index / 8}]
    set slot [expr {$index % 8}]
    set pair [expr {$slot / 2}]
    set x [expr {$core_llx + $pair * (2 * $bank_width + $bank_channel)}]
    if {$slot % 2} {
        set x [expr {$x + $bank_width + $bank_channel}]
        set orient R0
    } else {
        set orient MY
    }
    place_macro -macro_name [$bank getName] -location [list $x [lindex $row_y $row]] -orientation $orient
}

# Blur memories at the east end of the band, pin edges facing the blur
# logic between them, east of them the strip for the projection port
set band_bottom [expr {[lindex $row_y 1] + $bank_height}]
set band_top [lindex $row_y 0]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set rows_x [expr {$core_urx - $east_strip_width - $bank_width}]
set kernel_x [expr {$rows_x - $blur_channel - $bank_width}]
set kernel [lindex [find_macros fakeram_256x128 {u_blur[./]u_kernel[./]u_macro}] 0]
set row0 [lindex [find_macros fakeram_256x64 {u_blur[./]u_row0[./]u_macro}] 0]
set row1 [lindex [find_macros fakeram_256x64 {u_blur[./]u_row1[./]u_macro}] 0]
place_macro -macro_name [$kernel getName] -location [list $kernel_x [expr {$band_middle - $bank_height}]] -orientation MY
# The two row buffers stand apart by a gap, because a pin on the bottom edge
# of the upper one is too close to the lower one's obstruction when they abut.
set rows_gap 1.0
place_macro -macro_name [$row0 getName] -location [list $rows_x [expr {$band_middle + $rows_gap / 2}]] -orientation R0
place_macro -macro_name [$row1 getName] -location [list $rows_x [expr {$band_middle - $bank_height - $rows_gap / 2}]] -orientation R0

foreach inst [concat $banks [list $kernel $row0 $row1]] {
    $inst setPlacementStatus FIRM
}

# Rows cut around the macros with a keep-out, then taps. Row pieces that no
# tap reaches are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin table
set pin_table flow/groundsel/pins.tsv
set pins {}
set channel [open $pin_table]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    if {[llength $fields] != 7} {
        error "$pin_table:$number: [llength $fields] fields, not 7"
    }
    dict set pins [lindex $fields 0] [lrange $fields 1 end]
}
close $channel

# The netlist's signal ports and the table must name the same pins, with the
# same directions, or the footprint would differ from the release 1.2 LEF.
set block [ord::get_db_block]
set faults {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {![dict exists $pins $name]} {
        lappend faults "port $name is not in $pin_table"
    } elseif {[$term getIoType] ne [lindex [dict get $pins $name] 0]} {
        lappend faults "port $name is [$term getIoType], the table has [lindex [dict get $pins $name] 0]"
    }
}
dict for {name shape} $pins {
    if {[$block findBTerm $name] eq "NULL"} {
        lappend faults "table pin $name is no port of the netlist"
    }
}
if {[llength $faults]} {
    error "[llength $faults] pin table faults:\n[join [lrange $faults 0 19] \n]"
}

# Every signal pin at its table shape, checked to the database unit
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {name shape} $pins {
    lassign $shape direction layer llx lly urx ury
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($llx + $urx) / 2}] [expr {($lly + $ury) / 2}]] \
        -pin_size [list [expr {$urx - $llx}] [expr {$ury - $lly}]]
}
dict for {name shape} $pins {
    lassign $shape direction layer llx lly urx ury
    set term [$block findBTerm $name]
    set expected [list $layer [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]]
    set placed {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$placed ne [list $expected]} {
        lappend faults "$name placed at $placed, not $expected"
    }
}
if {[llength $faults]} {
    error "[llength $faults] pins off their table shape:\n[join [lrange $faults 0 19] \n]"
}
puts "Placed [dict size $pins] signal pins from $pin_table"

source flow/groundsel/pdn.tcl
source flow/groundsel/scan.tcl
swap_scan_flops

save_stage 2_floorplan
