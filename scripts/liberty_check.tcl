# Worst slack of each port group at one corner, on the routed block or on its
# Liberty model in a wrapper (LIBERTY_SIDE layout or model)

set side $::env(LIBERTY_SIDE)
set corner $::env(LIBERTY_CORNER)
set result $::env(LIBERTY_RESULT)
set prefixes {brick desc proj apb scan}
set clock_ports {clk pclk}

# The reset ports' maximum-delay exceptions have -from and no -to, which a
# timing model cannot hold, so both sides leave these ports out.
set reset_ports {rst_n presetn}

set ideal_input_drivers 1
if {$side eq "layout"} {
    set ::clock_tree_built 1
    source flow/$::env(DESIGN_TOP)/setup.tcl
    read_db [stage_path 8_vt odb]
    read_spef $::env(LIBERTY_SPEF)
    read_sdc $::env(LIBERTY_SDC)
    set_propagated_clock [all_clocks]
} else {
    # The model first, since the first library sets the units (ps), then
    # the macros' views, which the derates name
    read_liberty $::env(LIBERTY_MODEL)
    foreach lib $::env(LIBERTY_MACROS) {
        read_liberty $lib
    }
    read_verilog $::env(LIBERTY_WRAPPER)
    link_design $::env(DESIGN_TOP)_wrapper
    read_sdc $::env(LIBERTY_SDC)
}

set channel [open $result w]
puts $channel "corner $corner"

# Port delays in the block count from the clock's arrival at a register pin
# near the tree's mean, late for -max inputs and early for -max outputs. The
# timer puts the model's clock pin at minus its clock tree path (early -min,
# late -max), so an ideal latency of that path less the block's arrival,
# early against late, moves the pin to where the block's reference puts it.
if {$side eq "layout"} {
    set written [file rootname $result].sdc
    write_sdc $written
    set text [read [set sdc [open $written]]]
    close $sdc
    foreach clock $clock_ports {
        set pattern [format {clock \[get_clocks \{%s\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
        set names [lsort -unique [lmap {line name} [regexp -all -inline $pattern $text] { set name }]]
        if {[llength $names] != 1} {
            error "the port delays of $clock have [llength $names] reference pins, not one"
        }
        set name [lindex $names 0]
        set pin [get_pins $name]
        puts $channel [format "reference %s %s early %.3f late %.3f" $clock $name \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
} else {
    foreach {file kind} [list $::env(LIBERTY_TREES) tree $::env(LIBERTY_REFERENCE) reference] {
        set facts [open $file]
        while {[gets $facts line] >= 0} {
            if {[lindex $line 0] ne $kind} continue
            set clock [lindex $line 1]
            set arrival($kind,$clock,early) [lindex $line end-2]
            set arrival($kind,$clock,late) [lindex $line end]
        }
        close $facts
    }
    foreach clock $clock_ports {
        if {![info exists arrival(tree,$clock,early)] || ![info exists arrival(reference,$clock,early)]} {
            error "no clock tree path or reference arrival for $clock"
        }
        set pin [get_pins u_block/$clock]
        set early [expr {$arrival(tree,$clock,early) - $arrival(reference,$clock,late)}]
        set late [expr {$arrival(tree,$clock,late) - $arrival(reference,$clock,early)}]
        set_clock_latency -min $early $pin
        set_clock_latency -max $late $pin
        puts $channel [format "latency %s early %.3f late %.3f" $clock $early $late]
    }
}

# Data ports by group
set inputs {}
set outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    regsub {\[.*} $name {} base
    if {$base in $clock_ports || $base in $reset_ports} continue
    set prefix [lindex [split $base _] 0]
    if {$prefix ni $prefixes} {
        error "port $name belongs to no group"
    }
    if {[get_property $port direction] eq "input"} {
        dict lappend inputs $prefix $port
    } else {
        dict lappend outputs $prefix $port
    }
}
puts $channel "ports inputs [llength [all_inputs]] outputs [llength [all_outputs]]"
puts $channel "left_out [join $reset_ports {, }] (maximum-delay exceptions that a model cannot hold)"

# Worst slack by kind, group and check, one line each. A path from an input
# ends at an output (in_out) or inside (in_reg); a path to an output from
# inside is reg_out.
proc keep_worst {key slack} {
    upvar worst worst
    if {$worst($key) eq "none" || $slack < $worst($key)} { set worst($key) $slack }
}

proc report_groups {label} {
    global inputs outputs prefixes channel
    foreach check {setup hold} delay {max min} {
        foreach prefix $prefixes {
            foreach kind {in_reg reg_out in_out} { set worst($kind,$prefix,$check) none }
            if {[dict exists $inputs $prefix]} {
                foreach end [find_timing_paths -from [dict get $inputs $prefix] -path_delay $delay \
                        -group_path_count 1000000 -endpoint_path_count 1] {
                    set kind [expr {[get_property [get_property $end endpoint] is_port] ? "in_out" : "in_reg"}]
                    keep_worst $kind,$prefix,$check [get_property $end slack]
                }
            }
            if {[dict exists $outputs $prefix]} {
                foreach end [find_timing_paths -to [dict get $outputs $prefix] -path_delay $delay \
                        -group_path_count 1000000 -endpoint_path_count 1] {
                    if {[get_property [get_property $end startpoint] is_port]} continue
                    keep_worst reg_out,$prefix,$check [get_property $end slack]
                }
            }
        }
        foreach kind {in_reg reg_out in_out} {
            set worst($kind,all,$check) none
            foreach prefix $prefixes {
                if {$worst($kind,$prefix,$check) ne "none"} { keep_worst $kind,all,$check $worst($kind,$prefix,$check) }
            }
            foreach prefix [linsert $prefixes 0 all] {
                set slack $worst($kind,$prefix,$check)
                if {$slack ne "none"} { set slack [format %.2f $slack] }
                puts $channel "$label $kind $prefix $check $slack"
            }
        }
    }
}

# The block's own timing credits its output paths with the clock tree that
# they share with the reference pin. A register outside shares none of it,
# and the model carries none, so the compared figures are taken without that
# credit; the ones with it are written beside them.
if {$side eq "layout"} {
    report_groups crpr_slack
    set sta_crpr_enabled 0
}
report_groups slack
close $channel
puts "Liberty check $side at $corner: written to $result"
