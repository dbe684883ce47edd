include = "signoff/groundsel.limits.toml"
name = "groundsel-rev2"
# Revision 2 (STATUS.SATURATED, ID 0x4753_0002): the patched copy of the
# sources (make rev2-src) and the metal-only ECO on the base (make rev2)
design = "build/rev2/design.json"

[files]
synth = "build/rev2/1_synth.v"
def = "build/rev2/9_final.def"
gds = "build/rev2/9_final.gds"

# Committed revision 2 hand-off views equal the rebuilt ones (make rev2-views)
[[rebuilt]]
committed = "views/rev2/*.lib"
built = "build/rev2/views/*.lib"

[[rebuilt]]
committed = "views/rev2/*.lef"
built = "build/rev2/views/*.lef"

[[rebuilt]]
committed = "views/rev2/*.sdc"
built = "build/rev2/views/*.sdc"

[[mode]]
name = "func"
sdc = ["constraints/groundsel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/groundsel_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_cdc.dst_ack", "u_cmd_cdc.src_req", "u_status_cdc.dst_ack", "u_status_cdc.src_req"]
reason = "request and acknowledge levels of the four-phase command and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rst_apb.u_stage2", "u_rst_apb_c.u_stage2", "u_rst_core.u_stage2", "u_rst_core_p.u_stage2"]
modes = ["func"]
reason = "synchronized resets; each domain's reset also clears the other domain's end of the handshakes, asserting at once and releasing through that domain's own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_cdc.src_word", "u_status_cdc.src_word", "spare_043_flop_0"]
reason = "handshake data, held in the source register from before req rises until ack is seen, and taken only while the synchronized req is high; spare_043_flop_0 is bit 71 of the status word in the ECO (flow/groundsel/rev2_eco.tcl)"

[[allow]]
what = "constant_output"
names = ["apb_pready", "proj_out_data[33]", "proj_out_data[34]", "proj_out_data[35]", "proj_out_data[36]", "proj_out_data[37]", "proj_out_data[38]", "proj_out_data[39]", "proj_out_data[40]", "proj_out_data[41]", "proj_out_data[42]", "proj_out_data[43]", "proj_out_data[44]", "proj_out_data[45]", "proj_out_data[46]", "proj_out_data[47]", "proj_out_data[48]", "proj_out_data[49]", "proj_out_data[50]", "proj_out_data[51]", "proj_out_data[52]", "proj_out_data[53]", "proj_out_data[54]", "proj_out_data[55]", "proj_out_data[56]", "proj_out_data[57]", "proj_out_data[58]", "proj_out_data[59]", "proj_out_data[60]", "proj_out_data[61]", "proj_out_data[62]", "proj_out_data[63]"]
reason = "the interface document fixes pready high (no wait states) and the unused bits of a projection sample at 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]", "proj_in_data[33]", "proj_in_data[34]", "proj_in_data[35]", "proj_in_data[36]", "proj_in_data[37]", "proj_in_data[38]", "proj_in_data[39]", "proj_in_data[40]", "proj_in_data[41]", "proj_in_data[42]", "proj_in_data[43]", "proj_in_data[44]", "proj_in_data[45]", "proj_in_data[46]", "proj_in_data[47]", "proj_in_data[48]", "proj_in_data[49]", "proj_in_data[50]", "proj_in_data[51]", "proj_in_data[52]", "proj_in_data[53]", "proj_in_data[54]", "proj_in_data[55]", "proj_in_data[56]", "proj_in_data[57]", "proj_in_data[58]", "proj_in_data[59]", "proj_in_data[60]", "proj_in_data[61]", "proj_in_data[62]", "proj_in_data[63]"]
reason = "byte-address bits, reserved descriptor bits and unused correction bits that the interface document says are ignored"

# The ECO against the base's final layout: no cell added, removed, moved or
# resized, fill included, the ports, pins and outline as they were, and M8,
# M9 and the vias between M7 and M9 unchanged. The fix reroutes its own nets
# on M2 to M7 and V1 to V6, because some of the base nets that it taps had
# wires on M6 and M7 (make rev2-gds-diff). M1 keeps its wires, but the new
# V1 vias onto the cells' M1 pins count as M1 changes (run e1, first attempt).
[frozen]
start = "build/groundsel/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]
reason = "revision 2 is a metal-only change on the release 1.2 base"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 46 nets touched by the fix (20 new, 26 of the base, tie nets included),
# and 4 more for a neighbour that the router may move
[[goal]]
figure = "nets_rerouted"
max = 50

# Faults in the new logic of the copy, each of which the copy's bench must catch
[[fault]]
patch = "eco/faults/sticky_never_set.patch"
build = "make rev2-src"
fails = "bench"

[[fault]]
patch = "eco/faults/clear_ignored.patch"
build = "make rev2-src"
fails = "bench"

[[fault]]
patch = "eco/faults/clear_wins.patch"
build = "make rev2-src"
fails = "bench"

[[fault]]
patch = "eco/faults/negative_missed.patch"
build = "make rev2-src"
fails = "bench"

[[fault]]
patch = "eco/faults/positive_missed.patch"
build = "make rev2-src"
fails = "bench"

[[fault]]
patch = "eco/faults/id_bit_wrong.patch"
build = "make rev2-src"
fails = "bench"
