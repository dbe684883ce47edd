# Procedures shared by the stages of every block

# Stage databases
proc stage_path {name suffix} {
    return "$::env(BUILD_DIR)/$name.$suffix"
}

proc load_stage {name} {
    read_db [stage_path $name odb]
    read_sdc $::env(FLOW_SDC)
    source $::platform_dir/setRC.tcl
}

# The router's own database for the next stage, DEF for OpenROAD and sign-off
proc save_stage {name} {
    write_db [stage_path $name odb]
    write_def [stage_path $name def]
}

# Timing on a stage's extracted parasitics (flow/lib/extract.tcl), at every
# loaded corner
proc read_stage_spef {name} {
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] [stage_path $name spef]
    }
}

# Macros by master, then by an instance name pattern; the result is sorted
# by the first number in the name.
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [$inst getName]
        if {![regexp $pattern $name]} continue
        regexp {\d+} $name index
        if {![info exists index]} { set index 0 }
        lappend found [list $index $inst]
        unset index
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Database units from microns
proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instance area in square microns, by master
proc master_area {master} {
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
}

proc placement_blockage {llx lly urx ury {soft 0}} {
    set block [ord::get_db_block]
    set blockage [odb::dbBlockage_create $block [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]]
    if {$soft} { $blockage setSoft }
    return $blockage
}

# Worst and total slack of each loaded corner, printed and kept beside the
# stage's database
proc report_stage_timing {name} {
    set lines {}
    foreach scene [sta::scenes] {
        set figures {}
        foreach {check min_max} {setup max hold min} {
            lappend figures [format "%s WNS %.1f ps TNS %.1f ps" $check \
                [expr {1e12 * [sta::worst_slack_scene $scene $min_max]}] \
                [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $min_max]}]]
        }
        lappend lines [format "%s %s: %s" $name [$scene name] [join $figures ", "]]
    }
    set channel [open [stage_path ${name}_timing rpt] w]
    foreach line $lines {
        puts $line
        puts $channel "== $line"
    }
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > [stage_path ${name}_paths rpt]
    report_checks -path_delay min -group_path_count 3 -digits 1 >> [stage_path ${name}_paths rpt]
    close $channel
}

# Detailed route, called again while violations remain: a later call often
# clears the few that an incremental route leaves. Returns the count left.
proc detailed_route_rounds {name rounds} {
    set report [stage_path ${name}_drc rpt]
    for {set round 1} {$round <= $rounds} {incr round} {
        detailed_route -output_drc $report -verbose 1
        set channel [open $report]
        set violations [regexp -all {violation type:} [read $channel]]
        close $channel
        puts "Detailed route, round $round: $violations violations"
        if {$violations == 0} break
    }
    return $violations
}

# Hold repair and the clock tree go through procedures that the tool's hook
# file may replace (LAYOUT_HOOKS). OpenROAD alone pads every end to the
# margin and leaves the skew to the tree builder.
proc hold_repair_under_margin {args} {
    repair_timing -hold {*}$args
}

proc clock_tree_with_skew_bound {skew_bound args} {
    clock_tree_synthesis {*}$args
}

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
