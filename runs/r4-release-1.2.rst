Run r4: release 1.2
===================

Release 1.2 of the block is commit 657250d. Run r4 is its release sign-off, made from a fresh clone of
that commit beside the specification's lock, with an empty build folder and an empty HOME::

    git clone ... && git checkout 657250d
    ln -s EMPTY_FOLDER build
    make signoff SIGNOFF_RUN=r4 NUM_THREADS=8

``make signoff`` synthesized and laid out the base with its spares, built its views, and ran ``signoff
run signoff/groundsel.toml --release`` and the own checks on it. It then built revision 2 (``make
rev2``: the patched copy, its synthesis, the ECO on the base and its views), ran ``signoff run
signoff/groundsel-rev2.toml --release`` and the own checks on revision 2, compared the two GDS files
and wrote revision 2's hand-off. It took 117.3 minutes on 8 threads; a CI run shared the
machine for its first 26 minutes.

The base's final DEF and revision 2's are byte for byte those of runs b1 and e1 (MD5 ``1d494184...``
and ``6278f09b...``), so r4's layout figures are b1's and e1's.

Verdicts
--------

Excerpts; every group passed in both::

    signoff 1.6d: groundsel (block, asap7)
    PASS  lock         3 of 3 items passed, 5 s
    PASS  equiv        6 of 6 items passed, 312 s
    PASS  rtl          7 of 7 items passed, 1176 s
    PASS  slack        42 of 42 items passed, 894 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS groundsel: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff 1.6d: groundsel-rev2 (block, asap7)
    PASS  lock         2 of 2 items passed, 5 s
    PASS  equiv        6 of 6 items passed, 472 s
    PASS  frozen       9 of 9 items passed, 691 s
    PASS  rtl          7 of 7 items passed, 1237 s
    PASS  slack        42 of 42 items passed, 931 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       6 of 6 items passed, 569 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS groundsel-rev2: 32 passed; not applicable: antenna, levels

The record groups compared the runs' figures with ``signoff.csv`` (written by b1 and e1) and found them
within 2%. The lock groups compared the specification's limits, the locked testbench, its cases and
its pending list with the checkout; revision 2 runs its copy of the testbench, which the lock does not
cover.

Own checks
----------

On the base: ``make check`` (floorplan and scan targets met), ``vt-mix-final`` (SLVT 27.00% of
cells), ``gather-latency`` (BENCH PASS), ``scan-shift`` (16 chains, 2,006 shifts) and
``liberty-check`` (the model within 5 ps of the layout in every group at SS, TT and FF). On revision
2: ``vt-mix-final`` (27.00%), ``scan-shift`` (16 chains, 2,006 shifts), ``liberty-check`` (within 5 ps
at every corner), ``rev2-paths`` (new paths +274.2 ps of setup at SS, +54.4 ps of hold at FF) and
``rev2-gds-diff`` (no cell placement differs, six layers differ). Every part passed, and ``make
signoff`` ended with exit 0.

Hand-off
--------

``make handoff`` in the revision 2 build wrote 12 files and ``MANIFEST.tsv`` for commit 657250d
(clean) and run r4: the GDS (``6f7d8e8c...``), the LEF (the base's, byte for byte), the integration
netlist and the physical-verification netlist, Liberty and SPEF at SS, TT and FF, and the SDC of the
func and shift modes.

Not run here: DRC beyond the 107 windows of the sign-off's own draw, and the flow's own equivalence
checker on revision 2 (Tools notes, Functional ECO).
