Run d3: revision 3 with its defects mended, closed at 709 ps
=============================================================

Run d3 is the layout of release 1.4: revision 3's RTL with the mends of Groundsel design review,
section Revision 3 mends, laid out by the flow at 709 ps (``FLOW_CONFIG`` = ``groundsel``, commit
ac7813b for RTL and flow; views committed in b55c9ac). ``signoff run signoff/groundsel.toml --record
-j 6`` was run on it at commit 06a5fe4, whose later commits change no input of the layout.

Flow's figures (``build/groundsel/8_vt_timing.rpt`` and the final DEF):

=========================== =========== =========== ===========
figure                      d1          d2          d3
=========================== =========== =========== ===========
setup at SS (flow)          +12.0 ps    +8.5 ps     +2.3 ps
hold at FF (flow)           +4.1 ps     +4.1 ps     +4.1 ps
placed cells                95,700      96,657      96,366
router violations           0           0           0
worst clock-pin slew, TT    48.5 ps     38.3 ps     43.7 ps
worst spare flop, TT        20.8 ps     27.8 ps     27.6 ps
=========================== =========== =========== ===========

The clock-pin slews are read on the ECO stage's extracted wires at TT with the typical libraries, in a
session of their own, the way sign-off reads them; on run k54's layout that reading gave 68.1 ps where
sign-off gave 68.5 ps. d1 and d2 were not signed off:

- d1 (RTL of the first mends) was stopped at the start of its sign-off, when working a minimum core
  reset through the command crossing by hand showed that the request could pulse (design review, D1).
- d2 (with the request gate) showed in sign-off that the testbench had 17 runs and reached inside the
  design, which sign-off refuses, and that the new gate was an unlisted crossing. The clean-clone CI run
  of the same tree then found the synthesized netlist INCONCLUSIVE against the RTL in the equivalence
  check: with 19 entries, the blur input FIFO's read could name an entry that does not exist. The
  FIFO's read became an AND-OR over the entries, and d3 is the layout of that RTL.

Synthesis moves the count by several hundred cells with any change to the RTL, so the three layouts
differ by up to 957 cells and 9.7 ps of setup for changes of a few gates.

Sign-off
--------

The whole run passed every check that it finished, but the kernel's out-of-memory killer stopped the
sign-off command itself (9.8 GB) in the faults check, with six planted copies building at once beside
it. So the run has no verdict and wrote no record, and release 1.4 is not signed off. The faults were
then run alone with ``--only faults -j 4``, which had not finished (see below). A whole run
again, with fewer cores for the faults, is the next step.

============== ============================================================================================
result         checks
============== ============================================================================================
passed         rebuilt, lock, size, structure, placement, design, crossings, equiv, grid, lvs, parasitics,
               electrical, slack (42 of 42), corners, rtl, exceptions, constrained, clocks (16 of 16), sdc,
               power, bench, routing, ir, macros, gatesim (24 of 24), coverage, drc, mutants, goals (9 of 9)
not applicable frozen, antenna, levels
stopped        faults (six of twelve planted copies started), record
============== ============================================================================================

Figures read from the run's reports (``build/signoff/groundsel`` of the run, not a record):

=============================== ========================================================================
figure                          d3
=============================== ========================================================================
setup at SS                     +8.3 ps, ``u_buffer.u_gather.g4_vox[144]`` to lane 2's ``cross_delta[15]``;
                                TT +76.5 ps, FF +103.9 ps
hold                            +2.1 ps at FF (arbiter ``h_addr[50]`` to ``w1_addr[58]``), +5.9 ps at TT,
                                +8.0 ps at SS
shift mode                      setup +4.28 ns at SS, hold +2.1 ps at FF
power (estimate, TT)            120.9 mW: 91.4 mW in the instance table (75.0 mW in the 19 SRAMs) and the
                                configured 29.5 mW of SRAM power; 16.4 mW outside the SRAMs; leakage
                                2.70 mW (bars 126.7, 22.2 and 2.83 mW)
static IR drop (estimate)       VDD 2.35% (16.5 mV), VSS 1.85% (12.9 mV), M9 straps as ideal sources
placed cells                    96,366 (bar 98,700); SLVT 27.00% of cells (``make vt-mix-final`` in CI)
DRC, LVS                        no marker beyond the stock rules on 107 windows; LVS passes
mutants                         29 of 30 over all modules, 18 of 20 in control logic; survivors 1, 92, 103
coverage                        passes; five points not reached (``coverage/uncovered.txt``)
=============================== ========================================================================

The hold aim of +2.8 ps at FF is missed by 0.7 ps. The flow read +4.1 ps there, and the ECO stage's
margins by class of end were set for 666 ps (register inputs padded to 4 ps in the flow); at 709 ps they
were not tuned again. The setup aim of +12 ps is missed by 3.7 ps; the flow read +2.3 ps, since its
repair at 709 ps ended short of its 8 ps margin on the gather-to-lane paths.

The clean-clone CI run of b55c9ac (``.ci/run`` with an empty HOME) passed in 39 minutes beside this
sign-off run and rebuilt d3's final DEF byte for byte (MD5 e6cb0a34...). Its equivalence checks ended
EQUIVALENT on both netlists (20 and 21 s).

Not run: ``make signoff`` in release mode from a clean clone, and DRC on other seeds.

The faults run alone (``signoff run signoff/groundsel.toml --only faults -j 4``, each planted copy's
bench built on one core) had finished four of its twelve entries when this record was written, and
each of the four failed the bench as it must: ``brick_in_ready_gap``, ``clear_ignored`` and
``clear_wins`` (``saturation``), and ``conflicts_one_higher`` (``resets`` and ``reset_min``). The
other eight entries and the clean bench were still running, so the faults check has no verdict here.
