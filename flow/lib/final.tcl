# Final DEF and netlist from the last routed database

source flow/$::env(DESIGN_TOP)/setup.tcl
read_db [stage_path 8_vt odb]
write_def [stage_path 9_final def]
write_verilog -remove_cells [concat $filler_masters [list $tap_master]] [stage_path 9_final v]
