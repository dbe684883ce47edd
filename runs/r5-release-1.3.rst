Run r5: release 1.3, not completed
==================================

Release 1.3 of the block is meant to be commit 9e8772d. Run r5 is ``make signoff`` from a fresh clone of
that commit beside the specification's lock, with an empty build folder and an empty HOME::

    git clone ... && git checkout 9e8772d
    ln -s EMPTY_FOLDER build
    make signoff SIGNOFF_RUN=r5 NUM_THREADS=8

A first attempt stopped when the machine's disk filled, 23 minutes in. The folders were emptied and the
run started again from an empty build folder. That second attempt is run r5.

The flow rebuilt run c1's layout: the final DEF is c1's byte for byte (MD5 ``10eb5f1a...``), and so are
the placed DEF and every stage from the floorplan on, although c1 ran at 6 threads and r5 at 8.

Verdicts
--------

``signoff run signoff/groundsel.toml --release`` passed every group that it finished, in 3,701 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 6 s
    PASS  bench        16 of 16 items passed, 508 s
    PASS  mutants      2 of 2 items passed, 763 s
    PASS  slack        42 of 42 items passed, 1178 s
    PASS  gatesim      24 of 24 items passed, 1989 s
    PASS  rtl          7 of 7 items passed, 2132 s
    PASS  drc          3 of 3 items passed, 2479 s
    PASS  clocks       16 of 16 items passed, 3612 s
    PASS  ir           2 of 2 items passed, 3701 s
    PASS  goals        9 of 9 items passed, 0 s
    Killed

It was then judging the sixteen fault entries, and built a testbench for each planted copy at once. The
kernel ran out of memory (``Out of memory: Killed process ... (cc1plus)``, about 4 GB each) and killed
the sign-off command. So the faults and record checks gave no verdict, and the run printed no SIGNOFF
line: **release 1.3 is not signed off in release mode.** The faults that had finished before the kill
failed the testbench as they should, but some builds were killed too, and a crash is no catch, so none
of that counts. Each of the sixteen patches was seen to fail the bench on the sources of 9e8772d outside
sign-off (run v1), and twelve in a faults-only sign-off run on the same bench before the first-cycle
CORE_RESET reads were added (the other four were stopped unfinished).

``make signoff`` now passes ``-j 6`` to the sign-off command, so that at most six checks run at once.

The own checks ran after the sign-off and all passed: ``make check`` (pins against the table, 16
chains), ``vt-mix-final`` (28.58% SLVT), ``gather-latency``, ``scan-shift`` (16 chains, 2,024 shifts)
and ``liberty-check`` (every group within 5 ps at SS, TT and FF). ``make handoff`` wrote the 12 files
of commit 9e8772d (clean) with the manifest, run r5: GDS SHA-256 ``172d9db5...``.

The run took 82.7 minutes of wall time. Beside it ran the testbench builds of run v1, up to three at
once, which took memory too. What is left: a whole ``make signoff`` of the release
commit, whose faults and record checks must pass.
