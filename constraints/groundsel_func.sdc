# Functional mode
source constraints/clocks_func.sdc

# Scan shift disabled
set_case_analysis 0 [get_ports scan_en]

array set budget {brick 284 desc 320 proj 461 apb 5000 scan 0.5 reset 0}
source constraints/ports.sdc
source constraints/derates.sdc
source constraints/exceptions.sdc
