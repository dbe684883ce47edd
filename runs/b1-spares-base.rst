b1: the release 1.2 base with spare cells
=========================================

Run b1 is ``signoff run signoff/groundsel.toml --record`` on the layout of commit 38e4e73, which adds
the spare-cell stage (``flow/groundsel/spares.tcl``) to the flow of release 1.1. The RTL, the
constraints and every other stage are release 1.1's, and the options that the layout tool has beyond
OpenROAD now sit behind the hooks of ``tools/layout_hooks.tcl`` (commits f4908d7 and d6adf7b).

Before the spares went in, the hooks alone were checked: the layout rebuilt from the floorplan on
d6adf7b gave run f9's final DEF and netlist byte for byte (MD5 ``4e905654...`` and ``4644d7e8...``).

The spares
----------

The stage places 80 groups after global placement, one in each of the 25 bins of 40 um that hold
logic and 55 more by the registers of the blur, the APB and command control, the arbiter, the port
registers and the queues. Each group is 14 cells and a tie cell, 1.633 um2; the mix and the spacing are
derived in the plan (Groundsel projector slice, section Spare cells). From ``make census`` on b1's
layout:

============= ====== ========== ====
class         cells  area (um2) used
============= ====== ========== ====
logic         1,040  97.98      0
flops on clk  77     28.07      0
flops on pclk 3      1.12       0
tie cells     80     3.50       0
total         1,200  130.67     0
============= ====== ========== ====

The pclk flops stand at (132, 14), (123, 102) and (137, 152) um, among the APB registers. The chains
hold the 80 spare flops: 15 on clk of 970 or 971 flops and one on pclk of 521, 2,006 shifts in ``make
scan-shift``.

Result
------

``SIGNOFF PASS groundsel: 29 passed``, with the release 1.1 goals restated: the spares' 1,200 cells
and 130.6 um2 are added to the placed-cell and cell-area goals, and nothing else is eased. The own
checks pass on b1's layout: ``make check`` (55.5% at placement, 16 chains), ``vt-mix-final`` (27.00%
SLVT), ``gather-latency``, ``scan-shift`` and ``liberty-check`` (every group within 5 ps at SS, TT
and FF).

============================== ========================== ============== ================
figure (sign-off)              f9 (release 1.1)           b1 (base)      goal
============================== ========================== ============== ================
setup at SS                    +12.3 ps                   +4.6 ps        0 or more
hold at FF                     +2.8 ps                    +1.3 ps        0 or more
power (TT, workload, estimate) 120.6 mW                   121.3 mW       126.7 or less
outside the macros             16.09 mW                   16.73 mW       22.2 or less
leakage                        2.70 mW                    2.70 mW        2.83 or less
placed cells                   96,591                     98,020         98,700 or less
placed cells without spares    96,591                     96,820         97,500 or less
cell area                      13,171 um2                 13,320.2 um2   14,380.6 or less
cell area without spares       13,171 um2                 13,189.6 um2   14,250 or less
wire length                    862,722 um                 868,457 um
clock latency SS, skew         277.1, 32.1 ps             294.1, 21.6 ps
static IR drop VDD (estimate)  2.36%                      2.36%          3% or less
============================== ========================== ============== ================

The spares leak 1.18 uW and take 137.7 uW of the workload's power, 136.5 uW of it at the 80 flops'
clock pins (``make power-breakdown`` on b1, estimate). The rest of the 0.65 mW rise outside the macros
comes from the layout that grew around them: 229 more placed cells besides the spares, and 5,735 um more
wire.

Setup at SS fell from +12.3 to +4.6 ps and hold at FF from +2.8 to +1.3 ps. The flow's own figure
after the last stage was +0.2 ps of setup at SS, against +7.7 ps in f9. The spares were placed after
global placement, so the legalizer pushed logic aside around 80 points, and the clock tree grew by
the 77 clk flops (latency at SS up from 277.1 to 294.1 ps). Both slacks still pass, but the margin of
release 1.1 is not kept, and a layout change that costs 5 ps of setup at SS would need repair.

Not checked here: DRC covered 107 of the 532 windows that the deck draws (the sign-off's own draw);
the earlier seeds of run r3 were not repeated on this layout.
