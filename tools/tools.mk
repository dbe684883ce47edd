# Tool commands for the flow. Synthesis runs gatesyn, layout runs laypnr.

SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -exit

# Procedures with the layout tool's own options, which the flow calls
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# Cells by unit, with every module kept
UNIT_CELLS_RUN = gatesyn tools/unit_cells.tcl

# Four-state simulation of a file list: $(1) files, $(2) top, $(3) seed, $(4) plusargs
FOUR_STATE_RUN = poppy sim -f $(1) --top $(2) --seed $(3) $(4)

# Two-state build of the testbench; takes Verilator's options
TWO_STATE_BUILD = poppy verilate
