Run d3: revision 3 with its defects mended, closed at 709 ps
=============================================================

Run d3 is the layout of release 1.4: revision 3's RTL with the mends of Groundsel design review,
section Revision 3 mends, laid out by the flow at 709 ps (``FLOW_CONFIG`` = ``groundsel``, commit
ac7813b for RTL and flow; views committed in b55c9ac). ``signoff run signoff/groundsel.toml --record``
was run on it four times, at commits 06a5fe4, e4c32b1, 5ed1993 and 2fbb183, whose changes since
ac7813b touch no input of the layout. The fourth gave SIGNOFF PASS and wrote the record.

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
  reset through the command crossing cycle by cycle showed that the request could pulse (design review, D1).
- d2 (with the request gate) showed in sign-off that the testbench had 17 runs and reached inside the
  design, which sign-off refuses, and that the new gate was an unlisted crossing. The clean-clone CI run
  of the same tree then found the synthesized netlist INCONCLUSIVE against the RTL in the equivalence
  check: with 19 entries, the blur input FIFO's read could name an entry that does not exist. The
  FIFO's read became an AND-OR over the entries, and d3 is the layout of that RTL.

Synthesis moves the count by several hundred cells with any change to the RTL, so the three layouts
differ by up to 957 cells and 9.7 ps of setup for changes of a few gates.

Sign-off
--------

The fourth whole run, ``signoff run signoff/groundsel.toml --record -j 6`` at 2fbb183 in a checkout
holding d3's build (final DEF MD5 e6cb0a34...), with nothing else on the machine, ended::

    PASS  faults       16 of 16 items passed, 74 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS groundsel: 30 passed; not applicable: frozen, antenna, levels, record

It took 145 minutes (the last check, mutants, ended at 8,682 s), and used memory, sampled every 30 s,
peaked at 22.8 GB of 47. Its figures replace c1's in ``signoff.csv``. It is not a release-mode run:
``make signoff`` from a clean clone is still to run.

The three runs before it reached no verdict:

- The first, at 06a5fe4, ran beside the clean-clone CI run of b55c9ac. The kernel's out-of-memory
  killer stopped the sign-off command (9.8 GB) in the faults check, with the first six planted copies
  building.
- The second, at e4c32b1, ran with nothing else on the machine. Used memory was about 25 GB while six
  copies compiled, and reached 44.0 of 47 GB when the first six ran their benches. Those six and the
  clean bench finished. The sign-off command (10.2 GB) was stopped 227 minutes into the run, while the
  second six were building.
- The third, at 5ed1993 with ``-j 4``, was stopped after 119 minutes, having passed rebuilt,
  lock, size, structure, design, placement, crossings, grid, equiv and lvs. At the time the faults
  check still ran the sign-off bench check's runs in each planted copy, about half an hour a copy, so
  its sixteen copies at four a time would have taken about three hours more. Each fault entry now runs
  ``make bench`` in its copy instead (section Faults), and the fourth run used that configuration.

Every check but faults and record ran to the end in the first, second and fourth runs, passed, and read
the same figures:

============== ============================================================================================
result         checks
============== ============================================================================================
passed         rebuilt, lock, size, structure, placement, design, crossings, equiv, grid, lvs, parasitics,
               electrical, slack (42 of 42), corners, rtl, exceptions, constrained, clocks (16 of 16), sdc,
               power, bench, routing, ir, macros, gatesim (24 of 24), coverage, drc, mutants, goals (9 of 9)
not applicable frozen, antenna, levels; record in the fourth run, which wrote it
faults         passed in the fourth run (16 of 16); stopped in the first two (section Faults)
============== ============================================================================================

``make signoff`` gives the sign-off command ``-j 6`` again (it had been ``-j 4`` for the memory of the
old faults check).

Figures read from the reports (``build/signoff/groundsel`` of each run, the same in the three that got
this far; the fourth run's are in ``signoff.csv``):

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
EQUIVALENT on both netlists (20 and 21 s). The clean-clone CI run of eff273c, with nothing beside it,
passed in 42 minutes, rebuilt the same final DEF, ended EQUIVALENT on both netlists (25 and 26 s), and
its scan shift simulation passed 16 chains with 2,040 shifts.

Not run in d3: ``make signoff`` in release mode from a clean clone (run r7 did it on 64fbb2a and
rebuilt this layout, ``r7-release-1.4.rst``), and DRC on other seeds.

Faults
------

The faults check plants each of its sixteen faults in a copy of the project, beside a clean copy. Up to
the third run each entry named the sign-off bench check, which must fail on the planted copy and pass
on the clean one. The sign-off bench's runs take about half an hour a copy (about 36 minutes a wave of
copies, 31 to 34 minutes for the clean bench alone), which made the faults check about three hours at
four copies a time and ran the machine out of memory at six. From 2fbb183 each entry runs the
testbench's twelve runs in its copy (``make bench``), which must fail and print a failing run, while the
clean copy passes all twelve.

In the fourth whole run the faults check passed 16 of 16 in 74 s, and each planted copy failed the runs
in the last column below, the same runs that the sign-off bench check failed on the earlier
configuration. ``signoff run signoff/groundsel.toml --only faults -j 2`` on the new configuration (at
c2163b2) had given the same 16 of 16, with the same failing runs, in 203 s.

Under the earlier configuration the entries were run in three parts, none a whole run: the second whole
run finished six planted copies and the clean bench; an earlier ``--only faults -j 4`` run, stopped
unfinished, four of those six; and ``--only faults -j 5`` under a scratch copy of the configuration
that listed only the other ten (not committed), at e4c32b1, printed ``PASS faults 10 of 10 items
passed, 5674 s`` with used memory at 27.4 GB at most. The bench items column is theirs.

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

In the fourth run's clean copy ``make bench`` passed all twelve runs.
