Run c1: revision 3's layout
===========================

Revision 3 carries revision 2's saturation flag in the RTL, reads ID 0x4753_0003 and sets DROPPED only
for a command whose acknowledge has not yet reached the APB side (Groundsel projector slice, section
Revision 3). Its layout is built again from synthesis at the frozen outline, with release 1.2's macro
placement, power grid and clock structure. Run c1 is the layout of the flow of commit f7d5eb3 on the RTL
of commit 3386eaf, and its sign-off is ``signoff run signoff/groundsel.toml --record -j 8`` on it, with
the testbench of 3386eaf (82 minutes, beside two drc runs).

Pins and footprint
------------------

The floorplan places each of the 896 signal pins at its shape in release 1.2's abstract, from the pin
table ``flow/groundsel/pins.tsv`` (``make pin-table`` from ``views/groundsel.lef`` of 657250d). The
stage logs ``Placed 896 signal pins from flow/groundsel/pins.tsv``, ``make check`` compares every pin
with the table, and the LEF that ``make views`` wrote from c1 equals release 1.2's byte for byte. The
pin placer would have moved 839 of the 896 pins on the same netlist.

Spares with and without
-----------------------

The spare stage now runs after the clock tree and its repair. It locks every cell of the design, lets
the legalizer move the 80 groups into row gaps and stops if any other cell moved. To see what it costs,
the same flow was run with and without it on the revision 3 RTL before the DROPPED fix (runs g1 and g0,
``SPARE_GROUPS=0``; the two builds are equal up to the tree). Slack is from sign-off's slack check on
each layout, and the clock figures from the arrivals at the clk registers in its timing data at SS.

=============================== ============== ==============
figure                          g0, no spares  g1, spares
=============================== ============== ==============
cells of the design moved       -              0
spares from their targets       -              5.55 um at most
setup at SS (sign-off)          +7.7 ps        +9.9 ps
hold at FF (sign-off)           +1.3 ps        +1.5 ps
flow's last setup at SS         +4.8 ps        +6.8 ps
flow's last hold at FF          +5.0 ps        +4.9 ps
clk registers                   14,487         14,563
mean clock arrival at SS        280.5 ps       280.6 ps
spread of the arrivals at SS    30.4 ps        32.0 ps
=============================== ============== ==============

The spares move no cell and add 0.1 ps to the mean arrival, with one load more on 80 leaves of the tree.
The 2 ps of setup between g0 and g1 is the spread of two route and repair runs, not a gain. Right after
the spare stage the estimates move: in c1 setup at SS fell from +8.6 to +5.8 ps and hold at FF from
+3.2 to -3.2 ps, where a spare flop's SI now hangs on a chain flop's QN. Repair at global route mends
that (+8.4 and +3.0 ps after it).

Margins
-------

Release 1.1 signed off at +12.3 ps of setup at SS and +2.8 ps of hold at FF. Three attempts followed g1
(Groundsel projector slice, section Setup and hold margins):

====== =================================================== ========== ========= ============ ========
run    change                                               flow setup flow hold  sign-off     sign-off
                                                            (SS)       (FF)       setup (SS)   hold (FF)
====== =================================================== ========== ========= ============ ========
g1     flow of 64b10f4                                      +6.8       +4.9       +9.9         +1.5
m1     setup margin 8 ps in every repair                    +9.4       +5.1       +10.9        +1.0
m2     g1's routed design, ECO hold margin 7 ps             +6.8       +6.8       +9.8         +3.0
c1     both, clock gates under the margin to SLVT, DROPPED  +9.2       +6.6       +13.0        +3.8
       fix in the RTL
====== =================================================== ========== ========= ============ ========

Both limits sit on the projection port. ``proj_out_ready`` has 461 ps of the 709 outside the block. In
m1 its worst path ends at the enable of the blur output queue's head clock gate, which is clocked 90 ps
ahead of the port's reference pin and needs 44 ps of setup. In g1 and m2 it ends at the queue's read
pointer through two hold cells (66 ps at SS) that the path's short branch needed. The hold margin was set
by the ports: sign-off reads a port path's hold at FF from its own reference pin, one corner at a time,
3.4 ps under the flow's figure in g1, and with 7 ps in the ECO stage m2 and c1 reach +3.0 and +3.8 ps.

The RTL fix
-----------

A new check of the testbench failed on the RTL before c1 (local run of ``make -f tb/tb.mk bench``,
``reset_min``), where ``rst_n`` sweeps every clk cycle of a KERNEL command's crossing::

    FAIL status (rst_n in cycle 17 of a KERNEL crossing, clk cycle 34388, 24381000): rst_n in cycle 17
    of a KERNEL crossing: the KERNEL command took effect and DROPPED is set
    ...
    BENCH FAIL reset_min: 40 failures

DROPPED was set for 81 of 184 trials in which the core had already taken the command, because it
followed BUSY, which lasts until the handshake is idle again. With the fix (3386eaf) DROPPED is set only
up to the second pclk edge after the core takes the command, which the interface now states, and the
check passes; with the fix alone, before the check was bounded to that window, it still failed in
cycles 17 to 40, the window itself.

Sign-off
--------

::

    signoff 1.6d: groundsel (block, asap7)
    PASS  bench        16 of 16 items passed, 682 s
    PASS  rtl          7 of 7 items passed, 1840 s
    PASS  slack        42 of 42 items passed, 2545 s
    PASS  gatesim      24 of 24 items passed, 2911 s
    PASS  drc          3 of 3 items passed, 4088 s
    PASS  mutants      2 of 2 items passed, 4096 s
    PASS  clocks       16 of 16 items passed, 4880 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS groundsel: 29 passed; not applicable: frozen, antenna, levels, faults, record

The fault entries that hold the testbench came after this run; the release run judges them.

============================== ============== ============== ============== ================
figure (sign-off)              f9 (1.1)       b1 (1.2 base)  c1 (rev. 3)    goal or aim
============================== ============== ============== ============== ================
setup at SS                    +12.3 ps       +4.6 ps        +13.0 ps       +12 aimed
hold at FF                     +2.8 ps        +1.3 ps        +3.8 ps        +2.8 aimed
hold, worst corner             +2.8 ps (FF)   +1.3 ps (FF)   +3.3 ps (SS)   0 or more
power (TT, workload, estimate) 120.6 mW       121.3 mW       120.8 mW       126.7 or less
outside the macros             16.09 mW       16.73 mW       16.34 mW       22.2 or less
leakage                        2.70 mW        2.70 mW        2.72 mW        2.83 or less
placed cells                   96,591         98,020         96,587         98,700 or less
cell area                      13,171 um2     13,320.2 um2   13,263.8 um2   14,380.6 or less
wire length                    862,722 um     868,457 um     880,270 um
clock latency SS, skew         277.1, 32.1 ps 294.1, 21.6 ps 293.1, 35.4 ps
port-register skew at SS       9.6 ps         8.1 ps (e1)    17.4 ps        35.45 or less
static IR drop VDD (estimate)  2.36%          2.36%          2.36%          3% or less
SLVT share of cells            27.00%         27.00%         28.58%         32% or less
============================== ============== ============== ============== ================

The worst setup path at SS runs from ``proj_out_ready`` to ``u_blur.u_queue.transpose_valid``, and the
worst hold, at SS, from ``proj_out_ready`` to ``u_blur.u_queue.forward_valid``; at FF the worst hold is
3.8 ps, into bank 2's SRAM write data. Placed cells count the 1,200 spares. The SLVT share rose from
27.00% because Vt recovery took back 1,529 swaps beside the worst paths (``make vt-mix-final`` passes).
Leakage rose 0.02 mW with it.

Own checks on c1's layout: ``make check`` (pins against the table, 16 chains), ``check-fails``,
``vt-mix-final`` (28.58%), ``scan-shift`` (16 chains, 2,024 shifts), ``census`` (5,125 cells added after
placement, 1,507 of them hold cells; 1,200 spares, none used), ``liberty-check`` (every group within
5 ps at SS, TT and FF), ``equiv-synth`` and ``equiv-final`` (EQUIVALENT, exit 0, 45 and 48 s).

Not checked in this run: the fault entries (see above). DRC beyond the sign-off's own draw is in
``c1-drc-windows.rst``.
