# Groundsel, 1.5 GHz grade: the core clock at 666 ps, meant for the same
# layout as the 1.41 GHz grade (signoff/groundsel.toml). It is not signed off
# (signoff/pending). The outside delays are the base grade's in picoseconds,
# so the inside shares of the port budgets shrink.
include = ["signoff/groundsel-1500.limits.toml", "signoff/common/groundsel.toml"]
design = "design-1500.json"

# The functional mode's core period in ps (constraints/clocks_func.sdc)
[[mode]]
name = "func"
sdc = ["constraints/groundsel_func.sdc"]
vars = { CORE_PERIOD_PS = "666" }

[[mode]]
name = "shift"
sdc = ["constraints/groundsel_shift.sdc"]

# Release bars of the speed grade. Power: release 1.2's bars at the same
# energy per cycle, the leakage and the 29.5 mW of configured macro power
# not scaled: (126.7 - 2.83 - 29.5) x 709 / 666 + 2.83 + 29.5 = 132.8 mW,
# and outside the macros (22.2 - 2.83) x 709 / 666 + 2.83 = 23.45, held at
# 23.4 mW. Leakage,
# cell area and placed cells keep the base grade's bars, since both grades
# are one layout.
[[goal]]
figure = "power_mw"
max = 132.8

[[goal]]
figure = "power_outside_macros_mw"
value = "power_mw - macro_power_mw"
max = 23.4

[[goal]]
figure = "cell_area_um2"
max = 14380.6

[[goal]]
figure = "placed_cells"
max = 98700

[[goal]]
figure = "leakage_power_mw"
max = 2.83
