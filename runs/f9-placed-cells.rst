Run f9: the placed-cell goal of release 1.1
===========================================

Run f8 met every release 1.1 goal but one. Its layout had 105,682 placed cells against the goal of
97,500. Run f9 is ``signoff run --record`` on commit 4b28fc6, whose layout has 96,591 placed cells, and it
gives ````SIGNOFF PASS groundsel: 29 passed````.

Where the cells went
--------------------

Synthesis gave 87,344 cells and the layout added 18,300 more. Most of them were buffers, not hold or
clock cells. Global placement dropped synthesis' buffer trees and built 10,465 new buffers and
inverter pairs, and the placement repair's own slew repair found 3,129 slew and 510 capacitance
misses when it was left to do that work. The largest group, 3,489 of the 10,465 buffers, hung on
registers' outputs, and many of the rest on fractional-drive gates. The layout was not allowed to
size either: every scan flop (SDFH) and every fractional drive was barred from repair, so a net of
one of them that was too slow could only get a buffer tree. The rest went to hold repair (4,023 cells), which padded every end to 5 ps
and beyond it, and to the clock tree (1,121).

Relaxing the clock showed that the period was not the cause. The same flow at 800 ps, only as a
trial, still ended with 100,698 cells, and at 760 ps with 105,328.

Fixes
-----

- Repair may size the fractional drives that synthesis chose and the LVT scan flops
  (``flow/groundsel/setup.tcl``). Repair after placement now mostly resizes drivers. SLVT flops stay
  barred, because their trial (f2 below) stopped in Vt recovery.
- Global placement leaves the netlist as synthesis wrote it (``-keep_resize_below_overflow 0``), and
  the repair of detailed placement buffers on its better wire estimates.
- Hold repair after the tree and at global route pads only the ends under its margin, now 3 ps, and
  only up to it. The ECO stage pads ends that extraction shows failing up to 2 ps. The flow's
  extracted hold matched sign-off's within 0.1 ps in f8, and when it padded every end to the margin the ECO
  padded some 1,900 paths that passed.
- Pipeline copies of registers hold the complement of what they copy (Groundsel projector slice,
  section Register polarity). In the synthesized netlist, inverters between a register's QN and
  another register's D fell from 3,324 to 911.
- Synthesis reads the LEFs for its layout estimate (``tools/README.rst``).
- Repair at placement now leaves 34% SLVT cells, and Vt recovery brings the share back to 27%.
  Vt recovery takes back swaps next to the 20 worst paths until the worst slacks stand where they
  were, because a swap's slew and input load can reach a path with less slack. Its guard against a
  loss of more than 0.1 ps is unchanged.
- The scan tracer follows up to 16 buffers and inverters, since a register with many readers can
  now lie behind a deeper tree.

Trials
------

Each trial ran through routing, and the last ones through Vt recovery. Cells are those of the routed
design, macros counted and fill and taps not. Synthesis shifts its whole netlist with any change,
so two trials of one idea can differ by 1,000 cells.

======= ============================================== ============ ============================
trial   change                                         cells        outcome
======= ============================================== ============ ============================
f8      release 1.1 candidate                          105,701      the base
e1      global placement leaves the netlist            105,143      slew repair took the work
e2      repair spends slack on area (``-spend_slack``) 106,614      more cells
sc      SLVT and LEFs in synthesis                     105,727      no gain
ca      bank copies as complements                     105,694      1,571 fewer synthesized
t800    clock at 800 ps, trial only                    100,698      the period is not the cause
t760    clock at 760 ps, trial only                    105,328
x1      repair sizes fractional drives                 104,007      taken
x2      x1 and e1                                      102,988      taken
y1      x2 and bank copies as complements              101,005      36% SLVT before recovery
y2      x2 and SLVT and LEFs in synthesis              101,450      SLVT share
y3      x2 and LEFs in synthesis                       101,660
z1      y1 with SLVT fractional drives barred          106,734      SLVT took the place of cells
rt2     y1, all copies, hold only under the margin     100,266      taken, 8_vt
         at global route
w2      rt2 and the same after the tree                99,353       taken, 8_vt
w3      rt2 and LEFs in synthesis                      98,499       taken, 8_vt
v1      w3 and w2                                      97,846       8_vt, setup +0.2 ps
v3      v1, hold margin 4 ps                           97,726       8_vt
v2      v1, hold margin 3 ps                           97,644       taken, 8_vt
u2      v1, hold margin 2 ps                           97,598       Vt recovery stopped
u1      v2 and lane copies as complements              99,552       more cells
f1      v2 and repair sizes LVT scan flops             96,448       taken, setup +14.5 ps
f2      f1 and SLVT scan flops                         95,993       Vt recovery stopped
f9      f1 and the ECO's 5 ps hold margin              96,610       sign-off PASS
======= ============================================== ============ ============================

In z1, barring the SLVT fractional drives kept repair from swapping them, and it buffered instead.
In u2 and f2 the Vt recovery guard stopped the stage, because the worst setup slack fell by 0.14
and 0.13 ps even after the swaps beside the worst paths were taken back. Commit d39ad2a is f1, and
its flow gave f1's final DEF byte for byte. Its sign-off passed every group but slack and goals: one
``scan_in`` path missed hold at FF by 0.5 ps, where the flow's timing had 2.3 ps, because sign-off
times the port budgets from a reference pin of its own choice, and the goals group asked for the
pending row to go. Commit 4b28fc6 adds the ECO stage's 5 ps hold margin, which took 184 hold cells.

Before and after
----------------

All figures are the sign-off command's own, at the corner it reports them (power and leakage at TT
on the workload, setup at SS, hold at FF), but the cell classes, which are ``make census``'s on the
final DEF. Power and IR drop rest on the SRAMs' assumed power and are estimates.

================================== ================ ================ ================ ==============
figure                             r1 (30b165c)     f8 (6c7d170)     f9 (4b28fc6)     goal
================================== ================ ================ ================ ==============
power, total                       127.9 mW         121.2 mW         120.6 mW         at most 126.7
power outside the macros           23.4 mW          16.7 mW          16.1 mW          at most 22.2
clock network                      6.49 mW          4.75 mW          5.09 mW
registers                          7.95 mW          5.24 mW          5.71 mW
combinational logic                9.01 mW          6.73 mW          5.29 mW
leakage                            2.83 mW          2.81 mW          2.70 mW          at most 2.83
cell area                          15,001 um2       14,127 um2       13,171 um2       at most 14,250
placed cells                       102,674          105,682          96,591           at most 97,500
utilization                        59.9%            58.1%            56.1%
setup at SS                        +5.1 ps          +4.4 ps          +12.3 ps
hold at FF                         +4.0 ps          +3.6 ps          +2.8 ps
SLVT share of cells                27.00%           25.90%           27.00%           at most 32%
clock latency at SS, FF            275.8, 170.7 ps  308.6, 181.2 ps  277.1, 169.8 ps
clock skew, port skew              22.5, 8.8 ps     27.1, 15.2 ps    32.1, 9.6 ps     port skew at most 35.45
clock slew at TT                   23.4 ps          27.9 ps          29.0 ps          at most 60
static IR drop, VDD (estimate)     2.39% (16.8 mV)  2.35% (16.5 mV)  2.36% (16.5 mV)  at most 3%
wire length                        913,334 um       897,735 um       862,722 um
workload energy                    1,995 nJ         1,890 nJ         1,881 nJ
synthesized cells                  85,802           87,325           86,498
hold cells, all                    6,503            4,023            1,840
hold, SRAM inputs                  405              1,080            274
hold, scan shift (SI)              1,346            987              375
hold, register D pins              3,976            1,762            892
hold, port registers               776              194              246
setup and slew repair (census)     6,017            4,021            2,820
clock tree buffers                 1,599            1,121            1,171
================================== ================ ================ ================ ==============

Setup gained 7.9 ps over f8, and hold at FF gave up 0.8 ps, since repair now pads only to its
margin. Clock power rose by 0.34 mW, because 2,505 registers have drives above x1 (280 in f8), whose clock
pins load the tree more, while logic power fell by 1.44 mW. The share of SLVT cells is the Vt
recovery's target of 27%.

What was not run or stays open
------------------------------

- The cell counts of the trial table include the 19 macros, so they lie 19 above the sign-off's
  ``placed_cells``, which counts f1's layout as 96,429 before the ECO and f9's as 96,591.
- The goal is met by 909 cells. The trials show that synthesis alone moves the routed count by up to
  1,000 cells for small changes of the RTL, so a later RTL change can miss it again.
- SLVT scan flops stay barred. Their trial (f2) gave fewer cells but stopped in Vt recovery, whose
  take-back of swaps beside the worst paths did not restore the worst setup slack within 0.1 ps. The
  same happened with a hold margin of 2 ps (u2).
- Repair pads hold only up to its margin, so 1,182 endpoints at FF lie under 10 ps. A flat analysis at
  the top may show small misses there (``doc/integration.rst``, Timing margins).
- The ``scan_en`` delay to its farthest pin was not measured in f9. ``make scan-en-delay`` later gave
  1.51 ns at SS on the same layout, rebuilt in r3 (``doc/integration.rst``, Scan).
- The mutant run draws the same 30 and 20 mutants as in f8, and the same four survive
  (``tb/README.rst``). The bench, coverage, gate simulation, the equivalence checker's runs and
  ``make equiv-fails`` (both broken netlists now end NOT-EQUIVALENT) were run on this RTL and pass.
