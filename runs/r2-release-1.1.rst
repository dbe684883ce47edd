Run r2: release 1.1
===================

Release 1.1 of the block is commit 21cff0f. Run r2 is its release sign-off. It was made from a fresh
clone of that commit, with an empty build folder and an empty HOME::

    git clone ... && git checkout 21cff0f
    ln -s EMPTY_FOLDER build
    make signoff SIGNOFF_RUN=r2 NUM_THREADS=8

``make signoff`` synthesized and laid out the block from the committed files and built the views. It
then ran ``signoff run signoff/groundsel.toml --release``, the project's own checks and ``make
handoff``, in 35.2 minutes on 8 threads. The synthesized netlist and the final DEF are byte for byte
those of run f8, so r2's figures are f8's (``f8-recovery.rst``).

Verdict
-------

::

    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  lock         3 of 3 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  lvs          7 of 7 items passed, 559 s
    PASS  slack        42 of 42 items passed, 706 s
    PASS  rtl          7 of 7 items passed, 758 s
    PASS  drc          3 of 3 items passed, 1000 s
    PASS  ir           2 of 2 items passed, 1676 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail placed_cells: 1.0568e+05 (at most 97500) [open: 105,682 placed cells ...]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL groundsel (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

All 29 groups that judge the specification passed, and the record group compared 22 figures with
``signoff.csv`` (written by f8). The goals group failed on one item, the project's placed-cell goal
for release 1.1, which ``signoff/pending`` lists. Release mode admits nothing open, so the verdict
is FAIL where the same layout gave OPEN in f8, and ``make signoff`` exits with an error. The other
eight goal items pass. They are the specification's throughput and die area, and the power, power
outside the macros, cell area and leakage goals of release 1.1.

Own checks and hand-off
-----------------------

============================== ============================================================
check                          result
============================== ============================================================
``make check``                 floorplan and scan targets met; 56.6% of the core at placement
``make vt-mix-final``          SLVT 25.90% of cells (limit 32%)
``make gather-latency``        BENCH PASS
``make scan-shift``            SCAN PASS: 16 chains, 1,996 shifts, on the final netlist
``make liberty-check``         PASS at SS, TT and FF, every port group within 0.8 ps
``make handoff``               12 files of commit 21cff0f (clean), sign-off run r2
============================== ============================================================

The GDS in the hand-off has SHA-256 2e8dc63a...bcc8. That is the hash of the GDS that the f8
checkout streamed again from the same DEF, so with the fixed header times the manifest repeats from
build to build.

Not run: ``make equiv-fails``, which is not part of ``make signoff``. Run on f8's checkout, its
placed case ended with no answer (README, What is open).
