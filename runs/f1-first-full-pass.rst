Runs f1 and f2: the first full pass and sign-off
================================================

f1 took the flow of commit 16981cc (clock tree, global and detailed routing, ECO, fill and the GDS
stream), on the RTL of 9b6f980, to GDS and through the whole sign-off command. Verdict: SIGNOFF FAIL, with
23 groups passing, among them slack at SS, TT and FF in both modes, clocks, electrical, sdc, constrained,
equiv, rtl, lvs, routing, grid and power.

================================= =============================================================
figure (run f1)                   value
================================= =============================================================
setup slack, func, SS             +12.3 ps
hold slack, func, FF              +5.6 ps
clock latency, skew               285 ps, 18.2 ps
port-register skew                10.0 ps (limit 35)
clock-pin slew at TT              23.9 ps (limit 60)
router violations                 0
placed cells, utilization         110,193, 61.0% of a 51,045 um2 die
power at TT (workload)            128.5 mW, of which 104.5 mW is the macros' estimate
static IR drop (estimate)         4.35% VDD, 4.11% VSS (limit 3%)
DRC                               1 marker of V0.M1.AUX.3
================================= =============================================================

Failing groups and what followed:

- gatesim: every run, on both netlists, failed with "pslverr is high outside an access phase" at clk
  cycle 5. The APB response registers have no reset and started at random. Commit dee7ffc holds pslverr
  low while the APB domain is in reset; gatesim passed 22 of 22 in f2.
- structure: 32 constant outputs and 39 unread inputs, all fixed by the interface document (pready, the
  unused sample and correction bits, the ignored address and reserved descriptor bits). Listed under
  ``[[allow]]`` with that reason in 91d59a9; passed in f2.
- crossings: 418 crossings without an entry (the handshake levels, their held data and the
  synchronized resets). Listed in 91d59a9; passed in f2.
- ir: the grid's M8 and M9 straps over the north bank row are too sparse. Open.
- drc: one V0.M1.AUX.3 marker. Open.
- record: no row in runs/signoff.csv. Open.

f2 ran the whole sign-off with ``--record`` on commit c23e714, rebuilt to GDS in 3 min 43 s (ECO stage:
setup +2.6 ps at SS, hold +6.0 ps at FF, 0 router violations; SLVT 29.7% of the final netlist's 108,677
cells). It was stopped after 21 of its groups to try a fix for the one new electrical miss; 19 passed,
gatesim, structure and crossings among them. It failed electrical (presetn meets the APB reset
synchronizer beside its slew buffer) and drc (2 markers of V0.M1.AUX.3). Routing, ir, clocks, sdc,
constrained, exceptions, goals and record were not reached.

The fix tried for presetn buffered every data input after placement repair. The later stages' repair
split presetn's net again, and the 132 added buffers cost 21 ps of setup (ECO stage at -18.5 ps), so it
was taken back and presetn stands in signoff/pending.
