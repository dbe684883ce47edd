Run r6: release 1.3, signed off in release mode
===============================================

Release 1.3 of the block is commit f291aa2. It holds the RTL, testbench, flow and views of 9e8772d, the
commit that run r5 tried to sign off, with run records, notes, fault patches rebased without offsets,
and ``-j 6`` for the sign-off command in ``make signoff`` (``r5-release-1.3.rst``). Run r6 is
``make signoff`` from a fresh clone of that commit beside the specification's lock, with an empty
build folder and an empty HOME::

    git clone ... && git checkout f291aa2
    ln -s EMPTY_FOLDER build
    env -i PATH=... HOME=EMPTY_FOLDER PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... \
        make signoff SIGNOFF_RUN=r6 NUM_THREADS=8

``make`` returned 0 after 125.6 minutes of wall time: the flow to GDS and the hand-off views took 9.6
minutes, the sign-off command 114.2 and the own checks with the hand-off 1.8.

The flow rebuilt run c1's layout: the final DEF is c1's byte for byte (MD5 ``10eb5f1a...``), as it was
in r5, and the GDS has r5's SHA-256 (``172d9db5...``). The hand-off's LEF, Liberty models at SS, TT
and FF, and the SDC of both modes equal the files in ``views/`` byte for byte.

Verdicts
--------

``signoff run signoff/groundsel.toml --release -j 6``, excerpt of its output::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    7 of 7 items passed, 71 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 100 s
    PASS  crossings    6 of 6 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 671 s
    PASS  grid         7 of 7 items passed, 762 s
    PASS  lvs          7 of 7 items passed, 1248 s
    PASS  placement    4 of 4 items passed, 1557 s
    PASS  coverage     3 of 3 items passed, 1843 s
    PASS  electrical   13 of 13 items passed, 1909 s
    PASS  parasitics   3 of 3 items passed, 1912 s
    PASS  slack        42 of 42 items passed, 1917 s
    PASS  corners      11 of 11 items passed, 1918 s
    PASS  bench        16 of 16 items passed, 1939 s
    PASS  rtl          7 of 7 items passed, 2087 s
    PASS  macros       11 of 11 items passed, 2402 s
    PASS  power        4 of 4 items passed, 2425 s
    PASS  gatesim      24 of 24 items passed, 3857 s
    PASS  exceptions   3 of 3 items passed, 3900 s
    PASS  constrained  19 of 19 items passed, 3900 s
    PASS  clocks       16 of 16 items passed, 3900 s
    PASS  sdc          21 of 21 items passed, 3902 s
    PASS  ir           2 of 2 items passed, 3911 s
    PASS  routing      6 of 6 items passed, 4155 s
    PASS  drc          3 of 3 items passed, 4649 s
    PASS  mutants      2 of 2 items passed, 4681 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       16 of 16 items passed, 2165 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS groundsel: 31 passed; not applicable: frozen, antenna, levels

**Release 1.3 is signed off in release mode.** The record check found every figure equal to run c1's
row in ``signoff.csv``. The figures of the report, all equal to c1's:

========================================== ==========================================================
figure                                     r6
========================================== ==========================================================
setup at SS, TT, FF (func)                 +13.0, +72.6, +103.5 ps; ``proj_out_ready`` binds
hold at SS, TT, FF (func)                  +3.3, +6.3, +3.8 ps
power at TT, outside the macros            120.84 mW, 16.34 mW; leakage 2.72 mW
cell area, placed cells                    13,264 um2, 96,587
wire length                                880,270 um
clock-pin slew at TT                       50.7 ps (at most 60)
port-register skew, clk at SS              17.4 ps (at most 35.45)
static IR drop                             2.36% VDD, 1.85% VSS
coverage                                   99.19% lines, 98.50% branches
mutants                                    29 of 30, and 18 of 20 of the control logic
========================================== ==========================================================

Faults
------

Each of the sixteen ``[[fault]]`` entries failed the testbench in its planted copy, with the run and
the first failure of each (excerpt, cut at the clock cycle)::

    clear_wins           saturation    FAIL saturated (write of 1 to SATURATED under continuous saturation
    clear_ignored        saturation    FAIL saturated (sticky SATURATED, clk cycle 6803
    positive_missed      saturation    FAIL saturated (saturation_high_fwd, clk cycle 3065
    negative_missed      saturation    FAIL saturated (saturation_low_fwd, clk cycle 6013
    sticky_never_set     edges         FAIL saturated (edges_fwd, clk cycle 4137
    id_bit_wrong         resets        FAIL apb (rst_n during forward traffic, clk cycle 2868
    conflicts_one_higher resets        FAIL apb (rst_n during forward traffic, clk cycle 2840
    dropped_never_set    reset_min     FAIL status (rst_n in cycle 0 of a KERNEL crossing, clk cycle 28228
    core_reset_late      reset_min     FAIL status (STATUS read in the first pclk cycle of rst_n, ...
    desc_ready_in_reset  fwd_brick     FAIL desc (start, clk cycle 2
    brick_in_ready_gap   fwd_brick     FAIL order (fwd_brick, clk cycle 1773
    drain_beat_bit       fwd_brick     FAIL brick_out (fwd_brick, clk cycle 3179
    proj_out_word_bit    fwd_brick     FAIL proj_out (fwd_brick, clk cycle 2585
    proj_out_data_unheld views         FAIL proj_out (small_views_fwd, clk cycle 12555
    pslverr_never_raised backpressure  FAIL apb (drain during a fill, clk cycle 7720
    idle_stuck_high      tr_pass       FAIL status (tr_pass, clk cycle 2529

``core_reset_late`` failed one check only (``reset_min: 1 failures``): the read in the trial that
asserts ``rst_n`` 20 ps after a ``pclk`` edge, the only trial that catches it (Groundsel top-level testbench,
section Faults the bench was seen to catch).

Memory
------

With ``-j 6`` the faults check built at most six testbenches at once. The machine's used memory,
sampled every 15 s over the whole run, peaked at 37.4 GB of 47 GB. Before r6, and for its first 40
minutes beside it, a faults-only run on the same commit (``signoff run --only faults -j 6``, run fj6)
passed 16 of 16 in 2,373 s, with 4.1 GB in its largest process and 40.8 GB used on the machine at
the peak, when r6's synthesis and placement ran with it. No other job ran during r6's faults check.

Own checks and hand-off
-----------------------

The own checks ran after the sign-off and all passed: ``make check`` (896 pins against
``flow/groundsel/pins.tsv``, 16 chains, 55.2% utilization), ``vt-mix-final`` (28.58% SLVT),
``gather-latency`` (BENCH PASS), ``scan-shift`` (16 chains, 2,024 shifts) and ``liberty-check``
(every group within 5 ps at SS, TT and FF). ``make handoff`` wrote the 12 files of commit f291aa2
(clean) with the manifest, run r6::

    groundsel.gds          180412924  172d9db57c9cb59c3378e4edc149c10e62b810523438cecb443e9d1e9caef565
    groundsel.lef             150913  071f59a75cf40b5ebfe48f05a44bbfaa8b83464b69c0297011e7c3619f0c94fb
    groundsel.v             12477820  619623fb38b5a205911281b20c26a451949bc49f96c86be7c9b6fd00f1fecb72
    groundsel_pv.v          59719956  bb5a7e9499f78ce276bb8e2b5bc02d3d7ad40f4ce4025ff1c6ca191376c4f464
    groundsel_slow.lib       2354894  593875ac627c59a8c98bc99bcdf244965ab858d7ce066bd04255a17148d58b8f
    groundsel_typical.lib    2342152  1f15cfd8f782be11bc0e6b46489ffa06fe4eb2763a8e4ad0876dd6f99527c34a
    groundsel_fast.lib       2320607  33b33a16b34a25934d3d57322816919120a6296459658859a4548c228d937be5
    groundsel_slow.spef    145995814  2aa4bca80f4a0b5d819ea1191fc7ef6c7c6b5a16e93912671f35b32e45524731
    groundsel_typical.spef 145995863  c8ad04ec444ebef3c0185d3585587133b6f0f1b7f06fbe1f4ffb41be8d45789a
    groundsel_fast.spef    145995861  851541470c991ddaf0887a06002646cd661816e1626ea55fb2bc02cc7270f4c0
    groundsel_func.sdc        389511  5cae7a35017b84dd1abf925669768dd07da6b7b82272820c4468326941e7eb9d
    groundsel_shift.sdc       390639  0a203387855d1769a2b95d772144a19dcb1bf192a54790b68b4316a01dcb7179

What r6 did not do
------------------

It ran no DRC draw beyond the sign-off's own (the seven draws on this layout are in
``c1-drc-windows.rst``), no scan capture or test pattern, and judged nothing that the README lists as
open.
