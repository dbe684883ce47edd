Run d3: revision 3 with its defects mended, closed at 709 ps
=============================================================

Run d3 is the layout of release 1.4: revision 3's RTL with the mends of Groundsel design review,
section Revision 3 mends, laid out by the flow at 709 ps (``FLOW_CONFIG`` = ``groundsel``, commit
ac7813b for RTL and flow; views committed in b55c9ac). ``signoff run signoff/groundsel.toml --record
-j 6`` was run on it twice, at commits 06a5fe4 and e4c32b1, whose changes since ac7813b touch no input
of the layout.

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

Neither whole run reached a verdict. Each time, the kernel's out-of-memory killer stopped the sign-off
command itself in the faults check, which builds and runs the testbench of each planted copy, six at a
time at ``-j 6``. So d3 has no record (``signoff.csv`` still holds c1's row), and release 1.4 is not
signed off.

- The first run, at 06a5fe4, ran beside the clean-clone CI run of b55c9ac. The sign-off command had
  9.8 GB when it was stopped, with the first six planted copies building.
- The second run, at e4c32b1, ran with nothing else on the machine. Used memory, sampled every 30 s,
  was about 25 GB while six copies compiled, and reached 44.0 of 47 GB when the first six ran their
  benches. Those six and the clean bench finished. The sign-off command (10.2 GB) was stopped 227
  minutes into the run, while the second six were building; the last sample before it read 40.7 GB.

Every other check ran to the end in both runs, passed, and read the same figures:

============== ============================================================================================
result         checks
============== ============================================================================================
passed         rebuilt, lock, size, structure, placement, design, crossings, equiv, grid, lvs, parasitics,
               electrical, slack (42 of 42), corners, rtl, exceptions, constrained, clocks (16 of 16), sdc,
               power, bench, routing, ir, macros, gatesim (24 of 24), coverage, drc, mutants, goals (9 of 9)
not applicable frozen, antenna, levels
stopped        faults (six of the sixteen planted copies and the clean bench finished in the second run),
               record
============== ============================================================================================

``make signoff`` now gives the sign-off command ``-j 4``, so that the faults check runs four planted
copies at a time (about 35 GB at the rate above). At about 36 minutes a wave, the faults check then
takes about three hours, and a whole run about five.

Figures read from the reports (``build/signoff/groundsel`` of each run, the same in both; not a record):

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

The clean-clone CI run of b55c9ac (``.ci/run`` with an empty HOME) passed in 39 minutes beside the first
sign-off run and rebuilt d3's final DEF byte for byte (MD5 e6cb0a34...). Its equivalence checks ended
EQUIVALENT on both netlists (20 and 21 s).

Not run: ``make signoff`` in release mode from a clean clone, and DRC on other seeds.

Faults
------

The faults check plants each of its sixteen faults in a copy of the project and runs the sign-off
bench on it, which must fail, beside a clean copy, which must pass. Its entries were run in three parts
on d3's layout, none a whole run:

- the second whole run finished six planted copies and the clean bench before it was stopped;
- an earlier ``signoff run signoff/groundsel.toml --only faults -j 4``, stopped unfinished, had
  finished four of those six with the same results;
- the other ten were run with ``--only faults -j 5`` under a copy of the configuration that lists only
  them (not committed: ``signoff/groundsel.toml`` with the six finished ``[[fault]]`` entries taken
  out), at commit e4c32b1. It printed ``PASS faults 10 of 10 items passed, 5674 s`` (95 minutes),
  and used memory peaked at 27.4 GB.

==================== ============ ==================================================================
fault                bench items  failing runs
==================== ============ ==================================================================
brick_in_ready_gap   5 of 16      fwd_brick, conflicts, edges, faces, views, backpressure, live,
                                  resets, reset_min, workload, saturation
clear_ignored        15 of 16     saturation
clear_wins           15 of 16     saturation
conflicts_one_higher 14 of 16     resets, reset_min
core_reset_late      15 of 16     reset_min
desc_ready_in_reset  0 of 12      every run
drain_beat_bit       0 of 12      every run
dropped_never_set    14 of 16     resets, reset_min
id_bit_wrong         13 of 16     resets, reset_min, saturation
idle_stuck_high      6 of 16      tr_pass, conflicts, edges, faces, views, backpressure, live,
                                  resets, workload, saturation
negative_missed      15 of 16     saturation
positive_missed      15 of 16     saturation
proj_out_data_unheld 13 of 16     views, backpressure, reset_min
proj_out_word_bit    5 of 16      fwd_brick, conflicts, edges, faces, views, backpressure, live,
                                  resets, reset_min, workload, saturation
pslverr_never_raised 14 of 16     backpressure, resets
sticky_never_set     14 of 16     edges, saturation
clean bench          16 of 16     none; 22,111 cycles, 0.987 and 0.496 channel-steps a cycle, as the
                                  whole runs' bench check
==================== ============ ==================================================================

So every one of the sixteen faults fails the bench and the clean copy passes, but these are three
partial runs, not the faults check of a whole run, so they sign nothing off.
