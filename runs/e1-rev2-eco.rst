e1: revision 2 as a metal-only ECO
==================================

Run e1 is ``signoff run signoff/groundsel-rev2.toml --record`` on commit 6bd3738. Its layout is
``make rev2``: the base's final database (run b1) with ``flow/groundsel/rev2_eco.tcl`` applied, and
its references are the copy of the sources that ``eco/rev2.patch`` and ``eco/rev2_tb.patch`` change
(``make rev2-src``) and that copy's synthesis.

The change and its cones
------------------------

Synthesis of the patched copy shows three new registers and four changed cones: the pending event
(``u_ctrl.saturation_pending``), bit 71 of the status held word, ``u_apb.saturated``, and the next
state of ``read_data`` bits 0, 1 and 6. The ECO builds each from spares found by query, the nearest
unused one of its kind to the drivers of its inputs, and taps base nets that it finds from registers,
clock gates and ports. It checks each tapped net's driver, and it evaluates the STATUS and ID decodes
at all 1,024 word addresses from the cells' Liberty functions.

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 12 30

   * - function
     - kind
     - spare
     - place (um)
     - inputs
   * - pending event
     - flop, clk
     - spare_045_flop_0
     - (142.6, 127.3)
     - ``pending_next``
   * - held bit 71
     - flop, clk
     - spare_043_flop_0
     - (138.5, 132.4)
     - ``word_next``
   * - SATURATED
     - flop, pclk
     - spare_026_flop_0
     - (122.7, 102.2)
     - ``saturated_next``
   * - event or pending
     - OAI21
     - spare_031_oai_0
     - (140.9, 118.7)
     - sample_valid QN, no-overflow select, pending QN
   * - kept
     - NAND2
     - spare_031_nand_1
     - (140.3, 118.9)
     - core reset (tree leaf), the above
   * - pending_next
     - NOR2
     - spare_028_nor_0
     - (132.8, 111.6)
     - kept, the held word's load enable
   * - load enable, not
     - INV
     - spare_023_inv_0
     - (110.2, 96.3)
     - the load enable
   * - held bit
     - INV
     - spare_043_inv_0
     - (134.4, 132.4)
     - held bit QN
   * - word_next
     - AO22
     - spare_028_mux_0
     - (136.0, 111.6)
     - load, event, load not, held bit
   * - reported
     - NOR2
     - spare_027_nor_1
     - (128.0, 92.5)
     - core in reset, held bit QN
   * - set, not
     - NAND2
     - spare_025_nand_1
     - (120.7, 91.1)
     - reported, snapshot clock enable
   * - STATUS write
     - NOR2
     - spare_025_nor_1
     - (121.6, 91.1)
     - STATUS decode (not), write (not)
   * - clear, not
     - NAND2
     - spare_025_nand_0
     - (120.4, 91.1)
     - STATUS write, ``apb_pwdata[6]``
   * - SATURATED
     - INV
     - spare_026_inv_0
     - (120.1, 101.9)
     - SATURATED QN
   * - hold, not
     - NAND2
     - spare_026_nand_0
     - (120.3, 101.9)
     - SATURATED, clear (not)
   * - saturated_next
     - AOI21
     - spare_025_aoi_0
     - (121.4, 91.7)
     - set (not), hold (not), APB reset
   * - read bit 6
     - OAI21
     - spare_026_oai_0
     - (121.8, 102.2)
     - STATUS decode (not), SATURATED QN, the old bit 6 value (not)
   * - read bit 6
     - INV
     - spare_026_inv_1
     - (119.9, 101.9)
     - the above, into the NOR2 of read_data[6]
   * - read bit 0
     - INV
     - spare_027_inv_0
     - (125.7, 91.9)
     - old read_data[0] D
   * - read bit 0
     - NOR2
     - spare_027_nor_0
     - (129.4, 91.9)
     - the above, ID decode
   * - read bit 1
     - INV
     - spare_025_inv_0
     - (119.9, 91.7)
     - old read_data[1] D
   * - ID decode, not
     - INV
     - spare_027_inv_1
     - (126.2, 91.9)
     - ID decode
   * - read bit 1
     - OAI21
     - spare_025_oai_0
     - (122.3, 90.6)
     - ID (not), read gate, old D (not)

Three flops and 20 gates (7 INV, 4 NAND2, 4 NOR2, 3 OAI21, an AOI21 and an AO22) from 8 of the 80
groups. ``make census`` on the revision 2 layout counts 23 spares used and 1,177 left. No cell was
placed, moved, resized or removed, and fill stayed.

A first ECO tapped the core reset at the root of its tree, on the reset synchronizer's own output: the
added wire cost the path to ``proj_out_valid`` 7.4 ps at SS (flow WNS -7.2 ps). The script now takes a
net of the same polarity at least two stages down the tree, and the flow's timing after the ECO equals
the base's: setup +0.2 ps at SS, hold +5.0 ps at FF.

Nets and layers
---------------

The ECO touches 46 nets: 20 new, 15 of the base that gain or lose a pin, the 8 tie nets of the groups
it used and the 3 scan nets on the used flops' QN. Their old wires are destroyed and they are routed
anew (incremental global route, then detailed route: 0 violations in one round). The router moved one
more net, ``_021941_`` (a kernel register's fan-out in the blur), so 47 nets differ; the
configuration allows 50 (46 and 4 for a neighbour). On the 40 endpoints behind ``_021941_``, setup at
SS moved by 0.1 ps and hold at FF by 0.1 ps (``make rev2-paths-here ECO_NETS=_021941_`` on both
layouts). ``make rev2-gds-diff`` compares the two GDS files:

==================== ===================================================================
layers               difference
==================== ===================================================================
cells                no placement differs (cells, macros, taps and fill)
M1                   none in wire; new V1 vias land on the cells' M1 pins
M2 to M7             1.59, 2.91, 3.52, 13.36, 5.77 and 2.18 um2 of wire on one side only
V1 to V6             179, 323, 143, 79, 72 and 20 via placements on one side only
M8, M9, V7, V8, pins none
==================== ===================================================================

The fix reaches M7 because some base nets that it taps had wires on M6 and M7, which are routed
anew with them. So the ``[frozen]`` layers are M8, M9, V7 and V8. A first run that also froze M1
failed there on the new V1 vias (44 changes).

Timing of the new paths
-----------------------

``make rev2-paths`` times every path through the 20 new nets on the final netlist and the views' SPEF:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - path
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``u_blur.u_mac.total[47]`` to the pending flop
     - +274.2
     -  
   * - ``u_blur.u_mac.total[47]`` to the held-bit flop
     - +285.7
     -  
   * - held-bit flop to SATURATED (clk to pclk, 709 ps bound)
     - +455.5
     -  
   * - ``apb_paddr`` to read_data[1], [6], [0] and SATURATED
     - +4,227 to +4,497
     -  
   * - ``apb_pwdata[6]`` to SATURATED
     -  
     - +54.4
   * - ``apb_paddr[4]`` to read_data[0], [1]
     -  
     - +58.9, +77.0
   * - pending flop to held-bit flop, and to itself
     -  
     - +59.5, +67.2
   * - SATURATED to read_data[6]
     -  
     - +94.5

Hold at FF below 6 ps, on paths from registers and macros under the layout constraints (``make
hold-list``): 94 endpoints on the base and 94 on revision 2, 93 of them common. 28 moved, by at most
0.41 ps, and the least slack is 5.03 ps on both. ``u_buffer.g_bank[14]`` ``wd_in[46]`` rose past
6 ps and ``u_ctrl.step_count[8]`` ``SI`` fell under it (5.99 and 5.98 ps).

Result
------

``SIGNOFF PASS groundsel-rev2: 31 passed``. The bench is the copy's, with the twelve runs of the
revision 2 testbench; gatesim, equiv (against the resynthesized copy) and rtl (against the patched RTL)
pass; the six faults in the new logic each fail the bench; frozen passes with 0 cells added, removed,
moved or resized and 47 nets rerouted.

================================= ====================== ======================
figure (sign-off)                 b1 (base)              e1 (revision 2)
================================= ====================== ======================
setup at SS                       +4.6 ps                +4.3 ps
hold at FF                        +1.3 ps                +1.3 ps
power (TT, workload, estimate)    121.3 mW               121.2 mW
outside the macros                16.73 mW               16.69 mW
leakage                           2.70 mW                2.70 mW
placed cells, cell area           98,020, 13,320.2 um2   98,020, 13,320.2 um2
wire length                       868,457 um             868,950 um
clock latency SS, skew, port skew 294.1, 21.6, 8.1 ps    294.2, 21.6, 8.1 ps
static IR drop VDD (estimate)     2.36%                  2.36%
lines, branches, mutants          99.2%, 98.5%, 29 of 30 99.2%, 98.5%, 29 of 30
================================= ====================== ======================

The own checks on the revision 2 layout pass: ``make rev2-scan-shift`` (16 chains, 2,006 shifts),
``vt-mix-final``, ``liberty-check`` and ``rev2-paths``. The clean clone of CI on commit e0ce923 (whose
layout files give the same ECO) rebuilt the base's and revision 2's final DEFs byte for byte.

Not checked: the flow's own equivalence checker ended inconclusive on revision 2 (Tools notes,
Functional ECO); sign-off's equiv check is the proof. DRC covered the 107 windows of the sign-off's own
draw. Revision 2 was not run on silicon or on an emulator; its function rests on the bench, gate
simulation and the equivalence checks above.
