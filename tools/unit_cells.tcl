# Cells by unit: the synthesis of tools/synth.tcl with every module kept, for the count
# against the plan's table. LANES may be given to count another lane count.

set_thread_count $::env(NUM_THREADS)

foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

set_dont_use {DFFHQx4_ASAP7_75t_* DFFL* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all

set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    set parameters [list -parameter LANES=$::env(LANES)]
}
read_rtl -top $::env(DESIGN_TOP) {*}$parameters {*}$::env(RTL_FILES)
link_design $::env(DESIGN_TOP)

read_sdc -read_dir constraints -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium

report_cell_usage
