# Layout constraints: functional clocks with scan_en left free, so the
# repair also sees the shift paths and pads their hold.
source constraints/clocks_func.sdc

array set budget {brick 284 desc 320 proj 461 apb 5000 scan 0.5 reset 0}
source constraints/ports.sdc
source constraints/derates.sdc
source constraints/exceptions.sdc

# scan_en is held by case analysis in the functional mode and switches at
# the shift clock, so its paths get the shift budget here, not the core
# period. Hold stays checked.
set_max_delay 5000 -from [get_ports scan_en]
