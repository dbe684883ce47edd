Runs k1 to k30: closing at 666 ps within the base grade's bars
==============================================================

Each run is the full flow from synthesis (or from the first stage that changed) to the Vt stage with
``make vt``, on commit 73e6a08's RTL from k7 on, at 666 ps unless a row says otherwise. Timing is the
flow's own last figure at SS on extracted parasitics (the ECO and Vt stages), hold at FF. Cells are the
final DEF's, fill and taps left out, spares counted. Runs that were stopped early give the last stage
they reached. The bar is the placed-cell goal of both grades, 98,700.

======= =============================================== ============ ========== ========== ============
run     what changed                                    setup SS     hold FF    cells      stage
======= =============================================== ============ ========== ========== ============
k0      release 1.3 at 666 ps                           -19.5        +4.2       102,813    Vt
k1      output stage, entry 0 loaded by an enable       +7.2         +1.6       100,733    Vt
        (hold at SS -2.2 ps)
k2      entry 0 by a select from flops (the stage       -0.4         -8.8       101,792    Vt
        clocked 25 ps late)
k3      one port branch at -10 ps, then two groups      -1.7         +6.1       101,847    Vt
k4      clock gate on entry 0                           -41.2 (GRT)  -          -          route
k5      k3 with a setup margin of 3 ps                  -1.6         +6.2       100,993    Vt
k6      k5 with repair giving spare slack to area       -6.4         +7.1       99,870     Vt
k7      entry 0 holds the complement, entry 0 at the    +2.6         +6.9       100,710    Vt
        mean and the valids at -10 ps, BUFx16f branches
k8      k7, leaves capped at 20 registers               -            -          -          clock
k10     k7, margin 3 ps, slack to area                  -13.9 (GRT)  -          100,915    route
k11     k10, synthesis at 709 ps                        -17.8 (GRT)  -          99,979     route
k12     k7, synthesis with LVT and SLVT                 -26.9 (tree) -          100,053    spares
k13     k7, another synthesis seed                      -8.5 (GRT)   -          101,408    route
k14     k7, tree with skew on purpose                   -20.2 (tree) -          100,156    spares
k16     k7, margin 3 ps, slack to area, price of        -17.4 (GRT)  -          101,996    route
        speed 1%
k17     k16, margin 0, ECO hold margin 4 ps             -19.8 (GRT)  -          100,782    route
k18     k7, margin -10 ps                               -10.1        +17.4 SS   99,958     ECO
k20     k7's RTL and flow closed to 709 ps (setup at    +22.3        +15.0 SS   99,427     ECO
        709 ps)
k24     k13's synthesis, margin -10 ps                  -13.9 (tree) -          98,831     spares
k26     k7, skew bound 50 ps                            -5.4 (GRT)   +0.7       101,650    route
k27     k26, margin -10 ps                              -5.5 (GRT)   +3.2       100,721    route
k28     k27, no hold repair at the clock stage          -8.0 (GRT)   +3.1       99,565     route
k29     k18 with synthesis at high effort, no hold      -9.5         +12.6 SS   99,349     ECO
        repair at the clock stage
k30     k13's synthesis (seed 1), margin -10 ps, no     +0.3         +5.6       99,342     Vt
        hold repair at the clock stage, the ECO stage
        closing setup to 2 ps (commit e82b793)
k31     k30 with margin -15 ps, ECO hold margin 4 ps    -1.2 (ECO)   -          99,974     route
k32     k30 before the ECO change, ECO hold 4 ps        -1.3         +3.9       99,006     Vt
======= =============================================== ============ ========== ========== ============

Run k30 is the flow as committed in e82b793 (synthesis seed 1 in fb8bb49). A CI run from a clean
clone of b295e4e rebuilt its final DEF byte for byte (MD5 4def66c3...). Before the ECO stage
closed setup to 2 ps, the same run read -1.3 ps and +5.1 ps at FF, and its only failing ends were ``proj_out_ready`` into entry 0 (bits 23 and
22, -1.3 and -0.1 ps); the ECO stage resized cells on them and added none. The census of k30 counts
7,518 cells added after placement and 3,110 removed: 1,168 in the tree, 1,921 hold cells (947 at
register D pins, 372 on scan shift, 329 at SRAM write data, 205 at port registers, 68 elsewhere) and
4,427 setup cells. Leaving hold to the route stage raised the hold cells (1,599 in k7) while the setup
cells fell. k32 shows what an ECO hold margin of 4 ps would save (336 cells), at the cost of the hold
aim at FF; it was not taken.

Where the cells go
------------------

The same RTL gives 86,727 to 88,565 cells from synthesis by the seed and the trade-off alone, because
synthesis finds 666 ps out of reach by its own estimate (it misses by 240 to 330 ps with LVT cells) and
then aims at what is in reach, so the netlist moves with any small change. The tree builder made 1,046
to 1,684 buffers for clk with the same settings on different placements: with the 25 ps skew bound
already taken by its reserve for routing, it sometimes buys a tighter skew (12 ps) with 1,300 small
leaves, and sometimes stops at 21 ps with 880. Against release 1.3 (run c1, 96,587 cells at 709 ps),
k7's 100,710 cells come from synthesis (+2,266), placement repair (+341), the clock stage's setup and
hold repair (+1,195) and the route stage (+439).

============================== ========= ========= ========= =========
cells added by stage           c1        k7        k13       k18
============================== ========= ========= ========= =========
synthesis                      86,280    88,546    86,727    88,546
placement (ports, repair)      +6,037    +6,378    +7,007    +6,378
clock stage (tree, repair)     +2,435    +3,630    +4,983    +2,349
spares                         +1,200    +1,200    +1,200    +1,200
route stage                    +115      +554      +1,491    +1,077
ECO stage                      +520      +402      -         +408
============================== ========= ========= ========= =========

.. image:: k30_units.png

Run k30's final DEF by unit, drawn by ``flow/lib/unit_picture.py`` as ``make unit-picture`` draws it
(colours as in the README's picture): the projection output stage sits with the blur, in magenta, west
of the east edge's pins.

Sign-off on k30's layout
------------------------

``signoff run signoff/groundsel-1500.toml --only slack,clocks,electrical`` on k30's final layout (no
record, not release mode):

============== ========================= =============================================================
check          result                    figures
============== ========================= =============================================================
slack          42 of 42 passed           setup +2.6 ps at SS (``proj_out_ready`` into entry 0), +52.2
                                         at TT, +75.9 at FF; hold +10.3 ps at SS, +7.9 at TT, +4.3 at
                                         FF
electrical     13 of 13 passed
clocks         14 of 16 passed           clock-pin slew 60.431 ps at TT against 60, at
                                         ``spare_000_flop_0/CLK``, 4 of 15,143 pins over, in both modes
============== ========================= =============================================================

The worst pin is on ``clknet_leaf_76_clk``, a BUFx4 leaf of 21 registers of the projection queue, to
which the spare stage added two spare flops about 35 um from its driver. Run k33 kept spare flops
on clk off leaves driven by less than a BUFx6f. It changed the layout from the spare stage on, and the
ECO stage then ended at -2.2 ps (``proj_out_ready`` into entry 0), so it was not taken, and the item
stays open.

Faults
------

Every patch of the sixteen fault entries applies unchanged to commit 73e6a08's RTL, since none touches
the files that changed. Each was applied to a copy of the working tree and the twelve bench runs were
run at 0.709 and at 0.666 ns (outside sign-off): every patch fails the bench at both periods, with the
same number of failing runs and the same first failing run at both (first failing run: brick_in_ready_gap fwd_brick, clear_ignored saturation,
core_reset_late reset_min, desc_ready_in_reset fwd_brick, proj_out_data_unheld views, and so on).
``core_reset_late`` is still caught by one run, ``reset_min``, at both periods.

Not run in any of these: sign-off. The flow's figures have read 1.5 to 4.5 ps under sign-off's in
earlier runs (the plan, Setup and hold margins).
