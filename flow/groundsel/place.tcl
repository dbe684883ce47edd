# Placement stages for groundsel: global, scan stitch, detailed

source flow/groundsel/setup.tcl

switch $::env(STAGE) {
    global {
        load_stage 2_floorplan
        set placement_density 0.62
        global_placement -timing_driven -routability_driven -density $placement_density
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
        repair_design
        repair_timing -setup
        detailed_placement
        improve_placement
        check_placement -verbose
        save_stage 5_place
    }
}
