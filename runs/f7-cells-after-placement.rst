Run f7: the cells added after placement
=======================================

Placement of the f5 layout ended at 92,331 cells (macros counted, fill and taps not), and its final
netlist had 110,726, so 22,334 cells came in the clock tree, repair, hold and ECO stages while 3,939
left. ``make census`` (``scripts/cell_census.py``) sorts every cell of the final DEF that the placed
DEF does not hold by the flow step that named it, and each hold buffer by the endpoint at the end of
its buffer chain. Run p4's 93,449 cells belong to an earlier placement, and the census compares the
placed and final DEFs of one flow run.

Cause
-----

The census of the f5 layout (commit d1462d4) put 13,857 of the added cells in hold buffers, and two
classes of them came from the flow, not from the design.

Scan shift paths took 5,626. Chains were stitched by location after global placement, before any tree
existed, so neighbouring flops of a chain sat on different leaves and often behind different clock
gates (the projection queue has one gate an entry). A shift path has only the flop's clock to output,
so 20 to 30 ps of skew and the derated clock paths below the branch point used all of its hold margin.

SRAM inputs took 2,732, with up to six buffers in series at one pin. The fakeram views ask for 50 ps of
hold at every input and corner, and the tree put every SRAM clock pin at the registers' mean arrival.
Before repair, 16 of the 19 macros missed hold by 2 to 38 ps at FF.

Fix
---

- After the tree, each chain is put in a new order in which the flops of one leaf net follow each
  other, with the same members and the same first and last flop (2d93349). Only the changes from leaf
  to leaf still need hold buffers.
- Each SRAM that misses hold before repair gets a BUFx12f beside its clock pin, fed from the ungated
  tree net that gives the missing hold at FF without spending more than its input setup slack less
  25 ps at SS (2d93349). The derivation is in the plan, section SRAM clock arrival. 16 macros moved,
  20.9 to 62.5 ps earlier at SS on the built tree. The kernel store stays, since its setup slack of
  57 ps allows no useful advance.
- The ECO stage swaps a clock gate that ends a failing setup path to its SLVT twin, and pads hold only
  where hold fails (6cdc6d5). In this layout one gate was swapped: ``proj_out_ready`` into the blur
  queue's head gate missed by 0.5 ps after routing, and repair may not size clock gates. Before, the
  ECO's hold repair with a margin had added 385 buffers to a design whose hold already passed.

Census, before and after
------------------------

=================================== ============ ============ ====================================
class                               f5 (d1462d4) f7 (857858c) needed by
=================================== ============ ============ ====================================
clock tree                          1,628        1,599        15,010 clock pins
SRAM clock buffers                  -            16           the SRAM arrival above
hold: SRAM address, data, enables   2,732        405          the kernel store and the leftovers
hold: scan shift (SI)               5,626        1,346        about 1,840 leaf changes, 16 chains
hold: register D pins               2,732        2,970        skew between gated branches
hold: combinational loads           1,999        1,006        the same, buffers ahead of a fanout
hold: port registers                768          774          minimum input delay 0 at the mean
hold: output ports                  -            2            minimum output delay 0
setup and slew repair               6,849        6,017        709 ps at SS
added after placement               22,334       14,135
removed after placement             3,939        3,773        restructured and rebuffered logic
final cells (macros counted)        110,726      102,693
=================================== ============ ============ ====================================

Hold buffers at SRAM inputs, by the number in series at a pin (1,470 connected inputs):

========== ====== ======
in series  f5     f7
========== ====== ======
0          518    1,136
1          108    278
2          245    49
3          432    2
4 to 6     167    5
========== ====== ======

The classes left are needed by the design and its constraints. Register-to-register hold buffers
(3,976 with those ahead of a fanout) sit on short paths between registers behind different clock
gates, such as the queue entries and the blur's window and product registers, whose branches differ
by up to 42 ps, with 5% derates below the branch point, against the specification's 8 ps hold
uncertainty and the 5 ps margin that repair keeps for extraction. The 774 at port registers follow
from the minimum input delay of 0 counted from the mean arrival, with registers up to 9 ps later than
the mean. Setup repair (6,017 added, 3,773 removed) is what 709 ps at SS costs on this RTL, and the
clock tree is 1,599 buffers for 15,010 sinks.

Sign-off, before and after
--------------------------

Run f7 is ``signoff run signoff/groundsel.toml --record`` on the layout of 857858c:
``SIGNOFF PASS groundsel: 29 passed``, both modes at SS, TT and FF, nothing pending. Its figures are
in ``signoff.csv``.

=============================== ================= =================
figure                          f5 (d1462d4)      f7 (857858c)
=============================== ================= =================
placed cells (no fill or taps)  110,707           102,674
cell area                       15,650 um2        15,001 um2
utilization of the core         61.2%             59.9%
power at TT, workload           128.3 mW          127.9 mW
of it outside the macros        23.9 mW           23.4 mW
leakage                         2.85 mW           2.83 mW
setup at SS                     +7.8 ps           +5.1 ps
hold at FF                      +4.9 ps           +4.0 ps
SLVT share (own script)         27.00%            27.00%
clock latency at SS (mean)      274.3 ps          275.8 ps
clock skew                      21.8 ps           22.5 ps
port-register skew              10.8 ps           8.8 ps
clock-pin slew at TT            23.7 ps           23.4 ps
static IR drop, VDD (estimate)  2.57%             2.39% (16.8 mV)
wire length                     917,764 um        913,334 um
=============================== ================= =================

The worst setup paths at SS in f7, from the sign-off's timing report::

    proj_out_ready (input port clocked by clk)
      -> u_blur.u_queue.read_lap$_SDFFE_PP0P_/D                                   +5.1 ps
    u_blur.u_mac.window[0][4]$_SDFF_PP0_
      -> u_blur.u_mac.product[0][38]$_DFF_P_/D   24 cells, two FAx1 among them   +7.6 ps

The port path sets the block's WNS: the budget leaves 227 ps inside for the projection port, and the
path runs from the input buffer through four gates into the blur queue. The internal path is the
blur's multiply, whose capture register is clocked 42 ps ahead of the launch register because the two
sit behind different clock gates. The worst hold path at FF is ``scan_in[5]`` into the SI pin of a
projection queue flop (+4.0 ps), a port path with the minimum input delay of 0.

Not covered
-----------

The census names each hold buffer by the class that most of its endpoints belong to, and it cannot
tell how many register-to-register buffers the 5 ps repair margin alone added. The SRAM arrival was
chosen from placement parasitics on the first tree and checked only by the sign-off of the routed
layout. Power and IR drop rest on the macros' assumed figures and are estimates. The scan shift
simulation ran on the final netlist (16 chains, 1,994 shifts); no capture or test pattern was run.
