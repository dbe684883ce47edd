# Synthesis of the block at the slow corner

set_thread_count $::env(NUM_THREADS)

# Libraries: LVT first for the units, SLVT where timing needs it, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Registers are swapped for scan flops in the layout, so only QN flops may
# be mapped: DFFHQx4 has only Q. The fractional drives (xp33, xp5, xp67)
# are allowed: most inverting gates exist only there, and without them the
# QN of a register seldom folds into its readers. They took 1,336 um2 off
# the estimate of the gated RTL, for 487 more cells.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFL* SDF* DHL* DLL* *x1p*_ASAP7*}

# Register names and polarity must match the RTL for equivalence and scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cell and macro sizes and the routing layers for the estimate of the
# layout. With them two netlists took 1,300 and 1,800 fewer cells after
# routing (run f9).
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeram_256x128} {
    read_lef $lef_dir/$lef.lef
}

read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
link_design $::env(DESIGN_TOP)

read_sdc -read_dir constraints -read_dir /opt/signoff $::env(SYNTH_SDC)

# The stages guide the equivalence check and leave the netlist as it is.
# At 666 ps synthesis finds the clock out of reach and builds for what it
# can reach, so the netlist moves with the seed by up to 1,800 cells; seed 1
# gave the fewest cells after layout (runs k13, k30).
set stages [file rootname $::env(SYNTH_NETLIST)]_stages
file delete -force $stages
synthesize -effort medium -seed 1 -stages $stages

report_design_area
report_cell_usage
report_checks -path_count 5
write_netlist -flat $::env(SYNTH_NETLIST)
