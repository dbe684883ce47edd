# Tool commands for the flow. Synthesis runs gatesyn, layout runs laypnr.

SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -exit
