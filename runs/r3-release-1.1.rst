Run r3: release 1.1
===================

Release 1.1 of the block is commit c054cef (a local tag ``v1.1`` named it; tags do not land, so the commit is its name). Run r3 is its release sign-off. It was made
from a fresh clone of that commit beside the specification's lock, with an empty build folder and an
empty HOME::

    git clone ... && git checkout c054cef
    ln -s EMPTY_FOLDER build
    make signoff SIGNOFF_RUN=r3 NUM_THREADS=8

``make signoff`` synthesized and laid out the block from the committed files and built the views. It
then ran ``signoff run signoff/groundsel.toml --release``, the project's own checks and ``make
handoff``, in 77.1 minutes on 8 threads, while two drc runs of 4 threads each shared the machine
(``r3-drc-windows.rst``). The synthesized netlist and the final DEF are byte for byte those of run f9,
so r3's figures are f9's (``f9-placed-cells.rst``; the sign-off's 103 figures of r3 were compared with
f9's in ``signoff.csv``, and the three that both hold agree).

An earlier attempt of the same run, from a clone that did not lie beside the lock and on the
Makefile's default of 4 threads, gave the same verdict with the lock group not applicable, the same
final DEF and the same twelve hand-off hashes, in 61.6 minutes.

Verdict
-------

::

    PASS  rebuilt      6 of 6 items passed, 6 s
    PASS  lock         3 of 3 items passed, 6 s
    PASS  equiv        6 of 6 items passed, 470 s
    PASS  lvs          7 of 7 items passed, 1226 s
    PASS  rtl          7 of 7 items passed, 1625 s
            note: not a full proof: 1349 of 46869 compare points rest on 20000 random cycles
    PASS  slack        42 of 42 items passed, 1930 s
    PASS  drc          3 of 3 items passed, 2510 s
            note: the deck ran on 107 of the die's 532 windows; --seed draws others
            note: 76850 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 3219 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS groundsel: 30 passed; not applicable: frozen, antenna, levels, faults

(an excerpt: every one of the 30 groups passed). The lock group compared the specification's limits
and the locked testbench, its cases and its pending list with the checkout. The goals group holds the
specification's throughput and die area and the project's release 1.1 goals: power, power outside the
macros, cell area, placed cells and leakage. The record group compared 22 figures with ``signoff.csv``
(written by f9).

===================================== ============ ============ ================
figure (sign-off of r3)               r1           r3 (= f9)    release 1.1 goal
===================================== ============ ============ ================
placed cells (fill and taps not)      102,674      96,591       at most 97,500
cell area                             15,001 um2   13,171 um2   at most 14,250
power at TT, workload                 127.9 mW     120.6 mW     at most 126.7
power outside the macros              23.4 mW      16.1 mW      at most 22.2
leakage                               2.83 mW      2.70 mW      at most 2.83
setup slack at SS                     +5.1 ps      +12.3 ps     -
hold slack at FF                      +4.0 ps      +2.8 ps      -
static IR drop, VDD (estimate)        -            2.36 %       -
===================================== ============ ============ ================

Own checks and hand-off
-----------------------

============================== ============================================================
check                          result
============================== ============================================================
``make check``                 floorplan and scan targets met; 55.3% of the core at placement;
                               16 chains (15 on clk of 965 or 966 flops, 1 on pclk of 518)
``make vt-mix-final``          SLVT 27.00% of cells (limit 32%)
``make gather-latency``        BENCH PASS
``make scan-shift``            SCAN PASS: 16 chains, 1,996 shifts, on the final netlist
``make liberty-check``         PASS at SS, TT and FF; every port group within 0.8 ps (SS),
                               0.6 ps (TT) and 0.4 ps (FF)
``make handoff``               12 files of commit c054cef (clean), sign-off run r3
============================== ============================================================

The GDS in the hand-off has SHA-256 fe7526d7...600cf. Both attempts wrote the same twelve files, byte
for byte, so with the GDS's fixed header times the manifest repeats as a whole from build to build.

Not run in r3: ``make equiv-fails`` and the DRC windows beyond the 107 that sign-off drew, which are
not part of ``make signoff``. The drc check on further seeds is in ``r3-drc-windows.rst``.
