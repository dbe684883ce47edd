# Placement stages for groundsel: global, scan stitch, detailed

source flow/groundsel/setup.tcl

switch $::env(STAGE) {
    global {
        load_stage 2_floorplan
        set placement_density 0.62
        # The netlist stays as synthesis wrote it until detailed placement,
        # whose repair buffers on better wire estimates
        global_placement -timing_driven -routability_driven -density $placement_density \
            -keep_resize_below_overflow 0
        save_stage 3_place_global
    }
    stitch {
        load_stage 3_place_global
        source flow/groundsel/scan.tcl
        stitch_scan_chains
        save_stage 4_scan
    }
    detail {
        load_stage 4_scan
        estimate_parasitics -placement
        buffer_ports -inputs -outputs
        # Every port keeps a buffer of its own (sign-off's electrical check).
        # Setup repair removed the presetn input buffer in run f2 and left
        # the port on a synchronizer's pin, so the nets between the ports
        # and their buffers are held from here to the end. Clock ports have
        # no port buffer and stay free for the tree.
        set held 0
        foreach term [[ord::get_db_block] getBTerms] {
            set net [$term getNet]
            if {$net eq "NULL"} continue
            set pins [$net getITerms]
            if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
                $net setDoNotTouch 1
                incr held
            }
        }
        puts "Port nets held between port and buffer: $held"
        repair_design
        repair_timing -setup
        detailed_placement
        improve_placement
        check_placement -verbose
        save_stage 5_place
    }
}
