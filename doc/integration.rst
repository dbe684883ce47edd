Groundsel integration
=====================

Groundsel is hardened as one flat ASAP7 block, and the accelerator places 16 copies of it, one for each
volume region. Every copy is the same abstract, a 184.896 x 275.13 um rectangle (50,870 um2) with its long
edges west and east, frozen with the RTL. Cells and macros sit in a core that starts 2.16 um inside every
edge. The hand-off views are described in ``views/README.rst``: the abstract (``groundsel.lef``), timing
models at SS, TT and FF, and the functional constraints written out in full. What the block does at its
ports is specified in Groundsel interface, and the design in Groundsel projector slice.

Figures that depend on the layout (clock insertion, slack, power and drop) come from the run that each
names. The views in ``views/`` are those of run d3, release 1.4's layout, which passed a whole
``signoff run --record`` (``SIGNOFF PASS`` on commit 2fbb183) and was signed off in release mode from
a clean clone of commit 64fbb2a in run r7 (section Releases). Section Targets and results gives d3's
figures, as the README does.
Several sections still give figures of run f9, the release 1.1 layout, or of run c1, release 1.3's
layout (``signoff run --record`` on commit 3386eaf's layout, ``SIGNOFF PASS`` with 29 groups), where
a timing run of their own was not repeated on the later layouts, and they say so. The outline, supply
shapes and scan chain structure do not depend on closing the layout further.

Outline and orientation
-----------------------

The block is placed and routed in R0, with the brick port on the west edge, the projection port on the
east edge, and the descriptor, APB, clock, reset and scan pins on the south edge. The north edge
carries supply straps only.

Any orientation that keeps M9 vertical can be used: R0, MY (brick port east), MX (south pins north) and
R180. The signal pins then stay on their layers' preferred directions, M4 horizontal on the long edges
and M5 vertical on the short one, and the timing views hold as they are. Rotations by 90 degrees would
turn the M9 straps and every pin across its layer's direction, so they can't be used. Note that
mirroring moves the supply straps (see Supplies).

The layout picture in ``runs/`` (``make unit-picture``, generated from the final DEF of run f9) shows the
macros as outlines, the registers of each unit in its own colour, all other cells in dark grey and the
signal pins in red. Wires and power straps are left out.

======= ============================================================================
colour  unit
======= ============================================================================
blue    brick banks (the two rows of eight SRAMs, north and south)
teal    gather and scatter network
yellow  projection lanes
orange  projection queue, steppers and bundle sum (south, under the descriptor pins)
magenta detector blur, with its kernel store and two row buffers (east)
green   brick fill and drain (west, at the brick pins)
white   APB registers, control and crossings
======= ============================================================================

Pin map
-------

Every signal pin is a 0.024 um wide shape that reaches 0.084 um into the block from the edge. Centres
are measured from the block's lower-left corner along the edge, as y on the west and east edges and as x
on the south edge. The exact place of each pin is in the LEF. The two ignored address bits
(``apb_paddr[0]`` and ``apb_paddr[1]``) sit alone at the west end of the south edge, which is why the APB
inputs' range starts there, while the other APB pins lie between 111 and 134 um.

Every signal pin kept its edge and layer in the release 1.1 layout (run f9), but 840 of the 896 moved
along their edges against release 1.0, the farthest being ``proj_in_data[33]`` (an ignored bit), and
839 against the layout of run f8, the farthest being ``brick_in_data[94]``. A top built on an earlier
abstract must route its channels again.

The floorplan now places every signal pin at its shape in the release 1.2 abstract (commit 657250d),
so a change of the netlist no longer moves a pin. The shapes are read from ``flow/groundsel/pins.tsv``,
which ``make pin-table`` writes from that LEF, and the floorplan stage stops when the netlist has a
signal port that the table lacks, or the table a pin that the netlist lacks. ``make check`` compares the
layer and rectangle of every placed signal pin with the table, to the database unit.

The tables between the two comment lines below are generated from ``views/groundsel.lef`` by
``scripts/pin_map.py`` (``python3 scripts/pin_map.py views/groundsel.lef --update doc/integration.rst``),
so they are rebuilt, not edited.

.. pin-map begin

============== ========= ==== ===== ===== ===========================
interface      direction pins edge  layer centres along the edge (um)
============== ========= ==== ===== ===== ===========================
brick fill     input     257  west  M4    118.764 to 204.396
brick fill     output    1    west  M4    104.652
brick drain    input     1    west  M4    164.844
brick drain    output    257  west  M4    103.884 to 206.700
descriptors    input     129  south M5    0.972 to 108.876
descriptors    output    1    south M5    110.028
projection out input     1    east  M4    91.980
projection out output    65   east  M4    68.268 to 95.148
projection in  input     65   east  M4    71.244 to 230.892
projection in  output    1    east  M4    103.788
APB            input     47   south M5    0.780 to 133.932
APB            output    34   south M5    111.852 to 130.668
core clock     input     1    south M5    94.380
core reset     input     1    south M5    96.396
APB clock      input     1    south M5    123.276
APB reset      input     1    south M5    116.460
scan enable    input     1    south M5    69.804
scan in        input     16   south M5    1.548 to 184.044
scan out       output    16   south M5    150.636 to 152.556
============== ========= ==== ===== ===== ===========================

====== ===== ================================================ ========== ===============================
supply layer shapes                                           width (um) centres (um)
====== ===== ================================================ ========== ===============================
VDD    M9    9 straps, full height                            1.600      x = 9.360 + 21.6 k, k = 0 to 8
VDD    M8    25 strap ends on each of the west and east edges 1.600      y = 7.360 + 10.8 k, k = 0 to 24
VSS    M9    9 straps, full height                            1.600      x = 6.160 + 21.6 k, k = 0 to 8
VSS    M8    25 strap ends on each of the west and east edges 1.600      y = 4.160 + 10.8 k, k = 0 to 24
====== ===== ================================================ ========== ===============================

.. pin-map end

Blockage and channels
---------------------

The abstract obstructs M1 to M9 over the whole outline, so the top can cross the block only on the Pad
layer. Inside, signals route on M2 to M7, and M8 and M9 carry the grid alone.

The block needs no halo for its own sake. Its rows start 2.16 um inside the edge and end in tap cells,
and every port has a buffer of its own inside, so top cells may be placed against the outline. What the
top must leave is routing room in front of the pins. The table gives the width that each edge's pins
take when they turn along the edge on the three layers of the other direction (M3, M5 and M7 at 0.036,
0.048 and 0.064 um pitch in front of the west and east edges, M2, M4 and M6 in front of the south edge).
At half use the top keeps room for its own grid and vias.

====== ==== ============================ ============================
edge   pins width at full track use (um) width at half track use (um)
====== ==== ============================ ============================
west   516  8.0                          16.1
east   132  2.1                          4.1
south  248  3.9                          7.7
north  0    none                         none
====== ==== ============================ ============================

For example, copies placed side by side, the brick port of one facing the projection port of the next,
share a channel of 648 pins, which takes 10.1 um at full use and 20.2 um at half use. A horizontal pitch
of 216.0 um leaves a channel of 31.1 um, and a vertical pitch of 291.6 um leaves 16.5 um for the south
pins. Both pitches are whole multiples of the M9 and M8 strap pitches (21.6 and 10.8 um), so the straps
of every copy stand on one grid.

Supplies
--------

Each rail's pins are its nine M9 straps, which run the full height of the block, and the ends of its 25
M8 straps on the west and east edges (second table of the pin map). Inside, the grid has rails on M1 and
M2, straps on M5 to M7, M8 straps every 10.8 um and M9 straps every 21.6 um, and it reaches the macros'
M4 pins from M5. With MY the VDD straps move to x = 2.736 + 21.6 k and the VSS straps to
x = 5.936 + 21.6 k.

The top must feed every M9 strap along its length from above, through V9 from bumps or from Pad straps
that cross the block. Sign-off fed each rail as ideal sources over the whole length of its M9 straps,
and the drop below rests on that. Feeding the straps only at their ends does not work. At the 0.401 ohm
per square that sign-off takes for M9, one strap is 69 ohm from end to end, and with the block's current
shared over nine straps the middle of a strap fed at both ends would sit some 0.17 V low, nearly a
quarter of the supply. The M9 strap ends on the north and south edges and the M8 strap ends on the west
and east edges let a top grid in the channels join the block's straps, but they don't replace the feed
from above.

The specification allows a static drop of 3% per rail, and in a hierarchy the drops of the levels add. So
the top's own grid, bumps included, gets only what the block leaves.

============================================== ==========================================================
figure (f9, 4b28fc6, TT, 0.70 V, workload)     value
============================================== ==========================================================
block power (estimate)                         120.6 mW
of it in the 19 macros                         104.5 mW, that is 75.0 mW from the fakeram views' power
                                               tables on the workload and 29.5 mW that sign-off adds as
                                               the specification's assumed figures (1.5 mW a 256x64
                                               macro, 2.5 mW the 256x128)
of it outside the macros                       16.1 mW
of it leakage                                  2.70 mW
average current                                172 mA
16 copies                                      1.93 W, 2.76 A
static drop inside the block, VDD (estimate)   2.36% (16.5 mV), worst at bank 1 of the north row
static drop inside the block, VSS (estimate)   1.85% (12.9 mV), worst at bank 1 of the north row
left for the top's grid, VDD                   0.64% (4.5 mV)
left for the top's grid, VSS                   1.15% (8.1 mV)
============================================== ==========================================================

Clocks
------

``clk`` is the core clock (709 ps in the functional mode, 10 ns in scan shift) and ``pclk`` the APB clock
(10 ns, asynchronous to clk). Each drives its own tree from its pin on the south edge. The clk tree is
built from the south edge toward the middle of the block and balanced at the registers. An SRAM
whose hold would fail at the registers' arrival is clocked ahead of them, through a buffer of its own,
so that its 50 ps hold is met with few buffers (Groundsel projector slice, section SRAM clock
arrival). In the layout of f9 (commit 4b28fc6) the two row buffers, the kernel store and banks 0 to
3, 6 and 12 arrive 26 to 55 ps ahead of the register mean at SS and 9 to 26 ps at FF, and the other
ten banks stay within 17 ps of it at SS (``make sram-arrivals``). The timing
models carry the advance inside the block. Every gated stage is clocked through a clock gate whose
test enable is ``scan_en``.

The block was closed with every input, clocks included, driven by a ``BUFx4_ASAP7_75t_L`` (the
constraints' driving cell). A top tree that delivers the same or a sharper edge keeps the block's
figures. A slower edge adds insertion delay, which the timing models carry as a function of pin
transition (``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin, listed in
``views/README.rst``). Insertion counts from the ideal edge at the driving cell, so it includes that
cell's delay, which a flat analysis replaces with the top's own last buffer. Port-register skew is the
largest distance of a register on a port path from the mean (sign-off's limit is 35.45 ps, 5% of the
period). Pin capacitance is the timing models'. The spread between the earliest and the latest
register of clk is 32.1 ps at SS, and the clock-pin slew is at most 29.0 ps at TT.

========== ====== ============== ============= ===========
clock (f9) corner mean insertion port-register pin
                  (ps)           skew (ps)     capacitance
                                               (fF)
========== ====== ============== ============= ===========
clk        SS     277.1          9.6           12.16
clk        TT     208.4          8.1           12.34
clk        FF     169.8          8.6           12.62
pclk       SS     211.2          3.3           10.83
pclk       TT     155.1          2.7           11.01
pclk       FF     123.0          2.3           11.29
========== ====== ============== ============= ===========

Port timing
-----------

Every port budget counts from the mean arrival of the clock at the block's registers, not from the clock
pin. The constraints put each input and output delay against the clock pin of a register near the mean
arrival (``-reference_pin``), and ``views/groundsel_func.sdc`` is written the same way. The budgets are
the outside share of each path, so the block took its own 21 ps of setup uncertainty out of the inside
share.

============ ============================== ======= ======================== =====================
interface    pins                           clock   outside, each way        inside, each way
============ ============================== ======= ======================== =====================
brick        ``brick_*``                    clk     284 ps                   404 ps
descriptors  ``desc_*``                     clk     320 ps                   368 ps
projection   ``proj_*``                     clk     461 ps                   227 ps
APB          ``apb_*``                      pclk    5 ns                     4.98 ns
scan         ``scan_in``, ``scan_out``      clk     half the period          half the period
             (chain 15 on pclk)                                              less 21 ps
============ ============================== ======= ======================== =====================

For the top this means the following:

- Input data must be at the block's pin no later than the budget after the edge reaches the block's
  registers, that is after the clock pin's arrival plus the mean insertion of the clock table, and must
  not change before that moment (minimum input delay 0).
- Outputs are at the pin no later than the period less the budget after that moment, and don't change
  before the next edge reaches the block's registers (minimum output delay 0).
- The top gets the whole budget for clock to output, wire, setup and its own uncertainty (21 ps setup
  and 8 ps hold) when its port registers are clocked at the block's mean arrival. A skew between the two
  comes off the setup side of one direction and the hold side of the other.

For example, a top register that captures ``proj_out_data`` and is clocked at the block's mean arrival
gets 461 ps for the wire from the pin and its own setup and uncertainty. Clocked 20 ps later, it gets
481 ps for setup, and its hold margin against the block shrinks by 20 ps. In scan shift every port has
5 ns each way against the 10 ns clocks.

The block's own port timing credits a register-to-output path with the clock tree that its register
shares with the reference pin of the budgets (up to 18.8 ps at SS in revision 3, run c1, and 28.3 ps in release 1.1, run f9), which no
register outside the block shares. The Liberty check compares without that credit and passes
(``make liberty-check``, Hand-off views).

Resets
------

Each domain has an active-low reset that is asserted asynchronously and released through a two-flop
synchronizer, so the top may release it at any time. Both are bounded in the constraints by one core
period from the pin to the synchronizers, with no hold check, and ``rst_n`` is timed as if it changed at
the mean clock arrival. A top that releases ``rst_n`` from a register on clk near that arrival, with its
own path to the pin inside the recovery slack of the margins table, releases all 16 copies on the same
edge. A release that is asynchronous to clk may let copies leave reset one cycle apart.

============================= ============================================ ==============================
reset                         ``rst_n``                                    ``presetn``
============================= ============================================ ==============================
domain                        clk                                          pclk
assertion                     asynchronous, at any time                    asynchronous, at any time
end of reset inside           second clk edge after release                second pclk edge after release
minimum length                3 clk cycles (2.2 ns), with clk running      3 pclk cycles (30 ns), with
                                                                           pclk running
============================= ============================================ ==============================

The minimum length lets every valid bit, pointer and open clock gate be cleared, and it is derived in
Groundsel projector slice, section Resets. The next table gives what a reset of one domain alone does at
the ports.

================ =========================================================================================
reset alone      at the ports
================ =========================================================================================
``rst_n``        ``brick_in_ready``, ``brick_out_valid``, ``desc_ready``, ``proj_in_ready`` and
                 ``proj_out_valid`` fall as soon as the pin falls, without waiting for an edge, and stay
                 low until the end of reset. Data outputs are not forced. Traffic in flight is dropped,
                 and the SRAM contents (brick and kernels) are kept. APB goes on working. ``STATUS``
                 shows ``CORE_RESET``, a command still crossing is dropped and sets ``STATUS.DROPPED``,
                 and a ``CMD`` write or a ``STEPS`` or ``CONFLICTS`` read ends with ``apb_pslverr``.
                 A transfer may come in the first cycle after the end of reset.
``presetn``      The APB registers return to their reset values. ``apb_pready`` is low from the
                 assertion to the end of reset, so an APB access in progress waits and then completes
                 normally. Traffic on the other ports goes on with the configuration last applied, and a
                 command not yet taken by the core is dropped.
================ =========================================================================================

Because the handshake outputs fall between edges, a top that keeps running while a copy's ``rst_n`` is
asserted should assert it from a register on clk, or hold its own side of the ports in reset as well, to
avoid sampling them mid-transition. The bench runs ``resets`` and ``reset_min`` apply each reset alone
in mid-traffic and both at the minimum length, and pass in f9.

Scan
----

Every register but the ten reset synchronizer flops is a muxed-D scan flop (SDFH), whose only output is
QN. There are 16 chains, stitched by location after global placement. The flops of each clock are cut
into vertical slices of equal count, and each chain runs north on the west half of its slice and back
south on the east half, so both ends lie near the south edge. Once the clock tree is built, each chain
is put in an order in which the flops of one clock leaf follow each other, with the same members and
ends. No chain crosses a clock domain.

The spare flops are on the chains too. The spares go in after the clock tree, and each spare flop is
put into a chain right after the nearest flop whose QN drives the next SI directly, on that flop's clock
leaf, so the chains on clk no longer have equal lengths. The table gives the chains of revision 3's
final netlist (run c1), traced with ``scripts/scan_chains.py``. They hold all 80 spare flops (75 on
clk, 5 on pclk).

===== ===== ============= =========== ===================================
chain clock flops a chain spare flops scan_out against the bit at scan_in
===== ===== ============= =========== ===================================
0     clk   965           0           inverted
1     clk   972           7           true
2     clk   976           10          true
3     clk   966           1           true
4     clk   966           0           true
5     clk   967           2           inverted
6     clk   967           2           inverted
7     clk   967           1           inverted
8     clk   966           1           true
9     clk   969           3           inverted
10    clk   980           15          true
11    clk   972           7           true
12    clk   980           14          true
13    clk   977           12          inverted
14    clk   966           0           true
15    pclk  525           5           inverted
===== ===== ============= =========== ===================================

Some steps from one flop to the next pass inverters (28 in all on chain 3, the most on any chain), but
none passes an odd number of them, so the polarity of every bit follows from its position alone, and
``scan_out`` is inverted exactly when the chain's length is odd. The D input of every spare flop is
tied low, so a capture loads 0 into it. ``make scan-shift`` shifts a pattern through every chain of the
final netlist, and it passed on c1's. In release 1.2 (runs b1 and e1) the chains held 970 or 971 flops
on clk and 521 on pclk, and in release 1.1 (run f9) 965 or 966 on clk and 518 on pclk, so patterns made
for an earlier release don't fit revision 3.

Shift runs both clocks at 10 ns (100 MHz) from the tester with ``scan_en`` high, which also opens every
clock gate, so the longest chain (980 flops) loads in 9.80 us. The shift simulation held both resets
inactive after an initial reset, and test patterns should do the same, because the synchronizer flops
are on no chain.

Number the flops of a chain 1 to L from ``scan_in``. Since every flop inverts:

- When loading, the bit driven onto ``scan_in`` before the first shift edge ends in flop L, and the bit
  that ends in flop j arrives complemented when j is even.
- When unloading, ``scan_out`` shows the complement of flop L's captured value before the first shift
  edge, and after k shift edges it shows flop L - k's captured value, complemented when k is even.

For example, on chain 15 (L = 525) the first bit out is the complement of flop 525, the second is flop
524 as captured, and a bit shifted straight through comes out inverted after 525 edges.

``scan_en`` reaches the scan enable of every flop and clock gate (15,282 pins in c1's final netlist)
through a buffer tree. Neither sign-off mode times it, because both hold it by case analysis. The
layout closed it against a maximum delay of 5 ns from the pin, and the table gives the delay to the
farthest pin. So ``scan_en`` must change at least half a shift period before the next edge of clk and
pclk, and capture runs at the shift frequency. An at-speed capture would need a faster ``scan_en`` tree.

=================================================================== =======
figure (SS parasitics, flow constraints)                            value
=================================================================== =======
``scan_en`` pin to the farthest scan enable, release 1.1 (r3)       1.51 ns
the same, revision 2 of release 1.2 (15,278 pins)                   1.40 ns
the same, revision 3 of release 1.3 (c1, 15,282 pins)               1.31 ns
=================================================================== =======

``make scan-en-delay`` measured it on the release layout of run r3, which is f9's, with the layout
tool's timing engine; OpenSTA, run on the same files, gave 1.51 ns too. The farthest pin was the scan
enable of a clock gate in ray stepper 0. On the revision 2 layout (the ECO on run b1's base, measured
with the same target in the revision 2 build of commit 657250d) and on revision 3's (run c1) the
farthest pin is a register of the scatter network. On the layout of f6 (commit 3fceaf1) the same delay
was 1.57 ns.

Timing margins
--------------

The table gives the worst slack through each interface at the corners that bind, from f9's sign-off
timing reports (extracted parasitics, 5% derates, the specification's uncertainty, functional mode).
Inputs are paths from the interface's pins to the block's registers and outputs paths from registers to
the pins. The last rows count register and SRAM endpoints by their slack. A positive input slack is
time that the top could have beyond its budget (setup) or earlier than the mean arrival (hold). The
table is release 1.1's (run f9), and the worst slacks of revision 3 are given in Targets and results.

=============================== ================ ===============
paths (f9)                      setup at SS (ps) hold at FF (ps)
=============================== ================ ===============
brick inputs                    53.7             6.1
brick outputs                   77.3             58.0
descriptor inputs               50.2             11.0
descriptor output               68.0             104.4
projection inputs               12.3             8.5
projection outputs              62.4             52.4
APB inputs                      4,207            10.1
APB outputs                     4,615            46.1
scan inputs, functional mode    122.9            3.9
scan outputs, functional mode   97.6             50.9
between registers and SRAMs     20.6             2.8
``rst_n`` recovery              312.3
endpoints under 6 ps            0                172
endpoints under 10 ps           0                1,182
endpoints under 20 ps           2                13,389
=============================== ================ ===============

The projection input is the block's worst setup path (``proj_out_ready`` into the blur output queue's
read pointer), so a late ``proj_out_ready`` is the first thing to check at the top. Hold repair pads
the ends under its margin only up to the margin, so many endpoints sit a few ps above it, and the
worst hold slack between registers and SRAMs at FF is 2.8 ps (into the write data of bank 15's SRAM).
With 1,182 endpoints under 10 ps of hold at FF in f9, a flat analysis at the top that times a copy
differently from the block may show small hold misses there. Time each copy with the block's own
parasitics (``read_spef -path``), the same derates and the top's real drivers on clk, and leave repairs
inside a copy to the block's own flow, since every copy is the same abstract.

Hold cells are 1,840 of the 5,843 cells added after placement in f9 (4,023 of 9,166 in f8). Those left
come from the 5% derate on clock paths that part near the root of the tree, between registers behind
different clock gates, at SRAM write data, at port registers and at leaf changes of the scan chains.

What sign-off did not judge
---------------------------

==================== ============ ==============================================================
item                 kind         what it means for the top
==================== ============ ==============================================================
SRAM timing          estimate     The fakeram views have typical timing only, used at every
                                  corner with a 10% derate both ways. In f9 the SRAM inputs
                                  keep 70.7 ps of setup at SS and 2.8 ps of hold at FF, and
                                  the read data 291.9 ps of setup at SS. These move once real
                                  memories are characterized.
macro power          estimate     Power, current and drop count the fakeram views' power tables
                                  plus the specification's assumed figures. Both stand in for
                                  real memories, so the supply figures can move either way.
static IR drop       open risk    Drop is static, with ideal sources over the whole M9 straps.
                                  No bump map, dynamic drop or current density was judged, and
                                  the top's share is small (see Supplies).
DRC                  open risk    Sign-off's deck checks a fifth of the die's 532 windows in each
                                  run. In f9 it ran on 107 windows, and the 76,850 markers in the
                                  17 rules that stock blocks break were not judged. Nine draws on
                                  the release 1.0 layout checked 325 windows with no marker beyond
                                  those rules. 207 windows were never checked, 105 of them mostly
                                  over SRAMs (runs, r1 DRC windows). On the release 1.1 layout
                                  the deck ran on 107 of 532 windows in r3, and with fourteen
                                  more seeds on 333 in all, so 199 windows were never checked, 96
                                  of them mostly over SRAM macros (runs, r3 DRC windows). The
                                  SRAMs have no layout and were taken as their LEF pins in DRC
                                  and LVS.
LVS                  open risk    The kit has no LVS deck, so metal and vias were traced to the
                                  cells' pins and no device was extracted.
``scan_en`` timing   open risk    Closed by the layout's constraints only (see Scan). Scan
                                  capture and test patterns were not run.
timing models        estimate     The models leave out the one-period bounds on ``rst_n`` and
                                  ``presetn``, which makes them tighter than the block.
==================== ============ ==============================================================

Sign-off's rtl check left 1,349 of its 46,869 compare points undecided in f9 (1,375 in f8, 1,408 of
46,821 in r1). In r1 it proved 13,583 of the 14,991 registers' next states and left the other 1,408
undecided. It passed them on 64 random runs of 20,000 cycles with no difference, which is not a proof.
They are the blur's product and total registers (``u_blur.u_mac.product``, ``total``, 398 bits), the
scatter's sums (``u_buffer.u_scatter.h_sum``, 90), the lanes' ``along_u``, ``along_v``,
``corner_rest``, ``corner_sample``, ``cross_delta`` and ``scaled`` (891) and the bundle sums
(``u_proj.u_bundle.channel``, 29).

No run of the equivalence checker proves them one by one, because its jobs leave registers free.
``make equiv-synth`` and ``make equiv-final`` prove the outputs and macro input pins equal to the RTL's
in every cycle, and both ended equivalent (exit 0) on the netlists of r1 (commit 30b165c) and of f9
(commit 4b28fc6), so these registers are proved only through what they drive. With bits 10 and 11 of
``u_blur.u_mac.product[0]`` swapped in a copy of the synthesized netlist, the same job found neither a
relation nor a difference and stopped at its 540 s budget (exit 2), which fails the target.

For revision 2, sign-off's equiv check proves the ECO's netlist equal to the resynthesized patched RTL,
but the flow's own equivalence job on the same pair ended inconclusive (exit 2), because it paired none
of the three new registers with the spare flops that hold them (Tools notes, Functional ECO). So revision
2 has no proof from the project's own equivalence checker.

The locked testbench in the checkout has a fault that shows only under Verilator, the simulator of
sign-off's bench. Its two ``always @(rst_n)`` and ``always @(presetn)`` blocks were seen not to run
under Verilator 5.046, so the times they record stay 0: the CORE_RESET timing checks of ``resets`` and ``reset_min`` check less than
they say, and in ``reset_min``'s trials of ``rst_n`` inside ``presetn``, ``presetn`` can be released
before its minimum of three cycles. The testbench is locked, so release 1.1 and the base of release 1.2
keep it. Revision 2's copy made both blocks edge-sensitive (``eco/rev2_tb.patch`` at commit 657250d).

Targets and results
-------------------

The table gives the measured side of every target in full for release 1.4, run d3's layout, from d3's
whole ``signoff run --record`` on commit 2fbb183 (``SIGNOFF PASS``, the layout of the flow and RTL of
commit ac7813b) unless a row names another run (runs, d3 revision 3 mends). The release-mode run r7
from a clean clone of commit 64fbb2a rebuilt the same layout and read every figure again (runs, r7
release 1.4). The records of runs f9 (release 1.1), b1 and e1 (release 1.2) and c1 (release
1.3, rebuilt and signed off in release mode by run r6) give the earlier figures. Power and static IR
drop rest on the SRAMs' assumed power and are estimates.

=========================== ===========================================================================
target                      measured (d3)
=========================== ===========================================================================
core clock, setup at SS     +8.3 ps (extracted, 5% OCV, 21 ps uncertainty), the gather's
                            ``g4_vox[144]`` into lane 2's ``cross_delta[15]``; TT +76.5, FF +103.9 ps
hold                        +2.1 ps at FF (arbiter ``h_addr[50]`` into ``w1_addr[58]``), +5.9 ps at TT,
                            +8.0 ps at SS
APB clock, modes            slack met in both modes at SS, TT and FF; shift setup +4.28 ns
port budgets                from the mean clock arrival; port-register skew 15.2 ps at SS (limit 35.45)
clock tree                  clock-pin slew 26.6 ps at TT in sign-off (limit 60); mean latency 287.3 ps
                            at SS; skew 29.7 ps
outline                     die 184.896 x 275.13 um (50,870 um2), the locked limits' goal; core 180.576
                            x 270.81 um; 56.4% routed
pin edges, layers           every signal pin at its release 1.2 shape (``make check`` against the pin
                            table); the LEF equals release 1.2's; signals on M2 to M7; routing and grid
                            pass
static IR drop (estimate)   2.35% VDD (16.5 mV), 1.85% VSS (12.9 mV), with the M9 straps as ideal
                            sources
DRC, LVS                    0 markers beyond the stock rules on the 107 windows of the run's draw; LVS
                            passes; 0 router violations
electrical rules            every port buffered; no slew or capacitance miss
Vt mix                      27.00% of the final netlist's cells (``make vt-mix-final``)
lanes                       4 lanes; 85,154 synthesized, 96,366 routed with the 1,200 spares, without
                            fill and taps; 125,263 synthesized at 8 lanes (s1)
gather latency              4 cycles, held by an RTL assertion (``make gather-latency``)
forward throughput          0.987 at 4 lanes, 1.974 scaled to 8; 1.841 in the 8-lane build
transpose throughput        0.496 at 4 lanes, 0.992 scaled to 8; 0.949 in the 8-lane build
bit-exact against the model 12 bench runs pass on RTL; gate simulation of both netlists passes (24 of 24)
equivalence                 the outputs (scan outputs aside) and macro input pins of the synthesized
                            and final netlists proved equal to the RTL's in every cycle with
                            ``scan_en`` at 0, registers free (``make equiv-synth``, ``make
                            equiv-final``, in CI); sign-off equiv passes, and sign-off rtl passes with
                            1,351 of its 47,216 compare points tried only at random (see What sign-off
                            did not judge)
scan                        16 chains (15 on clk, 1 on pclk) with the 80 spare flops; shift simulation
                            of the final netlist passes (2,040 shifts, ``make scan-shift`` in the
                            clean-clone CI run of eff273c, which rebuilt d3's final DEF byte for byte)
coverage, mutants           99.2% lines, 98.8% branches; mutants 96.7% (29 of 30), control mutants 90%
                            (18 of 20)
faults                      16 of 16 planted faults fail the testbench (``make bench``) in their copy
power (estimate)            120.9 mW at TT on the workload; 104.5 mW of it in the SRAMs, the fakeram
                            views' power tables plus the specification's assumed 1.5 and 2.5 mW a
                            macro; 16.4 mW outside them; leakage 2.70 mW
hand-off views              Liberty at SS, TT and FF (one session each), LEF, SDC of both modes in
                            ``views/``, rebuilt equal; GDS, both netlists and SPEF per corner built by
                            ``make handoff`` with a manifest; models within 0.5 ps of the layout in
                            every port group (``make liberty-check`` on d3's layout)
full sign-off               SIGNOFF PASS with ``--record`` (d3); SIGNOFF PASS in release mode from a
                            clean clone of 64fbb2a, own checks and hand-off passed (r7)
=========================== ===========================================================================

Releases
--------

Release 1.1 is commit c054cef, the layout of run f9 (``signoff run --record`` on 4b28fc6, the same
layout; the commits between them add the record, the pictures, notes and a cell model of the scan shift
simulation). It takes back power, area and cells that release 1.0 (commit 30b165c, run r1) spent
without need, on the same outline and locked limits. Six register groups that were clocked on every
edge but loaded on few have clock gates, synthesis may use the fractional-drive gates and reads the
LEFs, and repair may size those gates and the scan flops, pads only the hold ends under its margin and
uses the LVT delay cells for hold. Pipeline copies of registers hold complements, so they need no
inverter (runs, f8 recovery and f9 placed cells). Run f9 gave ``SIGNOFF PASS groundsel: 29 passed``,
and every release 1.1 goal is met. The release run r3 is ``make signoff`` from a clean clone of c054cef
with an empty build folder and an empty HOME. It rebuilt f9's layout, gave
``SIGNOFF PASS groundsel: 30 passed`` in release mode with the lock compared, and passed the own checks
and the hand-off (runs, r3 release 1.1).

Release 1.2 is commit 657250d, signed off in release mode from a clean clone in run r4 (runs, r4
release 1.2). It carries two layouts. The base (run b1, flow of commit 38e4e73) is release 1.1's RTL with
80 groups of spare cells placed after global placement (Groundsel projector slice, section Spare
cells). Revision 2 (run e1) is the first functional change, made on that base as a metal-only ECO:
``STATUS.SATURATED`` and the ID 0x4753_0002 (Groundsel interface, section Saturation flag). The
hand-off of release 1.2 is revision 2's layout.

Release 1.3 is revision 3, a full-layer revision built again from synthesis in run c1. It is commit
f291aa2, signed off in release mode from a clean clone in run r6 (runs, r6 release 1.3). Revision 3 carries revision 2's function in
the RTL (``STATUS.SATURATED``) with the ID 0x4753_0003, and one RTL fix to DROPPED (Groundsel
interface, section Registers). The layout keeps release 1.2's outline, macro placement, power grid and
clock structure. The spare stage now runs after the clock tree (``6_spares``), locks every other cell
and places the 80 groups in row gaps (Groundsel projector slice, section Spare cells). Every setup
repair aims at 8 ps and the timing ECO stage pads hold to 7 ps at FF (Groundsel projector slice,
section Setup and hold margins). Revision 2's metal-only ECO, with its patches, scripts, sign-off
configuration, views and make targets, is no longer in the checkout, and release 1.2 still builds from
commit 657250d.

What changes for the top in release 1.3:

- The ports and the LEF are release 1.2's. Every signal pin is placed at its shape in the release 1.2
  abstract, read from the pin table (section Pin map), and revision 3's LEF equals release 1.2's byte
  for byte, so the top's floorplan and routing stay as they are.
- The timing views in ``views/`` are revision 3's, from the new layout of run c1, and there is no
  ``views/rev2/`` any more. The top must take these models again, although the LEF is unchanged.
- ID reads 0x4753_0003, and STATUS bit 6 is SATURATED as in revision 2 (Groundsel interface, section
  Saturation flag).
- DROPPED is no longer set for a command whose acknowledge the APB side has already seen, because that
  command has taken effect (Groundsel interface, section Registers).
- The scan chains are new, with other lengths and the spare flops in other places (section Scan).

Release 1.4 is revision 3 with its defects mended (Groundsel design review, section Revision 3 mends)
on a new layout (run d3), closed at 709 ps for the 1.41 GHz grade and judged under
``signoff/groundsel.toml``. Its whole ``signoff run --record`` on commit 2fbb183 gave ``SIGNOFF PASS``
with 30 checks passed (runs, d3 revision 3 mends). Release 1.4 is commit 64fbb2a, signed off in
release mode from a clean clone in run r7 (runs, r7 release 1.4), which rebuilt d3's layout byte for
byte and wrote the hand-off. ID still reads 0x4753_0003. What changes for the top:

- ``apb_pready`` is low while the APB domain is in reset, from the assertion of ``presetn`` until the
  second ``pclk`` edge after its release (the third if its synchronizer resolves late), and an access
  held through the reset completes after it (Groundsel interface, Ports and Responses).
- A pending command holds ``desc_ready`` only from the next view boundary, so a view that has begun is
  always taken in full (Groundsel interface, Descriptor port). Corrections are never held by a command.
- A forward sample passes a two-entry output stage at ``proj_out`` and leaves in the same cycle as in
  release 1.3 (Groundsel interface, Projection port).
- Short forward pairs follow back to back, at the blur's rate of one sample a cycle.
- A CMD write met by ``rst_n`` in its access phase ends without ``pslverr`` and sets DROPPED.
- The ports and the LEF are release 1.2's, byte for byte. The timing views in ``views/`` are the new
  layout's, so the top must take these models again.

The 1.5 GHz grade (``clk`` at 666 ps) has its configuration (``signoff/groundsel-1500.toml``) and its
functional constraints (``groundsel-1500_func.sdc`` among the views), but it is not signed off: the
layout closes at 709 ps, and the layouts closed at 666 ps stayed over the placed-cell bar that both
grades share (``signoff/pending``; Groundsel projector slice, section Cells at 666 ps). Its outside
delays are the base grade's in picoseconds, so at 666 ps the inside shares would be 361 ps (brick),
325 ps (descriptors) and 184 ps (projection).

A later metal-only fix on revision 3 is made as revision 2's was in run e1. The RTL change is a patch
applied to a copy of the sources, which is synthesized, and the changed registers' fan-in cones are
mapped onto the nearest unused spares of each kind, found by query on the final database. Only the
touched nets are routed again, and the fix gets a sign-off configuration whose ``[frozen]`` table names
that database as its start and the layers that must not change (Groundsel projector slice, section
Revision 3). Revision 2's scripts for these steps are at commit 657250d. None of the 80 groups is used
in revision 3: ``make census`` on c1's layout lists all 1,200 spare cells as unused (1,040 logic cells,
75 flops on clk, 5 on pclk and 80 tie cells).

Building and testing
--------------------

``make ci`` runs the sign-off command's lock, design, bench, coverage and mutant groups, the design
files and lock check of both grades (``make grades``), the bench at the 1.5 GHz grade's period
(``make bench-grade``), the testbench's 8-lane build and its build with a late reset copy (``bench-lanes8``,
``bench-reset-copies``), the gather-latency and four-state reset checks, the flow at full size from synthesis through clock tree,
spare cells, routing, the recovery stage, ECO, Vt recovery and GDS, the early sign-off of the placed
DEF under both configurations, the floorplan and scan check, the scan shift simulation of the final netlist, the Vt mix of the
final netlist, a gate on the routed design's slack and router violations against ``signoff/pending``,
the census of cells added after placement, the Liberty check of the views at SS, TT and FF, the
hand-off views with their manifest, and the equivalence of the synthesized and final netlists with the
RTL. It covers the one design in the checkout, revision 3 with release 1.4's output stage. Before release 1.2 it took 20.8 minutes on 8
threads from a clean checkout of d86fbd0 with an empty HOME, with nothing else running (21.9 minutes on
743e53c beside two drc runs, 11.6 minutes on 55dad76 for the layout of f8), and its final DEF was byte
for byte the one of runs f9 and r3. In release 1.2, when it also built and checked revision 2, it took
31 minutes on a clean clone of e0ce923, beside a sign-off run. With release 1.4's additions it
took 28.7 minutes on a clean clone of b295e4e with an empty HOME, beside a partial sign-off run, and
its final DEF was run k30's byte for byte; on a clean clone of 681a3f8 it took 31.3 minutes beside a
partial sign-off run and a layout run, and its ECO-stage DEF was run k48's byte for byte. ``make signoff`` rebuilds the layout to
GDS, builds the views, runs the whole sign-off in release mode under the configuration of each
signed grade (``SIGNED_GRADES``, the 1.41 GHz grade alone; two hours in run r6, 133 minutes of the
140 in run r7 at ``-j 6``), then
the own checks and the hand-off of that layout. It is not part of CI. The flow closes to the period
of ``FLOW_CONFIG`` (the 1.41 GHz grade's, 709 ps).

``make synth floorplan place report clock route recover eco vt finish``
    The flow, stage by stage, into ``build/groundsel/``. A stage reruns when the content of its inputs
    changes. The spare cells go in between clock and route (``build/groundsel/6_spares.odb``), and
    ``SPARE_GROUPS=0`` builds the same layout without them.
``make pin-table``
    The pin table (``flow/groundsel/pins.tsv``) from the LEF of commit 657250d, whose shapes the
    floorplan gives the signal pins (section Pin map).
``make views``
    Hand-off views of the routed block: Liberty and SPEF at each corner, LEF, SDC of both modes
    (Hand-off views).
``make handoff``
    Every hand-off view (GDS, LEF, both netlists, Liberty, SPEF, SDC) and a manifest into
    ``build/groundsel/handoff/``. ``SIGNOFF_RUN=name`` names the sign-off run.
``make liberty-check``
    Each corner's Liberty model against the routed block, port group by port group
    (``liberty-check-fails`` shows it failing).
``make signoff``
    Rebuild to GDS, build the views, run the whole sign-off in release mode, then the own checks
    (floorplan, Vt mix, gather latency, scan shift, Liberty against layout) and ``make handoff``.
``make route-gate``, ``make equiv``, ``make equiv-final``, ``make scan-shift``
    Routed slack and router gate, equivalence, scan shift (each with a ``-fails`` demonstration).
``make vt-mix-final``
    Vt mix of the final netlist.
``make check``
    Floorplan and scan targets (``check-fails`` and ``vt-mix-fails`` show the floorplan and Vt checks
    failing on a bad input).
``make early``
    ``signoff run --early`` on the placed DEF.
``make bench``, ``make bench-one TEST=name``
    The testbench in two-state simulation.
``make xcheck``, ``make gather-latency``
    Four-state reset check, gather latency (each with a failing demonstration).
``make cases``, ``make model-check``
    Regenerate the test cases, check the bank map, the model and the throughput statistics.
``make unit-cells LANES=n``
    Cells by unit.
``make unit-picture``, ``make picture``
    The layout picture by unit, and a stage's picture, in ``runs/``.
``make census``, ``make sram-arrivals``, ``make scan-en-delay``
    Cells added after placement by cause and the spare cells used and unused (``census-fails`` shows
    it stopping), SRAM clock arrivals at SS and FF, delay from ``scan_en`` to its farthest pin at SS.
``make power-breakdown``
    Power of a sign-off run by cell class, leakage by Vt, clock-gate enable rates, register groups
    clocked without changing, cells by kind. ``SIGNOFF_DIR``, ``CENSUS_PLACED_DEF`` and
    ``CENSUS_FINAL_DEF`` name the run (``power-breakdown-fails`` shows it stopping).

Repository
----------

=================== ================================================================================
folder              contents
=================== ================================================================================
``rtl/``            SystemVerilog, one module per file; ``groundsel_pkg.sv`` sets the lane count
``tb/``, ``tests/`` the top-level testbench, generated cases (``tests/cases/``), the four-state
                    check, fault patches
``model/``          the bit-exact reference model, the case generator and the model's checks
``constraints/``    SDC by mode (func, shift), by clock and interface
``flow/``           the layout scripts, a small Tcl library driven by the Makefile
``scripts/``        own checks: floorplan, outline and scan targets, Vt mix, cells by unit,
                    routed-slack gate, Liberty against layout; the hand-off manifest; the power
                    breakdown
``views/``          the committed hand-off views (generated by ``make views``, all views by
                    ``make handoff``)
``signoff/``        the sign-off configuration and the specification's locked limits
``runs/``           the table of runs, their records and the layout picture
``doc/``            specification, interface, design review, and these integration notes for the top
                    level
``tools/``          everything specific to the synthesis, layout, simulation and equivalence tools
=================== ================================================================================
