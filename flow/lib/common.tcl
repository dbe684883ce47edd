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
