Run k54: the flow of 681a3f8 closed to 709 ps, judged under the base grade
===========================================================================

Run k54 is commit 681a3f8's RTL and flow with ``FLOW_CONFIG=groundsel`` (synthesis and every repair at
709 ps), on a checkout where only that default was changed, through ``make vt finish views``. It is the
layout that release 1.4 would carry if the 1.5 GHz grade were left in ``signoff/pending`` and the
1.41 GHz grade released alone, as the speed grade's plan allows after three recorded attempts. It was
built and judged to see whether that way is open; it is not the committed flow, whose period stays
666 ps.

Flow's figures: 98,106 placed cells (594 under the bar of 98,700), +5.6 ps of setup at SS at 709 ps,
+3.4 ps of hold at FF, SLVT 27.00%; synthesis made 88,059 cells at 709 ps (86,708 at 666 ps).

``signoff run signoff/groundsel.toml -j 6`` on k54's layout (a whole run, not a record, not release
mode; the committed views and ``signoff.csv`` are still release 1.3's):

============== ============================================================================================
result         checks
============== ============================================================================================
passed         lock, design, bench, coverage, mutants (survivors 1, 92, 101 as before), gatesim, size,
               equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
               corners, parasitics, slack, electrical, sdc, constrained, exceptions, goals (9 of 9)
not applicable frozen, antenna, levels
failed         rebuilt: the committed views are release 1.3's (expected until views are committed
               again); clocks: clock-pin slew 68.5 ps at TT against 60 at ``spare_021_flop_0``, 3 of
               15,143 pins, all spare flops on a clk leaf of 278 pins whose BUFx8 stands 88 um from the
               spare
not finished   faults and record, when this record was written
============== ============================================================================================

The spare flops' slew is the cause of k30's failing item in another form: the 40 um penalty of
681a3f8 keeps spare flops off weak leaves, not off leaves whose driver is far. Moving each spare flop
whose clock-pin slew on placement estimates exceeds 50 ps at SS to the nearest leaf driver (runs k57 at
666 ps and k58 at 709 ps) moved 21 and 31 spare flops, not the few that fail at TT, since slew on those
estimates tracks sign-off's poorly (design registers read up to 90 ps at SS there and pass at TT); k57
ended at 99,810 cells and k58 at 97,978. It was not taken; a calibrated bound, or one read on extracted
wires after routing, is the next step.
