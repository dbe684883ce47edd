Run f8: power and area recovery for release 1.1
===============================================

Release 1.0 (commit 30b165c, run r1) spends 23.4 mW outside its 19 SRAMs, and more than half of that
goes into clocking (``r1-power-baseline.rst``). The largest single item was the 1,024 bank read
registers, which took the SRAM word on every edge while each bank reads on 7.4% of edges. Run f8 is
``signoff run --record`` on commit 6c7d170, the layout of four changes made against that baseline.
It gives ``SIGNOFF OPEN groundsel: 28 passed; open: goals``. Power, cell area and leakage meet
the release 1.1 goals, while the placed-cell goal is missed and stands in ``signoff/pending``.

Before and after
----------------

All figures are the sign-off command's own, at the corner it reports them (power and leakage at TT
on the workload, setup at SS, hold at FF). Power and IR drop rest on the SRAMs' assumed power and are
estimates.

================================== ================ ================ ==========================
figure                             r1 (30b165c)     f8 (6c7d170)     goal for release 1.1
================================== ================ ================ ==========================
power, total                       127.9 mW         121.2 mW         at most 126.7, met
power outside the macros           23.4 mW          16.7 mW          at most 22.2, met
clock network                      6.49 mW          4.75 mW
registers                          7.95 mW          5.24 mW
combinational logic                9.01 mW          6.73 mW
leakage                            2.83 mW          2.81 mW          at most 2.83, met
cell area                          15,001 um2       14,127 um2       at most 14,250, met
placed cells                       102,674          105,682          at most 97,500, missed
utilization                        59.9%            58.1%
setup at SS                        +5.1 ps          +4.4 ps
hold at FF                         +4.0 ps          +3.6 ps
SLVT share of cells                27.00%           25.90%           at most 32%
clock latency at SS, FF            275.8, 170.7 ps  308.6, 181.2 ps
clock skew, port skew              22.5, 8.8 ps     27.1, 15.2 ps    port skew at most 35.45
clock slew at TT                   23.4 ps          27.9 ps          at most 60
static IR drop, VDD (estimate)     2.39% (16.8 mV)  2.35% (16.5 mV)  at most 3%
wire length                        913,334 um       897,735 um
synthesized cells                  85,802           87,325
hold cells, all                    6,503            4,023
hold, SRAM inputs                  405              1,080
hold, scan shift (SI)              1,346            987
hold, register D pins              3,976            1,762
hold, port registers               776              194
setup and slew repair (census)     6,017            4,021
clock tree buffers                 1,599            1,121
================================== ================ ================ ==========================

The power outside the macros fell by 6.7 mW (29%) and the workload's energy from 1,995 to 1,890 nJ.
``make power-breakdown`` on f8's folder puts 3.94 mW in register clock pins (6.27 mW in r1) and
4.25 mW in the clock tree buffers (5.91 mW).

Register groups clocked far more often than they load
-----------------------------------------------------

The RTL now gates six register groups with the enable of the cycle in which their value is used:
the bank read registers (one ``read_done`` flop a bank, 16 new clock gates), the blur's row and
kernel read registers, the blur input's correction register, the STEPS and CONFLICTS counters and
the words held in both crossings. The plan's section Clocks lists them. On the workload the bank read
gates open on 7.5% of edges. Bench, coverage (99.2% lines, 98.5% branches), gather latency, four-state
reset check, equivalence and sign-off's rtl and equiv checks pass. One mutant more survives (29 of 30
caught, bar 26), because the sign-off can no longer set aside a bank's ``request_ce`` stuck at 1; the
testbench notes list it.

Inverters behind register outputs
---------------------------------

Every scan flop (SDFH) has only QN, and synthesis keeps each register in its RTL polarity, so a
reader that wants the true value needs an inverter unless the gate that reads it can absorb the
inversion. The cause was not the kept registers. Removing ``set_keep_registers`` or the keep policy
left the count within 3% and broke register names. The cause was the platform's ban on the
fractional drives: 29 of the library's 39 inverting gate functions (AOI32, OAI33, AOI222, NAND4 and
more) exist only below x1. With the fractional drives allowed in synthesis, the QN inverters of the
synthesized netlist fell from 8,900 to 6,400. The area estimate fell from 26,107 to 24,772 um2 with the
macros, but the netlist grew by 487 cells, because logic now splits into smaller gates. Sign-off's
equiv and rtl checks and the equivalence checker pass on it. The inverters that remain drive register
D pins (pipeline copies), SRAM pins and ports, which need the true value.

Hold cells from clock-gate branches
-----------------------------------

Each clock gate already sits by its registers (3.5 um from their centroid on average), and the tree
balances the gated branches. The spread of the gated groups' mean arrivals (groups of 32 registers
and more, after repair at the clock stage) was 16.5 ps at SS and 14.5 ps at FF in r1's layout, and is
16.6 and 15.6 ps in f8's. The hold cells do not come from that spread. They come from the 5% derate
on clock paths that part near the root. In r1 the delta and sum registers of bank 9 sit 1 um apart,
but their gates hang on branches that split at the first buffer, so only 2.3 ps of pessimism came
back. Hold repair now takes the LVT delay cells HB1xp67 to HB4xp67, and one of them stands in for a
chain of two to five BUFx2. On the same netlist that took the hold cells from 5,322 to 4,023 and the
area from 14,352 to 14,131 um2.

The SRAM inputs took more hold cells than in r1 (1,080 against 405). ``make sram-arrivals`` on
f8's layout shows 12 of the 19 macros clocked 37 to 50 ps ahead of the register mean at SS. Banks 8
to 11, 14 and 15 and the kernel store stay within 12 ps of it, and their write data take most of
those cells.

The 5 ps hold margin that repair keeps is needed. With it at 0, the gated layout took 103,368 cells
instead of 102,596 and 15,079 um2 instead of 14,934, and it ended at +3.7 ps of hold at FF, so the
margin stays.

Setup and slew repair after routing
-----------------------------------

A new stage, ``7_recover`` (``flow/groundsel/recover.tcl``), runs on the routed and extracted design.
A cell with 50 ps of setup slack takes the next smaller drive of its family. The change stays if the
cell keeps 35 ps of slack and no output slews past 45 ps. The changed nets are then routed again. Its
first form had no slew bound. It downsized 8,252 cells (105 um2), and one INVx1 left driving 20 fF cost
170 ps of setup. With the bound it is safe but small. It changed 2,217 cells (28.5 um2) on the
first fractional-drive layout, and 475 cells (3.7 um2) on the final one, where hold repair had
already taken most of the room. The ECO stage found nothing to mend after it.

Attempts at the placed-cell goal
--------------------------------

Each of these was run through routing at least, on the gated RTL unless noted.

=============================================== ========== ========== =============================
attempt                                          cells      area um2   outcome
=============================================== ========== ========== =============================
gated RTL, release 1.0 flow                      102,596    14,934     the base of the others
hold margin 0                                    103,368    15,079     more cells, margin kept
no setup repair at placement                     102,761    14,993     the tree stage repaired it
clock leaves at 50 ps of slew                    104,121    15,162     409 fewer tree buffers,
                                                                       more repair after routing
LVT delay cells for hold                         103,443    15,014     5,632 hold cells
fractional drives in synthesis                   106,980    14,352     area down, cells up
inverting fractional gates only                  109,209    14,413     more cells still
fractional drives and delay cells (f8)           105,682    14,127     taken
SLVT in synthesis (r1 RTL)                       -          -          blur MAC missed by 29 ps
synthesis at high effort, or for area            -          -          the same netlist as medium
=============================================== ========== ========== =============================

The two goals pull apart. The fractional drives that bring the area under its goal split the logic
into more, smaller cells. Every change that cut hold or tree cells was undone by the repair that
followed it. The best figure for placed cells is f8's 105,682 (r1: 102,674). It stands in
``signoff/pending``, and release 1.1 goes on with it.

What was not run or stays open
------------------------------

- The placed-cell goal is missed. The sign-off's release mode admits nothing open, so release 1.1
  cannot reach SIGNOFF PASS in release mode while the goal stands. Run r2 shows this.
- Pin positions moved along their edges with the new netlist, so the top level must take the new
  LEF. The edges and layers are unchanged (the floorplan check).
- The clock latency rose by 33 ps at SS, because the new gates add a level on their branches. The
  views carry it.
- The equivalence checker's runs free the registers and prove the outputs and the SRAM pins. They do
  not pair the 1,375 compare points that sign-off's rtl check leaves to random runs (README).
- ``make equiv-fails`` was not run on the new netlist. On a netlist with the inverting fractional
  gates alone, its placed-netlist case ended with no answer (exit 2) instead of a difference (exit 1),
  because the gate it breaks then lies in a decode that shows only through registers. A broken netlist
  still never passes.
