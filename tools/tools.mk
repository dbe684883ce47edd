# Tool commands for the flow. Synthesis runs gatesyn, layout runs laypnr.

SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -exit

# Cells by unit, with every module kept
UNIT_CELLS_RUN = gatesyn tools/unit_cells.tcl
