# Scan shift mode
source constraints/clocks_shift.sdc

# Scan shift enabled
set_case_analysis 1 [get_ports scan_en]

array set budget {brick 5000 desc 5000 proj 5000 apb 5000 scan 0.5 reset 5000}
source constraints/ports.sdc
source constraints/derates.sdc
source constraints/exceptions.sdc
