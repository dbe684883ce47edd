Runs p1 to p4: placed timing at the slow corner
===============================================

p1 placed the 4-lane design of run s1 with the flow of commit c6b946d (floorplan, power grid, scan
swap, global placement, scan stitching, buffering of ports, ``repair_design``, detailed placement).
The worst paths at SS, per unit:

============================== ======= ==============================================================
end point                      ps      path
============================== ======= ==============================================================
apb_prdata, apb_pslverr        -239.1  apb_paddr to apb_prdata through the read select, no register;
                                       5 ns in plus 5 ns out leave nothing for logic
u_blur.u_mac                   -117.7  three 33 x 12 products and their sum in one stage
u_proj.g_lane                  -114.9  cfg_mode through six buffers (120 ps) into every lane's
                                       operand selects, then a 33 x 8 multiply and 42-bit sums
u_buffer.u_scatter             -85.6   lane offsets of W2 fanned out into the window sums
u_proj.u_bundle                -104.5  bundle sum
proj_in_ready                  -93.1   rst_n and cfg_mode ANDed after the flop
============================== ======= ==============================================================

p2 added ``repair_timing -setup`` after ``repair_design``: TNS fell from -83,262 to -27,499 ps, and
the clk paths to -63 ps (blur products) and -55 ps (lanes). The APB paths cannot be repaired.

Fixes in commit 406e299, each from a path above:

- The APB response is registered in the setup phase.
- Each lane keeps two registered copies of the mode. The mode changes only when the core is idle, so
  a copy one cycle late changes nothing; an assertion holds each copy equal to cfg_mode in every cycle
  in which a lane stage loads.
- The lane's W1-aligned stage forms g*(256-fu) and g*fu, so that each W2 contribution is one product.
- The blur's products have a stage of their own (blur pipeline 5 to 6 stages, output queue 7 to 8).
- Each window entry of the scatter network has its own copy of the lane offsets.

p3 (406e299, synthesis with LVT and SLVT) met 709 ps with +12.5 ps and no failing endpoint, but SLVT
was 33.7% of the cells against the limit of 32%. p4 (5cee621) synthesizes to LVT alone and lets the
placement repair swap cells to SLVT: +17.2 ps, SLVT 31.4%, 93,449 placed cells, utilization 57.3% of a
185.2 x 275.7 um die.

======================= ========= ========= =========
figure                  p1        p3        p4
======================= ========= ========= =========
setup WNS (ps)          -239.1    +12.5     +17.2
setup TNS (ps)          -83,262   0         0
hold WNS at SS (ps)     +13.8     +22.3     +22.0
shift mode WNS (ps)     -239.1    +4,215    +4,261
SLVT share              -         33.7%     31.4%
======================= ========= ========= =========

Not checked in these runs: the clock tree (clocks are ideal), hold at FF, routing, and the sign-off
command's own timing.
