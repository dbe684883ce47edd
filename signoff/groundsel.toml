# Groundsel, 1.41 GHz grade: the core clock at 709 ps. The layout closes to
# this grade's period (FLOW_CONFIG in the Makefile), and this configuration
# judges it against the base grade's limits and release 1.3's goals.
include = ["signoff/groundsel.limits.toml", "signoff/common/groundsel.toml"]
design = "design.json"

# The functional mode's core period in ps: the one variable that sets a grade
# in the constraints (constraints/clocks_func.sdc)
[[mode]]
name = "func"
sdc = ["constraints/groundsel_func.sdc"]
vars = { CORE_PERIOD_PS = "709" }

[[mode]]
name = "shift"
sdc = ["constraints/groundsel_shift.sdc"]

# Release 1.1 recovery targets against release 1.0 (run r1): 5% less power
# outside the macros, 5% less cell area, 5% fewer placed cells, no more leakage.
# Since release 1.2 the base carries 80 spare groups (flow/groundsel/spares.tcl):
# their 1,200 cells and 130.6 um2 are added to the cell and area goals, and no
# other goal is eased.
[[goal]]
figure = "power_mw"
max = 126.7

[[goal]]
figure = "power_outside_macros_mw"
value = "power_mw - macro_power_mw"
max = 22.2

[[goal]]
figure = "cell_area_um2"
max = 14380.6

[[goal]]
figure = "placed_cells"
max = 98700

[[goal]]
figure = "leakage_power_mw"
max = 2.83

