Run k0: release 1.3 at 666 ps
=============================

k0 is release 1.3's RTL and flow (commit 2ad1a18) with one change, the core period in the
constraints set to 666 ps, built from synthesis to the Vt stage with ``make vt NUM_THREADS=8``.
The classes below come from ``make path-classes`` on the spare stage's database with a global route
made in the same session, that is at global route before the route stage's repair. The same report on
c1's extracted layout (release 1.3, read at 666 ps with its sign-off SPEF at SS) is given beside it.

Setup at SS by class of path
----------------------------

============================ =============== ================ ===========================================
class                        k0, global      c1 at 666 ps,    ends failing in k0 and in c1 (under 30 ps)
                             route (ps)      extracted (ps)
============================ =============== ================ ===========================================
projection inputs            -48.7           -33.8            15 (47), 23 (47)
projection outputs           -15.7           -15.6            7 (34), 23 (35)
brick inputs                 +25.9           +3.9             0 (2), 0 (4)
brick outputs                -15.6           +6.6             1 (14), 0 (16)
descriptor inputs            +5.9            +1.0             0 (8), 0 (9)
descriptor outputs           +35.6           +0.3             0 (0), 0 (1)
APB inputs and outputs       +4,335.5        +4,278.2         0
SRAM inputs                  +57.9           -1.4             0 (0), 1 (8)
SRAM outputs                 above 60        above 60         0
clock-gate enables           +2.0 (u_ctrl)   -3.9 (u_buffer)  0 (1), 2 (11)
lanes (u_proj)               -34.6           -19.8            345 (734), 230 (721)
brick buffer (u_buffer)      -37.9           -12.9            66 (390), 69 (475)
blur (u_blur)                -26.1           -17.5            170 (304), 145 (314)
control and brick I/O        +18.9           +10.0            0 (12), 0 (11)
============================ =============== ================ ===========================================

The twenty worst paths of k0 at global route, from ``make path-classes`` (cells are the data path's,
with the launch flop; wire is the time spent on nets)::

    worst 1: -48.7 ps port in proj 2 cells 58.4 ps, wire 9.8 ps proj_out_ready -> u_blur.u_queue.u_head_gate.u_icg/ENA
    worst 2: -37.9 ps reg to reg u_buffer 17 cells 530.1 ps, wire 15.4 ps u_buffer.u_arbiter.w2_fields_n[130]/QN -> u_buffer.u_scatter.h_sum[190]/D
    worst 3: -34.6 ps reg to reg u_proj 19 cells 494.9 ps, wire 9.0 ps u_proj.g_lane[1].u_lane.corner_sample[12]/QN -> u_proj.g_lane[1].u_lane.scaled[18]/D
    worst 4: -34.3 ps reg to reg u_buffer 9 cells 535.3 ps, wire 13.3 ps u_buffer.u_gather.g_entry_stage[2].g_plain.bank_q[24]/QN -> u_buffer.u_gather.window[96]/D
    worst 5: -34.3 ps port in proj 3 cells 44.8 ps, wire 4.3 ps proj_in_valid -> u_blur.u_input.u_correction_gate.u_icg/ENA
    worst 6: -34.1 ps reg to reg u_proj 18 cells 530.9 ps, wire 8.0 ps u_proj.g_lane[2].u_lane.along_u[3]/QN -> u_proj.g_lane[2].u_lane.corner_rest[2][18]/D
    worst 7: -33.7 ps reg to reg u_proj 16 cells 531.4 ps, wire 8.2 ps u_proj.g_lane[2].u_lane.along_u[3]/QN -> u_proj.g_lane[2].u_lane.corner_rest[2][26]/D
    worst 8: -32.6 ps reg to reg u_proj 16 cells 500.2 ps, wire 8.6 ps u_proj.g_lane[1].u_lane.corner_sample[12]/QN -> u_proj.g_lane[1].u_lane.scaled[14]/D
    worst 9: -32.3 ps reg to reg u_proj 18 cells 529.7 ps, wire 8.3 ps u_proj.g_lane[2].u_lane.along_u[3]/QN -> u_proj.g_lane[2].u_lane.corner_rest[2][24]/D
    worst 10: -30.7 ps reg to reg u_proj 16 cells 533.9 ps, wire 7.6 ps u_proj.g_lane[2].u_lane.along_u[3]/QN -> u_proj.g_lane[2].u_lane.corner_rest[2][10]/D
    worst 11: -30.4 ps reg to reg u_buffer 17 cells 525.7 ps, wire 15.5 ps u_buffer.u_arbiter.w2_fields_n[130]/QN -> u_buffer.u_scatter.h_sum[191]/D
    worst 12: -30.3 ps reg to reg u_proj 23 cells 532.8 ps, wire 7.5 ps u_proj.g_lane[2].u_lane.along_u[10]/QN -> u_proj.g_lane[2].u_lane.corner_rest[0][21]/D
    worst 13: -30.1 ps port in proj 6 cells 129.8 ps, wire 9.5 ps proj_out_ready -> u_blur.u_queue.transpose_valid/D
    worst 14: -29.4 ps reg to reg u_buffer 15 cells 523.0 ps, wire 15.1 ps u_buffer.u_arbiter.w2_fields_n[130]/QN -> u_buffer.u_scatter.h_sum[185]/D
    worst 15: -29.0 ps reg to reg u_proj 22 cells 531.1 ps, wire 7.5 ps u_proj.g_lane[2].u_lane.along_u[10]/QN -> u_proj.g_lane[2].u_lane.corner_rest[0][17]/D
    worst 16: -28.9 ps reg to reg u_proj 16 cells 527.2 ps, wire 7.0 ps u_proj.g_lane[2].u_lane.along_u[3]/QN -> u_proj.g_lane[2].u_lane.corner_rest[2][4]/D
    worst 17: -28.7 ps reg to reg u_proj 19 cells 495.8 ps, wire 9.0 ps u_proj.g_lane[1].u_lane.corner_sample[12]/QN -> u_proj.g_lane[1].u_lane.scaled[19]/D
    worst 18: -28.2 ps reg to reg u_proj 18 cells 525.1 ps, wire 8.6 ps u_proj.g_lane[2].u_lane.along_u[3]/QN -> u_proj.g_lane[2].u_lane.corner_rest[2][31]/D
    worst 19: -27.8 ps reg to reg u_proj 16 cells 524.2 ps, wire 8.0 ps u_proj.g_lane[2].u_lane.along_u[3]/QN -> u_proj.g_lane[2].u_lane.corner_rest[2][14]/D
    worst 20: -27.5 ps reg to reg u_proj 22 cells 528.7 ps, wire 8.6 ps u_proj.g_lane[2].u_lane.along_u[10]/QN -> u_proj.g_lane[2].u_lane.corner_rest[0][15]/D

After the route stage's repair only three ends fail, all at the projection port (-44.1 ps at the head
gate, -29.1 ps at the correction gate, -14.5 ps at ``transpose_valid``). The flow's figures by stage:

==================================== ============== ============== =============
stage                                setup SS (ps)  hold SS (ps)   hold FF (ps)
==================================== ============== ============== =============
placement (ideal clocks)             -4.5           -              -
clock tree                           -38.8          +9.8           +3.0
global route, before repair          -45.5          -8.8           -10.6
global route, after repair           -44.1          +6.3           +3.3
recovery, extracted                  -30.1          +3.3           -1.2
ECO and Vt stages, extracted         -19.5          +3.9           +4.2
==================================== ============== ============== =============

The last figure's failing ends are the head gate (-19.5 ps) and the correction gate (-11.1 ps).

Clock tree, hold cells and Vt
-----------------------------

On k0's global route, 14,579 register clock pins of clk have a mean arrival of 319.3 ps at SS
(min 241.9, max 354.7; 1st to 99th percentile 307.9 to 335.9 ps). From the clk port to a register
there are 7 cells for 10 registers, 8 for 2,443, 9 for 9,904 and 10 for 2,222, clock gates counted. c1's extracted
layout gives a mean of 314.0 ps, 1st to 99th percentile 306.0 to 325.5 ps, and depths of 8 cells (6,718 registers)
and 9 cells (7,854).

In release 1.3 the queue head's gate is clocked at 257 ps and its flops at 318 ps, and the queue's
``forward_valid`` and read pointer at 329 ps against a mean of 314 ps (c1, extracted). The blur's
window registers arrive at 307.6 ps on average and the products at 310.1 ps, both gates on one leaf.

Hold cells on paths within 30 ps of setup at 666 ps: 40 of k0's 1,381 at global route, 57 of c1's
1,507 on its extracted layout. SLVT is 38.77% of k0's cells at global route and 27.00% after the Vt
stage (c1: 28.58%).

What this decided
-----------------

The projection port's two inputs set the limit, both through clock-gate enables, and its outputs
through the core reset's mask on ``proj_out_valid``. Paths between registers are repaired by the
route stage at 666 ps. The plan's section 1.5 GHz speed grade takes these up. Not run in k0: routing
checks beyond the router's own count, and sign-off.
