Runs k1 to k48: closing at 666 ps within the base grade's bars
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
k34     k30's placement; SRAM clock feeds sought to     -4.8         +2.5       99,655     ECO
        150 um, spare flops barred from leaves under
        a BUFx6f, ECO hold 3 ps inside and 7 at ports
k35     k34, tree leaves aimed at 45 ps of slew          -14.6        +3.1       98,739     ECO
k36     k30's routed layout, ECO hold 3 ps inside and    +0.3         +2.9       98,951     ECO
        7 ps at ports
k37     k36, hold at global route to 1 ps                -1.0         +3.0       98,833     ECO
k38     k36, spare links on weak leaves 40 um further,   -2.8         +2.7       99,862     ECO
        scan leaf groups ordered by arrival at FF
k39     k40, SRAM feeds to 150 um, the buffer beside a   -3.1         +2.8       99,290     Vt
        far feed
k40     k30's tree, spare links on weak leaves 40 um     -3.9         +3.0       98,804     Vt
        further, hold at global route to 1 ps, ECO
        hold 3 ps inside and 7 ps at ports
k40b    k40's ECO stage again, with the projection       +2.4         +3.0       98,806     Vt
        port's branch buffers sized
k41     k40b, hold at global route to 0 ps               +2.7         +2.6       98,772     Vt
k42     k40b, ECO hold 2 ps inside and 6 at ports        +2.4         +2.0       98,731     Vt
k43     k40b, SRAM feeds sorted by what setup allows     -0.6         +2.4       99,086     Vt
k44     k43, sink clusters of up to 48 and 80 um         -            -          100,967    route
k45     k43, SRAM advance up to 90 ps                    +3.0         -          99,267     Vt
k46     k40b without setup repair at the clock stage     -1.3         -          100,400    ECO
k47     k40b, hold at global route to 0 ps, ECO hold 2   +2.7         +2.1       98,692     Vt
        ps inside and 6 ps at ports
k48     k47, ECO hold by class of end (commit 681a3f8)   +2.7         +4.1       98,861     Vt
k50     k48 with synthesis seed 2                        -            -          100,021    route
k51     k48 with synthesis seed 3                        -6.7         +4.0       98,835     ECO
k52     k48, the arbiter's six gates and each bank's     -            -          -          clock
        five on one branch buffer per group
k54     k48's flow closed to 709 ps (``FLOW_CONFIG=      +5.6 (709)   +3.4       98,106     Vt
        groundsel``, synthesis at 709 ps too)
k55     k48 with the ECO's hold 0.5 ps harder at         +2.7         +3.5       98,817     ECO
        registers and 1 ps at SRAMs (not 1 and 2)
k56     k48, the arbiter's w2 and h gates and each       -6.9         +5.0       100,350    ECO
        bank's delta gate on early branches (-25 and
        -20 ps at SS)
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

Sign-off on k48's layout
------------------------

``signoff run signoff/groundsel-1500.toml --only slack,clocks,electrical`` on k48's final layout (no
record, not release mode; the clocks check took 86 minutes):

============== ========================= =============================================================
check          result                    figures
============== ========================= =============================================================
slack          42 of 42 passed           setup +4.3 ps at SS (``s1_fraction[0]`` of stepper 0 into lane
                                         2's ``along_u[31]``), +55.0 at TT, +78.2 at FF; hold +6.2 ps
                                         at SS, +4.7 at TT, +1.7 at FF (the arbiter's ``w2_fields_n``
                                         into ``h_addr[43]``)
electrical     13 of 13 passed
clocks         16 of 17 passed           every clock item passes: clock-pin slew 45.6 ps at TT (limit
                                         60), latency 261.9 ps at SS, skew 27.9 ps, port-register skew
                                         15.1 ps; the one failing item is the pending row for k30's
                                         slew, under which nothing fails now, so the row is removed
============== ========================= =============================================================

The spare flops' links on weak leaves counting 40 um further (commit 681a3f8) took k30's slew item
away: no spare flop sits on a BUFx4 leaf far from its driver.

A CI run from a clean clone of 681a3f8 (``.ci/run`` with an empty HOME, passed in 1,876 s) rebuilt k48's
ECO-stage DEF byte for byte (MD5 5dfc438e...).

Hold margins by class of end (runs k34 to k48)
----------------------------------------------

In k30 the ECO stage padded every end under 7 ps at FF to 7 ps, a margin set for the port paths, and
that took 512 of its 1,921 hold cells. Sign-off's hold at FF against the flow's last figure, end by end
(every end the flow reads within 15 ps; sign-off's ``timing/func/FF/sta.tsv`` against the flow's
timing of its final database on its own extraction):

============================ ======= ========== ========== ========== ==============================
ends                         run     ends       worst      5th pct.   ends under 6 ps in the flow
============================ ======= ========== ========== ========== ==============================
SRAM inputs                  k30     388        -4.19      -3.33      none
                             k47     488        -4.07      -3.28      67, worst -3.10
register D pins              k30     1,194      -2.85      -1.82      none
                             k47     1,529      -3.12      -2.14      212, worst -2.79
scan inputs (SI)             k30     2,198      -3.44      -0.92      none
                             k47     2,300      -3.10      -1.05      123, worst -2.42
port paths                   k30     70         -2.40      -1.13      2, worst -0.10
                             k47     94         -1.74      -1.50      10, worst +0.15
============================ ======= ========== ========== ========== ==============================

Run k47 padded to 2 ps inside and 6 ps at the ports, and ``signoff run signoff/groundsel-1500.toml
--only slack`` on its layout failed hold at FF by 0.16 ps at one SRAM input (``g_bank[6]``'s
``wd_in[32]`` from ``sum[32]``), with setup at +4.3 ps at SS. Commit 681a3f8 (run k48) pads by class:
3 ps, with the hold uncertainty at the register clock pins 1 ps and at the SRAM clock pins 2 ps harder
for the repair alone, so SRAM inputs reach 5 ps, register inputs 4 ps and output ports 3 ps in the
flow. Hold at global route goes to 0 ps (the ECO stage mends what extraction moves); from 3 ps to 1 ps
that saved 118 cells (k36 against k37), and from 1 ps to 0 ps 34 and 39 (k40b against k41, k42 against
k47).

The same ECO stage sizes the projection port's branch buffers on extracted wires. Entry 0's paths in
(``proj_out_ready``) and out share about 8 ps of slack at 666 ps; the clock stage's offset, set on
placement estimates, left k40 at -3.9 ps into entry 0 (+12.1 ps out), which the ECO's own repair could
not mend. Trying BUFx16f down to BUFx6f on each branch whose registers end a setup path under the margin
and keeping the drive with the best of the least of setup in and out and hold in and out, entry 0's
branch took a BUFx8 (+3.9 ps in, +2.7 ps out, hold +3.8 ps at FF in k48) and the valids' a BUFx10.

Run k48's census: 1,440 hold cells (register D pins 664, SRAM write data 310, scan shift 240, port
registers 165, SRAM address and enables 26, other 35), 4,427 setup cells and 1,168 clock buffers;
98,861 placed cells, 161 over the bar.

Tried and not taken, each with its cause read from the run:

- SRAM clock feeds sought up to 150 um (k34, k39, k43, k45). Banks 2 and 3 still took the level-5 net
  of k30 (+12 and +14 ps at FF): timing every candidate showed that the nets between that level and
  the level-4 trunks are leaf nets, which come later, not earlier, and a level-4 trunk brings a macro
  forward by more than its setup slack allows. Feeding a far macro straight from a trunk slowed the
  trunk's other registers (k34, -31 ps at the clock stage against -11 ps).
- Spare flops barred from weak leaves (k34): a spare's shift input landed on the output of
  ``u_proj.u_queue.count[0]``, -102 ps at the spare stage. A 40 um penalty on those links instead
  keeps the links near (k40 on).
- Scan leaf groups ordered by falling arrival at FF (k38): the longer shift wires loaded register
  outputs (global route -53.7 ps against -32.3 ps in k30), and the route stage padded 2,206 ends.
- Tree leaves aimed at 45 ps of slew (k35) or sink clusters of up to 48 registers and 80 um (k44): the
  builder made more leaves, not fewer (1,175 and 1,180 against 836).
- No setup repair at the clock stage (k46): global route started at -167.8 ps, and after the route
  stage the count stood 1,601 cells above k40's.
- Synthesis seeds 2 and 3 (k50, k51): seed 2 had 1,161 more cells than seed 1 after placement and
  100,021 after the route stage; seed 3 had 566 fewer after placement, but ended the ECO stage at
  -6.7 ps with 98,835.
- One branch buffer for the arbiter's six clock gates (k52), so that its register-to-register copies
  share more of the clock path: the gates lie far apart, and their registers came 74 to 132 ps after
  the mean; the run was stopped at the clock stage.

Clocking the capture side of register-to-register copies earlier (k56): the arbiter's ``w2_fields_n``
and the banks' ``delta_n`` have 388 and 425 ps of setup slack at their D pins in k48, and their inputs
took about 250 hold cells between them, so their gates (and the arbiter's h gate after w2) went on
branches of their own 25 and 20 ps ahead of the mean at SS. Hold at global route improved (total
-13,437 ps against -20,811 ps), but setup at global route fell to -64.2 ps (against -35.4 ps; the
arbiter's two feeds were level-2 trunk nets, and which paths lost was not read before the run was
removed), and the run ended at -6.9 ps with 100,350 cells.

Padding register inputs to 3.5 ps and SRAM inputs to 4 ps instead (k55, which the ends under 6 ps in
k47's table would still allow) saves 44 cells and leaves the count 117 over the bar, so it was not
taken.

Closed to 709 ps instead (k54, the flow of 681a3f8 with ``FLOW_CONFIG=groundsel``), the same RTL ends at
98,106 placed cells, 594 under the bar, with +5.6 ps of setup at SS at 709 ps and +3.4 ps of hold at FF
in the flow's figures.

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
