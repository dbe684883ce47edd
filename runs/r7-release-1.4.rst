Run r7: release 1.4, signed off in release mode
===============================================

Release 1.4 of the block is commit 64fbb2a. It holds the RTL, testbench and flow of run d3's layout
(commit ac7813b), the views committed in b55c9ac, the sign-off configuration of 2fbb183 and d3's record
in ``signoff.csv`` (``d3-revision-3-mends.rst``); the commits after 2fbb183 change documents and run
records only. Run r7 is ``make signoff`` from a fresh clone of that commit beside the specification's
lock, with no build folder and an empty HOME::

    git clone ... && cd CLONE        # HEAD 64fbb2a, no build folder
    env -i PATH=... HOME=EMPTY_FOLDER PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... \
        make signoff SIGNOFF_RUN=r7 NUM_THREADS=8

``make`` returned 0 after 139.9 minutes of wall time: the flow to GDS and the hand-off views took 6.1
minutes, the sign-off command 132.7 and the own checks with the hand-off 1.0. Nothing else ran on the
machine.

The flow rebuilt run d3's layout: the final DEF is d3's byte for byte (MD5 ``e6cb0a34...``), and the
GDS has the SHA-256 of d3's build (``7bddd502...``). The hand-off's LEF, Liberty models at SS, TT and
FF, and the SDC files of both modes and of the 1.5 GHz grade equal the files in ``views/`` byte for byte.

Verdicts
--------

``signoff run signoff/groundsel.toml --release -j 6``, its verdict lines (``r7-signoff.txt`` has them
with the figures line)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  lock         3 of 3 items passed, 4 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 56 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 76 s
    PASS  placement    4 of 4 items passed, 154 s
    PASS  crossings    7 of 7 items passed, 191 s
    PASS  lvs          7 of 7 items passed, 676 s
    PASS  equiv        6 of 6 items passed, 2561 s
    PASS  electrical   13 of 13 items passed, 2814 s
    PASS  parasitics   3 of 3 items passed, 2816 s
    PASS  slack        42 of 42 items passed, 2820 s
    PASS  corners      11 of 11 items passed, 2821 s
    PASS  rtl          7 of 7 items passed, 3562 s
    PASS  grid         7 of 7 items passed, 5216 s
    PASS  bench        16 of 16 items passed, 5910 s
    PASS  exceptions   3 of 3 items passed, 6586 s
    PASS  constrained  19 of 19 items passed, 6586 s
    PASS  clocks       16 of 16 items passed, 6587 s
    PASS  sdc          21 of 21 items passed, 6587 s
    PASS  coverage     3 of 3 items passed, 6637 s
    PASS  routing      6 of 6 items passed, 7064 s
    PASS  macros       11 of 11 items passed, 7123 s
    PASS  gatesim      24 of 24 items passed, 7307 s
    PASS  power        4 of 4 items passed, 7361 s
    PASS  drc          3 of 3 items passed, 7803 s
    PASS  ir           2 of 2 items passed, 7852 s
    PASS  mutants      2 of 2 items passed, 7886 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       16 of 16 items passed, 76 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS groundsel: 31 passed; not applicable: frozen, antenna, levels

**Release 1.4 is signed off in release mode.** The record check found each of the 22 recorded figures
equal to run d3's row in ``signoff.csv``. Every figure of the report (``report.json``, 109 figures)
equals d3's, except the RTL simulation's own run time (9.4 s against 8.3 s). The main figures:

========================================== ==========================================================
figure                                     r7 (equal to d3)
========================================== ==========================================================
setup at SS, TT, FF (func)                 +8.3, +76.5, +103.9 ps
hold at FF, TT, SS (func)                  +2.1, +5.9, +8.0 ps
setup in shift mode at SS                  +4.28 ns
power at TT, outside the macros            120.9 mW, 16.4 mW; leakage 2.70 mW
cell area, placed cells, synthesized cells 13,312 um2, 96,366, 85,154
utilization                                56.4%
wire length                                877,544 um
clock latency, skew, clock-pin slew        287.3 ps at SS, 29.7 ps, 26.6 ps
port-register skew, clk at SS              15.2 ps
static IR drop                             2.35% VDD (16.5 mV)
coverage                                   99.21% lines, 98.80% branches
mutants                                    29 of 30, and 18 of 20 of the control logic (survivors 1,
                                           92 and 103, as in d3)
rtl equivalence                            passes; 1,351 of 47,216 compare points rest on 20,000
                                           random cycles (the command's note)
bench figures                              0.987 and 0.496 channel-steps per cycle at 4 lanes; 300
                                           cycles for 300 one-step descriptors
========================================== ==========================================================

The faults check ran ``make bench`` in each of its sixteen planted copies and in a clean copy: every
planted copy exited with 2 and printed ``FAIL``, and the clean copy passed, in 76 s. The command notes
that its copies lack 44 built files of over 1 MB, since the project with its build is over 3 GB; the
testbench builds again from the sources in each copy.

Memory
------

The machine's used memory, sampled every 30 s over the whole run, peaked at 22.3 GB of 47 GB
(07:48, 99 minutes into the sign-off, after the bench check had ended).

Own checks and hand-off
-----------------------

The own checks ran after the sign-off and all passed:

- ``make check``: 896 pins against ``flow/groundsel/pins.tsv``, 16 chains (15 on ``clk``, one of 520
  flops on ``pclk``), 55.3% of the core at placement;
- ``vt-mix-final``: 27.00% SLVT, at most 32%;
- ``gather-latency``: BENCH PASS;
- ``scan-shift``: 16 chains, 2,040 shifts, each chain's length and polarity as expected;
- ``liberty-check``: the models within 5 ps of the layout in every group at SS, TT and FF.

``make handoff`` wrote the 13 files of commit 64fbb2a (clean) with the manifest, run r7::

    groundsel-1500_func.sdc   391682  38daa4b540df1544e3d1bba20c96b1eef2a3ffe6dc236137e142c0658ad26f75
    groundsel.gds          181416274  7bddd50202c735211b5a8cff2778b36d75df7efe63463186d06457790bddcd06
    groundsel.lef             150913  071f59a75cf40b5ebfe48f05a44bbfaa8b83464b69c0297011e7c3619f0c94fb
    groundsel.v             12455908  de9469ec79a8ed480a9332ac23f5a577521e5ca3d5593be6bf18557ea542e419
    groundsel_fast.lib       2341621  b67dc24ae8c38a83a1b81414e8e7012d760e11dd7df3dbc20fe40d6faa6bf36b
    groundsel_fast.spef    144502547  8a4385775a7fdcb03508eb753ba9f2ef1026f582ee910d91a513168b22427100
    groundsel_func.sdc        391682  bb463212fb0597ef8a0b9cd2d88b5f27f47659c934dd33374d7e35a13c28c4df
    groundsel_pv.v          59543147  e90c4563cf93006081b0c1301ea6ab1a968c99e93a40b7c5e845a2ea88b272ee
    groundsel_shift.sdc       392823  dffecadd77bd0145b123af31ee8a879c1b6a73ccd2c284b63b0cc446347e2ec1
    groundsel_slow.lib       2305991  25f518f6ecffa52ba1f2985c0f988d9ad91c8a3f2348851505c2b57024438af8
    groundsel_slow.spef    144502555  28485502b87f4a5907c142419a46aa0bc6d381d4efc66bf387d7a0ff843bfe88
    groundsel_typical.lib    2346796  30ee1cc69f969f8a291354637ed1da0ca990dcfa3ecf80873ce6224b393ed177
    groundsel_typical.spef 144502559  2cc66782f0a5d2f9117fa097a17a588a3af538ed301f765e60c0e21211b954b4

The LEF's digest equals that of release 1.3's hand-off (run r6): release 1.4 keeps release 1.2's
abstract.

After r7, the clean-clone CI run of 46b74d7 (``.ci/run`` with an empty HOME, the commit that adds this
record to 64fbb2a's tree, documents only) passed in 42 minutes with nothing beside it. It rebuilt the
same final DEF, both equivalence checks ended EQUIVALENT, and scan shift passed 16 chains with 2,040
shifts.

What r7 did not do
------------------

It ran no DRC on windows beyond the sign-off's own 107 of 532, no scan capture or test pattern, and
judged nothing that the README lists as open. The aims of +12 ps of setup and +2.8 ps of hold at FF
stay missed (+8.3 and +2.1 ps); the goals, which rank above them, are met.
