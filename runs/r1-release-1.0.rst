Run r1: release 1.0
===================

Release 1.0 of the block is commit 30b165c. Run r1 is its release sign-off, made from a fresh clone
of that commit with an empty build folder and an empty HOME::

    git clone ... && git checkout 30b165c
    ln -s EMPTY_FOLDER build
    make signoff SIGNOFF_RUN=r1 NUM_THREADS=8

``make signoff`` synthesized and laid out the block from the committed files, built the views, ran
``signoff run signoff/groundsel.toml --release``, then the project's own checks and ``make handoff``.
It took 31.7 minutes on 8 threads, and every part passed. The final DEF is byte for byte the one that
run f7 signed off, so every figure of r1 equals f7's.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  slack        42 of 42 items passed, 659 s
    PASS  ir           2 of 2 items passed, 1444 s
    PASS  clocks       16 of 16 items passed, 1561 s
    PASS  routing      6 of 6 items passed, 1583 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS groundsel: 30 passed; not applicable: frozen, antenna, levels, faults

All 30 groups passed in release mode, with ``signoff/pending`` empty. The lock group compared the
locked limits, the die-area goal among them, and the record group compared 21 figures with
``signoff.csv`` (written by f7).

===================================== =========================================================
figure (r1, equal to f7)              value
===================================== =========================================================
setup, functional mode                SS +5.1 ps, TT +65.0 ps, FF +96.2 ps
hold, functional mode                 FF +4.0 ps, TT +6.6 ps, SS +7.9 ps
setup, shift mode                     SS +4.20 ns
clock                                 mean latency 275.8 ps at SS, port-register skew 8.8 ps,
                                      clock-pin slew 23.4 ps at TT
static IR drop (estimate)             2.39% VDD (16.8 mV), 1.87% VSS (13.1 mV)
power at TT on the workload           127.9 mW (estimate), 104.5 mW of it in the SRAMs
cells, area                           102,674 placed, 15,001 um2, 59.9% of the core
coverage, mutants                     99.2% lines, 98.5% branches, mutants 100%, control 85%
===================================== =========================================================

Own checks
----------

============================== ============================================================
check                          result
============================== ============================================================
``make check``                 floorplan and scan targets met; 57.8% of the core at
                               placement; die 184.896 x 275.130 um = 50,870.4 um2
``make vt-mix-final``          SLVT 27.00% of cells (limit 32%)
``make gather-latency``        BENCH PASS
``make scan-shift``            SCAN PASS: 16 chains, 1,994 shifts, on the final netlist
``make liberty-check``         PASS at SS, TT and FF, every port group within 0.7 ps
============================== ============================================================

Hand-off
--------

``make handoff SIGNOFF_RUN=r1`` wrote 12 files to ``build/groundsel/handoff/``, and its manifest
records commit 30b165c3d8bb with a clean tree and run r1:

====================== =========== ==================================================================
file                   bytes       SHA-256
====================== =========== ==================================================================
groundsel.gds          183,014,580 6bb70ccb09bab7f76896dfe873b9582d131e41c2a39acbb2a5e6f9ce59c415ff
groundsel.lef          150,896     0de990367b79e493f197f9a627837bb30465757b8c28ebc4dc988dbfd5090ec6
groundsel.v            13,104,517  817e0759a4d053f9df06e6ae6ae9bf580e1b811675dcb09c8d5979d7a8e94f23
groundsel_pv.v         56,793,111  f9bdfbaf3cd5216e524e99ce8474a21dcd82a8398e824083a16a091f47042db6
groundsel_slow.lib     2,299,350   1c51b88cb592e0aa5b2be53f71f347007f0e75a16aed2e11cd571678f9beba43
groundsel_typical.lib  2,349,387   26bd924f55f20d5aff510ab9529205b437ae09a7966162b0525e5f1700f062c7
groundsel_fast.lib     2,333,985   c4c5e1a2da4c29c6de82cc853a9ba6d450ced733f1c11c76c5d3825fc54434e0
groundsel_slow.spef    152,711,446 26b4c3521aeecbe2b451372c7593e8848446b108e79229698fb0d97707435252
groundsel_typical.spef 152,711,436 287b49746bfe688b58f9ef13fef7af85423f72d6000521adf78c4965742da149
groundsel_fast.spef    152,711,426 3f13b4b39f0e6a684557eba36fecdbb6e7608ab5061fc2ddd4952f35f45e14dd
groundsel_func.sdc     410,892     3342647345a791b15e20c5c5938fb149b9cedc240fb912b16bae632e2d4412d9
groundsel_shift.sdc    412,035     d75777cdd243a6d90f8123d50201d00c406b96d07d0dd9e7f91a2f822429e930
====================== =========== ==================================================================

Every file but the GDS has the hash that the same layout gave in the development build. The GDS
differs from that build's copy in 1,212 bytes, the times of making that the stream writes into
the library's header and each cell's.

Not run or not judged
---------------------

- The sign-off groups frozen, antenna, levels and faults were not applicable: the configuration
  freezes nothing, the kit has no antenna rules, the block holds no hardened sub-block, and no
  project fault is listed.
- The SRAMs are fakeram views: typical timing at every corner with a 10% derate, power from their
  tables plus the specification's assumed figures, no layout (LEF pins in DRC and LVS). Power and IR
  drop are estimates.
- IR drop is static, with the M9 straps as ideal sources; no bump map, dynamic drop or current
  density was judged.
- The DRC deck ran on 107 of the die's 532 windows, and markers of the 15 rules that stock blocks
  break were not judged.
- Scan: no capture or test pattern was run; ``scan_en`` is timed only by the layout's 5 ns bound.
- The GDS of the hand-off was not read back by any check beyond the sign-off's own LVS and DRC, and
  the physical-verification netlist was written but not compared with anything.
