# Block settings and technology for groundsel

source flow/lib/common.tcl

set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

# Technology, cells and macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_lef $platform_dir/lef/$macro.lef
}

# Slow corner, LVT and SLVT, macros last. Stages that repair hold set
# with_fast_corner and get the fast corner in the same session.
if {[info exists with_fast_corner] && $with_fast_corner} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
} elseif {[info exists ::env(VIEW_LIBS)]} {
    # One corner of the hand-off views
    foreach lib $::env(VIEW_LIBS) {
        read_liberty $lib
    }
} else {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

# Floorplan targets
set core_utilization 0.56
set core_aspect 1.5
# The outline that 56% gave at the RTL freeze (cells counted at their scan
# size), frozen with the RTL: core width and height in um
set frozen_core {180.576 270.81}
set core_margin 2.16
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# South strip for descriptor queue, APB registers and crossings
set south_strip_height 24.03
# Channel between the pin edges of a bank pair
set bank_channel 9.0
# Free strip at the east edge for the projection port registers
set east_strip_width 16.2
# Blur logic between the kernel store and the row buffers
set blur_channel 20.0
# Keep-out from rows around every macro
set macro_halo 1.0

# Routing. Signals start on M2: the router's M1 stubs on cell pins got
# min-area patches wider than the V0 below them (V0.M1.AUX.3, runs f1, f2).
set signal_layers M2-M7
set clock_layers M4-M7

# Setup margin of every repair (ps). Below 0 a repair stops there and gives
# no slack away. At 666 ps a margin of 8 ps bought no slack at the end, which
# the projection port sets (-1.4 ps against -1.3 ps here), and cost 2,200
# cells against the placed-cell bar (runs k7, k30 and a CI run of e9368c4).
set setup_margin -10

# Hold margin that the SRAM clock advance aims at (the plan, SRAM clock
# arrival). Hold repair keeps margins of its own: 0 ps at global route
# (route.tcl) and one for each class of end in the ECO stage (eco.tcl).
set hold_margin 3

# Row fill
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Cells the layout may not add. Repair may size the fractional drives that
# synthesis chose and the LVT scan flops: with them barred, each slow net
# of an xp33 gate or a register took a buffer tree instead (run f9).
set_dont_use {DFFHQx4_ASAP7_75t_* DFFL* SDFL* SDFH*_ASAP7_75t_SL ICG* DHL* DLL* *x1p*_ASAP7* HB*}

# Hold repair alone may use the LVT delay cells. One HB cell stands in for a
# chain of two to five BUFx2.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_hold {args} {
    unset_dont_use $::hold_cells
    hold_repair_under_margin {*}$args
    set_dont_use $::hold_cells
}
