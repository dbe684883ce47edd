# Timing ECO on the routed design, timed on its extracted parasitics

set with_fast_corner 1
set ::clock_tree_built 1
source flow/groundsel/setup.tcl
load_stage 7_recover
set_propagated_clock [all_clocks]

# Extracted parasitics reach timing only through a SPEF that is read back.
# Without that, the first ECO rounds (runs f1, f2) repaired against wires
# that timing did not see.
read_stage_spef 7_recover
report_stage_timing 8_eco_before

# Setup margin of this stage (ps). The earlier repairs stop at their own
# margin, which may lie below 0; the ECO closes what is left on extracted
# wires, where few ends remain (two in run k30).
set eco_setup_margin [expr {max($setup_margin, 2)}]

# Clock gates that end setup paths under the margin take their SLVT twin, which
# has the same footprint and pins, so no wire changes. Repair may not size
# the gates, and a gate sits high in the tree, so a port path into its
# enable has the least time of any (run f7).
set swapped 0
foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $eco_setup_margin] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {[regexp {^(ICGx\d+)_ASAP7_75t_L$} [get_property $cell ref_name] -> base]} {
        replace_cell $cell ${base}_ASAP7_75t_SL
        incr swapped
    }
}
puts "ECO: $swapped clock gates on setup paths under the margin swapped to SLVT"

# The projection port's branches (flow/groundsel/port_clock.tcl) on the
# extracted design. Entry 0 of the output stage takes proj_out_ready and
# drives the stage's outputs; at 666 ps its paths in and out share about
# 8 ps of slack (run k40: -3.9 ps in, +12.1 ps out), which the clock
# stage's offset, set on placement estimates, can miss. Each branch buffer
# whose registers end a setup path under the margin takes the drive, of
# port_branch_drives, that gives the most of the least of: setup in and out
# over the margin, and hold in and out over port_branch_hold at FF. The
# hold figure keeps sign-off's port reading in view (3.4 ps under this
# stage's, above). The slew at the registers stays within the clock stage's
# bound for the branches.
set port_branch_drives {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set port_branch_hold 4.0
set port_branch_slew_max 40.0
set resized_branches 0
proc port_branch_figures {buffer} {
    set in_setup 1e9
    set in_hold 1e9
    set out_setup 1e9
    set out_hold 1e9
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/Y]] -filter "direction == input"] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        foreach d [get_pins -quiet $cell/D] {
            set in_setup [expr {min($in_setup, [get_property $d slack_max])}]
            set in_hold [expr {min($in_hold, [get_property $d slack_min])}]
        }
        foreach q [get_pins -quiet $cell/QN] {
            set out_setup [expr {min($out_setup, [get_property $q slack_max])}]
            set out_hold [expr {min($out_hold, [get_property $q slack_min])}]
        }
    }
    set score [expr {min($in_setup - $::eco_setup_margin, $out_setup - $::eco_setup_margin, \
        $in_hold - $::port_branch_hold, $out_hold - $::port_branch_hold)}]
    list $score $in_setup $out_setup $in_hold $out_hold [get_property [get_pins $buffer/Y] slew_max_rise]
}
foreach buffer [lsort [lmap cell [get_cells -quiet port_clkbuf_*] { get_full_name $cell }]] {
    set figures [port_branch_figures $buffer]
    if {[lindex $figures 1] >= $eco_setup_margin} continue
    set original [get_property [get_cells $buffer] ref_name]
    set best [list [lindex $figures 0] $original]
    foreach master $port_branch_drives {
        if {$master eq $original} continue
        replace_cell [get_cells $buffer] $master
        set trial [port_branch_figures $buffer]
        if {[lindex $trial 5] <= $port_branch_slew_max && [lindex $trial 0] > [lindex $best 0]} {
            set best [list [lindex $trial 0] $master]
        }
    }
    replace_cell [get_cells $buffer] [lindex $best 1]
    lassign [port_branch_figures $buffer] score in_setup out_setup in_hold out_hold slew
    puts [format "ECO: %s from %s to %s: setup in %.1f (was %.1f), out %.1f; hold at FF in %.1f, out %.1f; slew %.1f ps" \
        $buffer $original [lindex $best 1] $in_setup [lindex $figures 1] $out_setup $in_hold $out_hold $slew]
    if {[lindex $best 1] ne $original} { incr resized_branches }
}

# Hold margins on the extracted design (ps), by the class of end. Sign-off
# read hold at FF under this stage's figure by up to 4.19 ps at SRAM inputs,
# 3.44 at scan inputs, 3.12 at register D pins and 2.40 on port paths (runs
# k30 and k47, every end within 15 ps), and on k47's layout, padded to 2 ps
# inside and 6 ps at the ports, one SRAM input missed by 0.16 ps. Repair
# pads to eco_hold_margin, and for the repair alone the clock uncertainty
# for hold at the registers' and the macros' clock pins is made harder:
# SRAM inputs are padded to 5 ps, register D and scan inputs (port inputs
# among them) to 4 ps, and output ports to 3 ps. That meets sign-off's bar
# of 0 with about 0.6 ps to spare, and not the aim of 2.8 ps, to which the
# placed-cell goal comes first (the plan, Setup and hold margins).
set eco_hold_margin 3
set register_hold_extra 1
set sram_hold_extra 2
# The constraints' hold uncertainty (constraints/clocks_func.sdc)
set hold_uncertainty 8
proc harden_hold {on} {
    global register_hold_extra sram_hold_extra
    set flops {}
    set macros {}
    foreach clock {clk pclk} {
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend macros $pin
            } else {
                lappend flops $pin
            }
        }
    }
    if {$on} {
        # The pins' own uncertainty takes the place of the clock's
        set_clock_uncertainty -hold [expr {$::hold_uncertainty + $register_hold_extra}] $flops
        set_clock_uncertainty -hold [expr {$::hold_uncertainty + $sram_hold_extra}] $macros
        puts [format "ECO: hold %.1f ps harder at %d register clock pins, %.1f ps at %d SRAM clock pins" \
            $register_hold_extra [llength $flops] $sram_hold_extra [llength $macros]]
    } else {
        unset_clock_uncertainty -hold $flops
        unset_clock_uncertainty -hold $macros
    }
}



# Nothing left to mend: the routed database goes through with the swaps alone
set setup_slack [sta::worst_slack_cmd max]
harden_hold 1
set hold_slack [sta::worst_slack_cmd min]
harden_hold 0
# A resized branch buffer has another footprint, so it is placed and routed
# again below even where nothing else is left to mend.
if {!$resized_branches && $setup_slack >= 1e-12 * $eco_setup_margin && $hold_slack >= 1e-12 * $eco_hold_margin} {
    puts [format "ECO: nothing to route, setup WNS %.1f ps, hold WNS %.1f ps" [expr {1e12 * $setup_slack}] [expr {1e12 * $hold_slack}]]
    if {$swapped} {
        save_stage 8_eco
        file copy -force [stage_path 7_recover_drc rpt] [stage_path 8_eco_drc rpt]
        file mtime [stage_path 8_eco_drc rpt] [clock seconds]
        report_stage_timing 8_eco
        exit
    }
    # Copies get the time of now, or make would take them for stale
    foreach {from to} [list [stage_path 7_recover odb] [stage_path 8_eco odb] [stage_path 7_recover def] [stage_path 8_eco def] \
        [stage_path 7_recover_drc rpt] [stage_path 8_eco_drc rpt]] {
        file copy -force $from $to
        file mtime $to [clock seconds]
    }
    exit
}

# Repair between an incremental global route and a new detailed route
remove_fillers
global_route -start_incremental
# Hold repair only on the ends under the margin, and only up to it. Padding
# every end to the margin added some 1,900 hold cells beyond it.
if {$setup_slack < 1e-12 * $eco_setup_margin} { repair_timing -setup -setup_margin $eco_setup_margin }
harden_hold 1
if {[sta::worst_slack_cmd min] < 1e-12 * $eco_hold_margin} {
    repair_hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
}
# Uncertainty and port delays as the constraints give them
harden_hold 0
detailed_placement
global_route -end_incremental -congestion_report_file [stage_path 8_eco_congestion rpt]
detailed_route_rounds 8_eco 3

filler_placement $filler_masters
global_connect
check_placement -verbose

# The database is written before the extraction, which drops the router's
# patches from it
save_stage 8_eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_path 8_eco_after spef]
read_stage_spef 8_eco_after
report_stage_timing 8_eco
