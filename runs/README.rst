Runs
====

One row per run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) in the
functional mode, with 5% derates and the 21 ps setup uncertainty, placement parasitics and ideal
clocks unless the row says otherwise. Hold is the same session's, at SS. Overflow and DRC come with
routing; DRC is the router's count, then the sign-off deck's markers. f1 figures are the sign-off
command's; f2's timing is the ECO stage's own. Area is the die's.

===== ======== ================ ========== =========== ========= ======== ===== ============== =======
run   commit   stage reached    WNS (ps)   TNS (ps)    hold (ps) overflow DRC   area (um2)     cells
===== ======== ================ ========== =========== ========= ======== ===== ============== =======
s1    96749ad  synthesis        -285 est.  -           -         -        -     -              125,263
p1    96749ad* placement        -239.1     -83,262     +13.8     -        -     49,699         -
p2    96749ad* placement        -226.0     -27,499     +22.2     -        -     49,699         -
p3    406e299  placement        +12.5      0           +22.3     -        -     50,073         90,392
p4    5cee621  placement        +17.2      0           +22.0     -        -     51,045         93,449
f1    16981cc  sign-off (fail)  +12.3      0           +5.6 FF   0        0 / 1 51,045         110,193
f2    c23e714  sign-off (stop)  +2.6 eco   0           +6.0 FF   0        0 / 2 51,045         108,677
===== ======== ================ ========== =========== ========= ======== ===== ============== =======

\* the RTL of that commit with ``Lanes = 4`` and a 72-bit lane payload, the change that 406e299 made.

Records:

- s1, the first synthesis by unit and the choice of 4 lanes: ``s1-first-synthesis.rst``
- p1 to p4, placed timing from -239 ps to +17 ps: ``p1-placed-timing.rst``
- f1 and f2, the first full pass and sign-off: ``f1-first-full-pass.rst``
