# Groundsel: what both speed grades' configurations share. The layout, its
# views, macros, crossings and the faults that hold the testbench are the same
# for the 1.41 GHz grade (signoff/groundsel.toml) and the 1.5 GHz grade
# (signoff/groundsel-1500.toml); only the limits, the design file's clock, the
# functional mode's core period and the goals differ.

[files]
synth = "build/groundsel/1_synth.v"
def = "build/groundsel/9_final.def"
gds = "build/groundsel/9_final.gds"

# Committed hand-off views equal the rebuilt ones (make views)
[[rebuilt]]
committed = "views/*.lib"
built = "build/groundsel/views/*.lib"

[[rebuilt]]
committed = "views/*.lef"
built = "build/groundsel/views/*.lef"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/groundsel/views/*.sdc"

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
scheme = "reset"
from = ["u_apb.core_reset_seen"]
modes = ["func"]
reason = "the APB side's registered copy of the core reset also gates the command request into the core end's two-flop synchronizer, so that the request cannot pulse while its flop clears; it asserts a pclk edge after the synchronized copy has already dropped the request, and releases a pclk edge after that copy, with the request flop cleared"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_cdc.src_word", "u_status_cdc.src_word"]
reason = "handshake data, held in the source register from before req rises until ack is seen, and taken only while the synchronized req is high"

[[allow]]
what = "constant_output"
names = ["proj_out_data[33]", "proj_out_data[34]", "proj_out_data[35]", "proj_out_data[36]", "proj_out_data[37]", "proj_out_data[38]", "proj_out_data[39]", "proj_out_data[40]", "proj_out_data[41]", "proj_out_data[42]", "proj_out_data[43]", "proj_out_data[44]", "proj_out_data[45]", "proj_out_data[46]", "proj_out_data[47]", "proj_out_data[48]", "proj_out_data[49]", "proj_out_data[50]", "proj_out_data[51]", "proj_out_data[52]", "proj_out_data[53]", "proj_out_data[54]", "proj_out_data[55]", "proj_out_data[56]", "proj_out_data[57]", "proj_out_data[58]", "proj_out_data[59]", "proj_out_data[60]", "proj_out_data[61]", "proj_out_data[62]", "proj_out_data[63]"]
reason = "Groundsel interface, section Ports, fixes the unused bits of a projection sample at 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]", "proj_in_data[33]", "proj_in_data[34]", "proj_in_data[35]", "proj_in_data[36]", "proj_in_data[37]", "proj_in_data[38]", "proj_in_data[39]", "proj_in_data[40]", "proj_in_data[41]", "proj_in_data[42]", "proj_in_data[43]", "proj_in_data[44]", "proj_in_data[45]", "proj_in_data[46]", "proj_in_data[47]", "proj_in_data[48]", "proj_in_data[49]", "proj_in_data[50]", "proj_in_data[51]", "proj_in_data[52]", "proj_in_data[53]", "proj_in_data[54]", "proj_in_data[55]", "proj_in_data[56]", "proj_in_data[57]", "proj_in_data[58]", "proj_in_data[59]", "proj_in_data[60]", "proj_in_data[61]", "proj_in_data[62]", "proj_in_data[63]"]
reason = "byte-address bits, reserved descriptor bits and unused correction bits that the interface document says are ignored"

# Faults that hold the testbench: revision 2's saturation faults, the port faults of the
# testbench's table of caught faults, and CORE_RESET a pclk cycle late. Each planted copy
# runs the testbench's twelve runs (make bench), of which one or more must fail, and the
# clean copy passes them all. These runs take seconds, where the sign-off bench check's
# own runs of the same testbench take about half an hour a copy.
[[fault]]
patch = "tests/faults/brick_in_ready_gap.patch"
command = "make bench"
says = "FAIL"

[[fault]]
patch = "tests/faults/clear_ignored.patch"
command = "make bench"
says = "FAIL"

[[fault]]
patch = "tests/faults/clear_wins.patch"
command = "make bench"
says = "FAIL"

[[fault]]
patch = "tests/faults/conflicts_one_higher.patch"
command = "make bench"
says = "FAIL"

[[fault]]
patch = "tests/faults/core_reset_late.patch"
command = "make bench"
says = "FAIL"

[[fault]]
patch = "tests/faults/desc_ready_in_reset.patch"
command = "make bench"
says = "FAIL"

[[fault]]
patch = "tests/faults/drain_beat_bit.patch"
command = "make bench"
says = "FAIL"

[[fault]]
patch = "tests/faults/dropped_never_set.patch"
command = "make bench"
says = "FAIL"

[[fault]]
patch = "tests/faults/id_bit_wrong.patch"
command = "make bench"
says = "FAIL"

[[fault]]
patch = "tests/faults/idle_stuck_high.patch"
command = "make bench"
says = "FAIL"

[[fault]]
patch = "tests/faults/negative_missed.patch"
command = "make bench"
says = "FAIL"

[[fault]]
patch = "tests/faults/positive_missed.patch"
command = "make bench"
says = "FAIL"

[[fault]]
patch = "tests/faults/proj_out_data_unheld.patch"
command = "make bench"
says = "FAIL"

[[fault]]
patch = "tests/faults/proj_out_word_bit.patch"
command = "make bench"
says = "FAIL"

[[fault]]
patch = "tests/faults/pslverr_never_raised.patch"
command = "make bench"
says = "FAIL"

[[fault]]
patch = "tests/faults/sticky_never_set.patch"
command = "make bench"
says = "FAIL"
