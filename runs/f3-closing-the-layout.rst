Runs f3 to f5: closing the layout, and the first SIGNOFF PASS
============================================================

After runs f1 and f2, four items stood in ``signoff/pending``: static IR drop, V0.M1.AUX.3 markers,
the unbuffered presetn port and the missing record. f3 took three layout changes through the whole
sign-off command; f4 was stopped when the project's own Vt-mix script failed on its layout; f5 is the
layout of d1462d4 and passed. Figures are the sign-off command's (extracted, 5% derates, the
specification's uncertainty) unless a line names a flow stage.

Diagnosis and fixes
-------------------

Static IR drop (4.35% VDD in f1; 5.49% VDD in the solver log that the stopped run f2 left; limit 3%). The drop map of the
sign-off's ``ir/VDD.voltage.csv`` had its worst points along both bank rows and 10 to 17 mV even in the
sparse middle of the core, so the loss was in the mesh, not at the macros. With M9 straps fed over their
whole length, the feeds of M8 and M7 were 43.2 um apart: an M7 strap of 0.544 um (0.74 ohm/um) carrying
about 3.4 mA over 43.2 um between feeds loses some 14 mV, and an M8 strap some 9 mV. M8 and M9 carry no
signals (the top signal layer is M7), so in 1e03ebe M8 straps stand every 10.8 um and M9 straps every
21.6 um, at the same widths. f3: 2.57% on VDD (18.0 mV, at a clock buffer at 62.96, 272.43), 1.87% on
VSS (13.1 mV, at bank 1 of the north row).

V0.M1.AUX.3 (1 marker in f1, 2 in f2). Both markers lay on router wires on cell pins: the router had
drawn M1 stubs from a pin to its V1 and added minimum-area patches (a 7 nm rectangle beside an 18 nm
wire), so that the M1 over the cell's V0 was wider than the cut. Signals route from M2 up since af72923;
the router's M1 wire length is 0, and the deck finds no marker outside the 15 rules that stock blocks
break.

presetn without a port buffer (f2). Setup repair at placement removed the input buffer that
``buffer_ports`` had put on presetn (2,983 buffers removed in that step), and a later slew repair
buffered the net so that the port reached a synchronizer's pin directly. Since 0df1d01 the 855 nets
between a port and its own buffer are dont_touch from placement on; presetn drives one buffer, and the
electrical group passes.

ECO timing on wires that timing did not see. The ECO stage extracted parasitics but did not read them
back (extraction reaches timing only through a SPEF that is read again), so it repaired against a
design without wires: on f3's layout it read hold -31.9 ps at FF and resized 6,156 cells, 3,947 of them
Vt swaps. Read
back (1eabe6d, then d2955f3 with the extraction in a session of its own, since it drops the router's patches from
the database in memory), the routed design stands at +3.9 ps setup at SS and +3.8 ps hold at FF, and
the stage passes it through unchanged.

Vt mix (f4's layout). Without the ECO's blind swaps, the final netlist had 34.30% SLVT cells, over the
specification's 32%: repair picks SLVT wherever it buys slack. The new stage 8_vt (d1462d4) swaps SLVT
cells with at least 30 ps of setup slack to their LVT twins (same footprint and pins, so the wires stay)
while 20 ps remain through the cell, up to 27%: 8,086 swapped, 21 taken back; setup unchanged at +3.9
ps at SS, hold at FF from +3.8 to +5.0 ps (stage figures).

Runs
----

- f3, the layout of 0df1d01 (grid, M2 and port-net changes, with the old ECO stage): SIGNOFF FAIL only
  because each of the four pending rows no longer failed ("nothing fails under the pending row"); every
  other group passed. Setup +5.0 ps at SS, hold +4.9 ps at FF. The rows were removed (601fffa).
- f4, the layout of 601fffa: stopped after 10 minutes, once ``make vt-mix-final`` failed on it at
  34.30% SLVT. No sign-off figure is taken from it.
- f5, the layout of d1462d4, ``signoff run signoff/groundsel.toml --record``: **SIGNOFF PASS**, 29
  groups passed, none pending; not applicable: frozen (no frozen region), antenna (the kit has no
  rules), levels (no hardened sub-block), faults (none listed), record (this run wrote the file).

============================== ===================================================================
figure (run f5)                value
============================== ===================================================================
setup slack, func              SS +7.8 ps (proj_out_ready to u_blur.u_queue.read_pointer[0]),
                               TT +67.4 ps, FF +98.5 ps
hold slack, func               SS +16.0 ps, TT +9.5 ps, FF +4.9 ps
shift mode                     setup +4.22 ns at SS; hold as func
clock tree                     latency 274 ps at SS; port-register skew 10.8 ps (limit 35.45);
                               clock-pin slew 23.7 ps at TT (limit 60)
electrical                     0 slew or capacitance misses at any corner; every port buffered
static IR drop (estimate)      2.57% VDD (18.0 mV), 1.87% VSS (13.1 mV); limit 3%
DRC                            0 markers beyond the 15 rules that stock blocks break (69,809 there),
                               on 107 of 532 windows
routing                        0 router violations, 0 opens, 0 shorts; 917,764 um of wire, none on M1
                               or above M7
LVS                            passes (metal and vias traced to the cells' pins; asap7 has no deck)
placement                      110,707 cells without fill and taps, utilization 61.2% of the core,
                               die 184.896 x 275.13 um = 50,870 um2 (goal: at most 50,871)
power at TT, workload          128.3 mW, 104.5 mW of it the macros' assumed figures; leakage 2.85 mW
Vt mix (own script)            27.00% SLVT of 110,707 cells
hand-off views                 Liberty at SS, TT and FF, LEF and SDC rebuilt equal to the committed
============================== ===================================================================

Excerpt of the f5 report
------------------------

::

    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  electrical   13 of 13 items passed, 844 s
    PASS  slack        42 of 42 items passed, 853 s
    PASS  drc          3 of 3 items passed, 1055 s
    PASS  ir           2 of 2 items passed, 1875 s
            note: static, with ideal supplies: VDD over its 27 pin shapes on M9; VSS over its 27 pin shapes on M9
    PASS  clocks       16 of 16 items passed, 1983 s
    PASS  routing      6 of 6 items passed, 2067 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS groundsel: 29 passed; not applicable: frozen, antenna, levels, faults, record

f6 repeated the whole sign-off through ``make signoff`` on 3fceaf1, whose final DEF is byte for byte
f5's: SIGNOFF PASS, 30 groups, the record group now comparing 21 figures with ``signoff.csv``, all
within 2%; the own checks that the target runs after it passed.

What these runs did not cover: the IR drop is static and fed over the M9 straps as ideal sources (no
bump map was given), and it is an estimate, since the macros' share of the current is their assumed
power; macro power and timing are the fakeram views' and the specification's assumed
figures; the deck ran on 107 of the die's 532 windows, as the command draws them.
