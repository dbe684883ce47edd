Runs
====

One row per run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) in the
functional mode, with 5% derates and the 21 ps setup uncertainty, placement parasitics and ideal
clocks unless the row says otherwise. Hold is the same session's, at SS. Overflow and DRC come with
routing; DRC is the router's count, then the sign-off deck's markers. f1 figures are the sign-off
command's, as are f3's, f5's, f6's, f7's, r1's, f8's, r2's, f9's, r3's, b1's, e1's, r4's, g0's to m2's, c1's, r5's, r6's, d3's and r7's; f2's timing is the ECO stage's own, f4's the routed stage's on
extracted parasitics. Area is the die's.

===== ======== ================ ========== =========== ========= ======== ===== ============== =======
run   commit   stage reached    WNS (ps)   TNS (ps)    hold (ps) overflow DRC   area (um2)     cells
===== ======== ================ ========== =========== ========= ======== ===== ============== =======
s1    96749ad  synthesis        -285 est.  -           -         -        -     -              125,263
p1    96749ad* placement        -239.1     -83,262     +13.8     -        -     49,699         -
p2    96749ad* placement        -226.0     -27,499     +22.2     -        -     49,699         -
p3    406e299  placement        +12.5      0           +22.3     -        -     50,073         90,392
p4    5cee621  placement        +17.2      0           +22.0     -        -     51,045         93,449
f1    16981cc  sign-off (fail)  +12.3      0           +5.6 FF   0        0 / 1 51,045         110,193
f2    c23e714  sign-off (stop)  +2.6 eco   0           +6.0 FF   0        0 / 2 51,045         108,677
f3    0df1d01  sign-off (fail)  +5.0       0           +4.9 FF   0        0 / 0 50,870         110,696
f4    601fffa  sign-off (stop)  +3.9 stage 0           +3.8 FF   0        0 / -  50,870         110,707
f5    d1462d4  sign-off PASS    +7.8       0           +4.9 FF   0        0 / 0 50,870         110,707
f6    3fceaf1  sign-off PASS    +7.8       0           +4.9 FF   0        0 / 0 50,870         110,707
f7    857858c  sign-off PASS    +5.1       0           +4.0 FF   0        0 / 0 50,870         102,674
r1    30b165c  release PASS     +5.1       0           +4.0 FF   0        0 / 0 50,870         102,674
f8    6c7d170  sign-off OPEN    +4.4       0           +3.6 FF   0        0 / 0 50,870         105,682
r2    21cff0f  release FAIL     +4.4       0           +3.6 FF   0        0 / 0 50,870         105,682
f9    4b28fc6  sign-off PASS    +12.3      0           +2.8 FF   0        0 / 0 50,870         96,591
r3    c054cef  release PASS     +12.3      0           +2.8 FF   0        0 / 0 50,870         96,591
b1    38e4e73  sign-off PASS    +4.6       0           +1.3 FF   0        0 / 0 50,870         98,020
e1    6bd3738  sign-off PASS    +4.3       0           +1.3 FF   0        0 / 0 50,870         98,020
r4    657250d  release PASS     +4.3       0           +1.3 FF   0        0 / 0 50,870         98,020
g0    64b10f4+ slack check      +7.7       0           +1.3 FF   0        -     50,870         -
g1    64b10f4+ slack check      +9.9       0           +1.5 FF   0        -     50,870         -
m1    f7d5eb3+ slack check      +10.9      0           +1.0 FF   0        -     50,870         -
m2    f7d5eb3+ slack check      +9.8       0           +3.0 FF   0        -     50,870         -
c1    3386eaf  sign-off PASS    +13.0      0           +3.3 SS   0        0 / 0 50,870         96,587
r5    9e8772d  release stopped  +13.0      0           +3.3 SS   0        0 / 0 50,870         96,587
r6    f291aa2  release PASS     +13.0      0           +3.3 SS   0        0 / 0 50,870         96,587
k0    2ad1a18# Vt stage         -19.5      -145.3      +4.2 FF   0        0 / -  50,870         102,813
k7    e9368c4# Vt stage         +2.6       0           +6.9 FF   0        0 / -  50,870         100,710
k18   e9368c4# ECO stage        -10.1      -101.7      +17.4 SS  0        0 / -  50,870         99,958
k20   e9368c4# ECO stage, 709ps +22.3      0           +15.0 SS  0        0 / -  50,870         99,427
k30   e82b793  Vt stage         +0.3       0           +5.6 FF   0        0 / -  50,870         99,342
k48   681a3f8  Vt stage         +2.7       0           +4.1 FF   0        0 / -  50,870         98,861
d3    2fbb183  sign-off PASS    +8.3       0           +2.1 FF   0        0 / 0 50,870         96,366
r7    64fbb2a  release PASS     +8.3       0           +2.1 FF   0        0 / 0 50,870         96,366
===== ======== ================ ========== =========== ========= ======== ===== ============== =======

\* the RTL of that commit with ``Lanes = 4`` and a 72-bit lane payload, the change that 406e299 made.

\+ revision 3's RTL before the DROPPED fix (40b261f) with the flow named: g0 and g1 the flow of 64b10f4
without and with spares, m1 with f7d5eb3's setup margin alone, m2 with f7d5eb3's ECO hold margin alone
on g1's routed design. Their figures are sign-off's slack check alone.

\# the 1.5 GHz grade's runs, at 666 ps unless the row says otherwise, with the flow's own figures on
extracted parasitics (the ECO and Vt stages): k0 is release 1.3's RTL and flow with only the period
changed; k7 the output stage and the port branches; k18 k7 with a setup margin of -10 ps; k20 k7 closed
to 709 ps; k30 the flow of e82b793 (synthesis seed 1, repairs stopping at -10 ps, the ECO stage
closing setup to 2 ps); k48 the flow of 681a3f8 (hold padded by class of end, the projection port's
branch buffers sized in the ECO stage), whose layout sign-off's slack check reads at +4.3 ps of setup at
SS and +1.7 ps of hold at FF. The other k runs are in their record.

Records:

- s1, the first synthesis by unit and the choice of 4 lanes: ``s1-first-synthesis.rst``
- p1 to p4, placed timing from -239 ps to +17 ps: ``p1-placed-timing.rst``
- f1 and f2, the first full pass and sign-off: ``f1-first-full-pass.rst``
- f3 to f5, the grid, routing-layer, port-buffer, ECO and Vt fixes, and the first SIGNOFF PASS:
  ``f3-closing-the-layout.rst``; f5's figures are in ``signoff.csv`` (written by ``--record``)
- f6, ``make signoff`` on 3fceaf1: rebuilt to GDS (the same final DEF as f5), views, the whole sign-off
  (SIGNOFF PASS, 30 groups, the record within 2% of ``signoff.csv``: 21 of 21 figures), then the own
  checks (floorplan and outline, Vt mix 27.00%, gather latency, scan shift), all passing
- f7, the cells added after placement counted by cause, the scan chains put in leaf order and the
  SRAMs clocked ahead of the registers (8,033 fewer cells), and ``signoff run --record`` on 857858c
  (SIGNOFF PASS, 29 groups): ``f7-cells-after-placement.rst``; its figures replace f5's in
  ``signoff.csv``
- r1, release 1.0: ``make signoff`` (release mode, own checks, hand-off) from a clean clone of 30b165c
  with an empty build folder; SIGNOFF PASS, 30 groups, the same final DEF as f7:
  ``r1-release-1.0.rst``
- r1's power and cells broken down by class (``make power-breakdown`` on r1's sign-off folder and DEFs):
  clock distribution and register clock pins take 12.8 of the 23.4 mW outside the macros, and the
  ungated bank read registers alone 1.81 mW: ``r1-power-baseline.rst``
- r1's layout through the drc check with seeds 1 to 8: 325 of the 532 windows checked in all, no
  marker beyond the stock rules: ``r1-drc-windows.rst`` (tables by ``scripts/drc_windows.py``)

- f8, power and area recovery for release 1.1 (clock gates on six register groups, fractional-drive
  gates in synthesis, LVT delay cells in hold repair, the recovery stage) and ``signoff run --record``
  on 6c7d170: SIGNOFF OPEN, 28 groups pass, only the placed-cell goal open; power outside the macros
  23.4 to 16.7 mW, cell area 15,001 to 14,127 um2, cells 102,674 to 105,682:
  ``f8-recovery.rst``; its figures replace f7's in ``signoff.csv``
- r2, release 1.1: ``make signoff`` from a clean clone of 21cff0f with an empty build folder; the same
  final DEF as f8; 29 groups pass, the goals group fails only on the pending placed-cell goal, which
  release mode admits as open nowhere; own checks and hand-off pass: ``r2-release-1.1.rst``
- f9, the placed-cell goal of release 1.1: repair sizes the fractional drives and the LVT scan flops,
  global placement keeps the netlist, hold repair pads only the ends under its margin, pipeline copies
  hold complements and synthesis reads the LEFs; 22 trials through routing; ``signoff run --record``
  on 4b28fc6 gave SIGNOFF PASS (29 groups), 96,591 cells against the goal of 97,500:
  ``f9-placed-cells.rst``; its figures replace f8's in ``signoff.csv``
- r3, release 1.1: ``make signoff`` from a clean clone of c054cef beside the lock, with an empty build
  folder; the same final DEF as f9; SIGNOFF PASS in release mode, 30 groups with the lock; own checks
  and hand-off pass, and the twelve hand-off files repeat byte for byte in a second build:
  ``r3-release-1.1.rst``
- r3's layout through the drc check with seeds 1 to 14: 333 of the 532 windows checked in all, no
  marker beyond the stock rules; the draw keeps avoiding the windows over the SRAMs:
  ``r3-drc-windows.rst`` (tables by ``scripts/drc_windows.py``)
- b1, the release 1.2 base: release 1.1's RTL and flow with 80 spare-cell groups placed after global
  placement, ``signoff run --record``: SIGNOFF PASS, 29 passed, the release 1.1 goals met with the
  spares' own cells and area added: ``b1-spares-base.rst``
- e1, revision 2 (STATUS.SATURATED, ID 0x4753_0002) as a metal-only ECO on b1 with its own
  configuration (``signoff/groundsel-rev2.toml``): SIGNOFF PASS, 31 passed, 0 cells added, removed,
  moved or resized, 47 nets rerouted: ``e1-rev2-eco.rst``
- r4, release 1.2: ``make signoff`` from a clean clone of 657250d with an empty build folder; b1's and
  e1's final DEFs; both sign-offs PASS in release mode (30 and 32 passed), own checks and revision 2's
  hand-off pass: ``r4-release-1.2.rst``

RTL freeze
----------

The RTL was frozen as it stood at commit dee7ffc (``rtl/`` and ``design.json`` unchanged after it until release 1.1);
the freeze is declared with run f5. The first full pass called for no further RTL change: timing closed
in the layout, routing had no overflow, and every test passed. The outline is frozen with it: core
180.576 x 270.81 um, die 184.896 x 275.13 um (50,870 um2), held by the floorplan check and by the
die-area goal of the specification's locked limits. A later RTL change needs a reason from a report, a review finding or a
failing test.

Release 1.1 changed the RTL for power, with the clock gates on six register groups that the power
breakdown of r1 showed clocked on every edge and loaded on few (``r1-power-baseline.rst``). The outline
stayed frozen. Run f9 changed it again for the placed-cell goal of release 1.1: pipeline copies of
registers hold the complement of what they copy, which removed the inverters in front of them
(``f9-placed-cells.rst``). The function is unchanged, and the locked testbench passes on it.

Release 1.2 keeps release 1.1's RTL in the checkout. Revision 2 changes a copy of it through
``eco/rev2.patch``, and its layout is the base's with only metal changed (``e1-rev2-eco.rst``).

- g0, g1, m1, m2 and c1, revision 3's layout: pins from release 1.2's LEF, spares after the tree (with
  and without), the setup and hold margins in three attempts, the DROPPED fix and ``signoff run
  --record`` on c1 (SIGNOFF PASS, 29 groups): ``c1-revision-3.rst``; c1's figures replace b1's in
  ``signoff.csv``
- v1, the testbench's reset-time blocks made edge-sensitive, measured on release 1.2's RTL, and the
  fault patches that hold the testbench: ``v1-reset-time-blocks.rst``
- c1's layout through the drc check with seeds 1 to 6: 287 of the 532 windows in seven draws, no marker
  beyond the stock rules: ``c1-drc-windows.rst``
- r5, release 1.3: ``make signoff`` from a clean clone of 9e8772d rebuilt c1's layout and passed every
  group it finished in release mode, but the out-of-memory killer stopped the sign-off in the faults
  check, so there is no release verdict: ``r5-release-1.3.rst``
- r6, release 1.3: ``make signoff`` from a clean clone of f291aa2 rebuilt c1's layout and passed in
  release mode, SIGNOFF PASS with 31 groups passed (the sixteen fault entries among them) and three not
  applicable; every own check and
  the hand-off passed: ``r6-release-1.3.rst``
- k0, release 1.3 at 666 ps: setup by class of path, the worst paths, the tree, hold cells near setup
  and the SLVT share (``make path-classes``): ``k0-speed-grade-baseline.rst``
- k54, the same flow closed to 709 ps and judged by a whole sign-off run under the base grade:
  ``k54-base-grade-709.rst``
- d3, release 1.4's layout at 709 ps (revision 3 with its defects mended, RTL and flow of ac7813b), and
  layouts d1 and d2 before it; two whole sign-off runs were stopped by lack of memory in the faults
  check, which then ran ``make bench`` in each planted copy instead of the sign-off bench, and
  ``signoff run --record`` on 2fbb183 gave SIGNOFF PASS (30 passed); its figures replace c1's in
  ``signoff.csv``: ``d3-revision-3-mends.rst``, verdict lines in ``d3-signoff.txt``
- r7, release 1.4: ``make signoff`` from a clean clone of 64fbb2a with no build folder and an empty
  HOME rebuilt d3's layout byte for byte and passed in release mode, SIGNOFF PASS with 31 passed (the
  record within 2% of d3's row, 22 of 22 figures equal) and three not applicable, in 140 minutes with
  22.3 GB of memory at the peak; every own check and the hand-off passed: ``r7-release-1.4.rst``,
  verdict lines in ``r7-signoff.txt``
- k1 to k48, closing at 666 ps within the placed-cell bar: the output stage, the port branches, margins,
  synthesis and tree settings, hold margins by class of end against sign-off's readings, and where the
  cells go; the fault patches at both periods: ``k1-closing-666.rst``
