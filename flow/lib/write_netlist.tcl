# Verilog netlist of a stage's database. With NETLIST_SUPPLIES set to 1 it
# also holds the supply pins and their connections.

read_db $::env(NETLIST_DB)
if {[info exists ::env(NETLIST_SUPPLIES)] && $::env(NETLIST_SUPPLIES)} {
    write_verilog -include_pwr_gnd $::env(NETLIST_FILE)
} else {
    write_verilog $::env(NETLIST_FILE)
}
