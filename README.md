# Groundsel projector slice

Groundsel is one slice of a CT reconstruction accelerator: a ray-driven forward and transpose
projector with focal-spot and detector-crosstalk modeling. It holds one brick of the volume in sixteen
SRAM banks, traces four sub-rays per detector channel through it with bilinear interpolation, sums
them into line integrals and blurs the detector image with each view's 3x3 kernel (forward), or blurs
corrections with the flipped kernel and scatter-adds them into 32-bit voxel accumulators (transpose).
It is hardened as one flat ASAP7 block at 709 ps with 19 SRAM macros. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

![Layout by unit](runs/groundsel_units.png)

The picture (`make unit-picture`, generated from the final DEF of run f9) shows the macros as outlines,
the registers of each unit in its own colour, all other cells in dark grey and the signal pins in red;
wires and power straps are left out.

| colour | unit |
|---|---|
| blue | brick banks (the two rows of eight SRAMs, north and south) |
| teal | gather and scatter network |
| yellow | projection lanes |
| orange | projection queue, steppers and bundle sum (south, under the descriptor pins) |
| magenta | detector blur, with its kernel store and two row buffers (east) |
| green | brick fill and drain (west, at the brick pins) |
| white | APB registers, control and crossings |

## Targets and results

**Release 1.1** is commit c054cef (tag `v1.1`), the layout of run f9 (`signoff run --record` on
4b28fc6, the same layout; the commits between them add the record, the pictures, notes and a cell
model of the scan shift simulation). It takes back power, area and
cells that release 1.0 (commit 30b165c, run r1, tag `v1.0`) spent without need, on the same outline
and locked limits. Six register groups that were clocked on every edge but loaded on few have clock
gates, synthesis may use the fractional-drive gates and reads the LEFs, and repair may size those gates
and the scan flops, pads only the hold ends under its margin and uses the LVT delay cells for hold.
Pipeline copies of registers hold complements, so they need no inverter (`runs/f8-recovery.rst`,
`runs/f9-placed-cells.rst`). Run f9 gave `SIGNOFF PASS groundsel: 29 passed`, and every release 1.1
goal is met. The release run r3 is `make signoff` from a clean clone of c054cef with an empty build
folder and an empty HOME: it rebuilt f9's layout, gave `SIGNOFF PASS groundsel: 30 passed` in release
mode with the lock compared, and passed the own checks and the hand-off (`runs/r3-release-1.1.rst`). Power and static IR drop rest on the SRAMs' assumed power and are
estimates. The figures below are f9's.

| target | specification | measured (f9) | status |
|---|---|---|---|
| core clock, setup at SS | 709 ps | +12.3 ps (extracted, 5% OCV, 21 ps uncertainty), `proj_out_ready` into the blur output queue's read pointer; TT +74.9, FF +107.0 ps | met |
| hold | 8 ps uncertainty | +2.8 ps at FF, +7.7 ps at TT, +13.2 ps at SS | met |
| APB clock, modes | 10 ns asynchronous; func and shift | slack met in both modes at SS, TT and FF; shift setup +4.21 ns | met |
| port budgets | brick 284, descriptor 320, projection 461 ps, APB 5 ns | from the mean clock arrival; port-register skew 9.6 ps (limit 35.45) | met |
| clock tree | clock-pin slew within 60 ps at TT | 29.0 ps; mean latency 277.1 ps at SS; skew 32.1 ps | met |
| outline | 3:2, long west and east edges, 56% start, frozen at RTL freeze | die 184.896 x 275.13 um (50,870 um2), the locked limits' goal; core 180.576 x 270.81 um; 56.1% routed | met, frozen |
| pin edges, layers | brick west, projection east, descriptor and APB south; signals up to M7, M8-M9 power | floorplan check passes; signals on M2 to M7; routing and grid pass; pins moved along their edges from release 1.0 and from f8 | met |
| static IR drop (estimate) | 3% per rail | 2.36% VDD (16.5 mV), 1.85% VSS (12.9 mV), with the M9 straps as ideal sources | met |
| DRC, LVS | no marker beyond a stock block's; LVS clean | r3 (f9's layout): 0 markers beyond the stock rules on 333 of the 532 windows over fifteen draws (`runs/r3-drc-windows.rst`); r1's layout: 0 on 325 over nine draws (`runs/r1-drc-windows.rst`); LVS passes; 0 router violations | met |
| electrical rules | buffer at every switching port | every port buffered; no slew or capacitance miss | met |
| Vt mix | SLVT at most 32% of cells | 27.00% of the final netlist's 96,591 cells (`make vt-mix-final`) | met |
| lanes | 4 to 8, nearest 85,000 placed cells | 4 lanes; 86,498 synthesized, 96,591 routed without fill and taps; 125,263 synthesized at 8 lanes (s1) | set |
| gather latency | at most 4 cycles | 4 cycles, held by an RTL assertion (`make gather-latency`) | met |
| forward throughput | 1.2 channel-steps per cycle at 8 lanes | 0.987 at 4 lanes, 1.974 scaled to 8 | met |
| transpose throughput | 0.5 at 8 lanes | 0.496 at 4 lanes, 0.992 scaled to 8 | met |
| bit-exact against the model | both modes | 11 bench runs pass on RTL; gate simulation of both netlists passes | met |
| equivalence | netlists equal to the RTL | the outputs (scan outputs aside) and macro input pins of the synthesized and final netlists proved equal to the RTL's in every cycle with `scan_en` at 0, registers free (`make equiv-synth`, `make equiv-final`, in CI, `tools/README.rst`); `make equiv-fails` sees both broken netlists not equivalent; sign-off equiv passes, and sign-off rtl passes with 1,349 of its 46,869 compare points tried only at random (see What is open) | met |
| scan | full scan | 16 chains (15 on clk, 1 on pclk) in clock-leaf order; shift simulation of the final netlist passes | met |
| coverage, mutants | 90% lines and branches; mutants caught | 99.2% lines, 98.5% branches; mutants 96.7% (29 of 30), control mutants 85% | met |
| power (estimate) | reported | 120.6 mW at TT on the workload (127.9 in r1); 104.5 mW of it in the SRAMs, the fakeram views' power tables plus the specification's assumed 1.5 and 2.5 mW a macro; 16.1 mW outside them (23.4 in r1); leakage 2.70 mW | reported |
| hand-off views | GDS, LEF, netlist, timing models at SS and FF | Liberty at SS, TT and FF (one session each), LEF, SDC of both modes in `views/`, rebuilt equal; GDS (fixed header times), both netlists and SPEF per corner built by `make handoff` with a manifest, whose twelve hashes repeated in two builds of r3; models within 0.8 ps of the layout in every port group (`make liberty-check`, f9 and r3) | met |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record` (f9) and in release mode from a clean clone (r3) | met |

Release 1.1 goals (project's own, `signoff/groundsel.toml`, against r1):

| goal | r1 | f8 | f9 | status |
|---|---|---|---|---|
| power at TT, workload | 127.9 mW | 121.2 mW | 120.6 mW | at most 126.7, met |
| power outside the macros | 23.4 mW | 16.7 mW | 16.1 mW | at most 22.2, met |
| cell area | 15,001 um2 | 14,127 um2 | 13,171 um2 | at most 14,250, met |
| placed cells | 102,674 | 105,682 | 96,591 | at most 97,500, met |
| leakage | 2.83 mW | 2.81 mW | 2.70 mW | at most 2.83, met |

## What is open

- The cell count at 8 lanes is 1.5 to 2 times the plan's per-unit estimates; only the lane payload was
  cut, and the other units were not redesigned (run s1). The block is built with 4 lanes.
- Hold cells are 1,840 of the 5,843 cells added after placement (4,023 of 9,166 in f8). Those left
  come from the 5% derate on clock paths that part near the root of the tree, between registers
  behind different clock gates, at SRAM write data, at port registers and at leaf changes of the
  scan chains. Repair pads ends only up to its margin, so many endpoints sit a few ps above it (1,182
  under 10 ps at FF, `doc/integration.rst`, Timing margins).
- The placed-cell goal is met by 909 cells. Small RTL changes moved the routed count by up to 1,000
  cells through synthesis alone in the trials of f9, so a later RTL change can miss it again. The
  SLVT scan flops stay barred from repair: their trial gave fewer cells, but Vt recovery could not
  restore the worst setup slack within its 0.1 ps guard (`runs/f9-placed-cells.rst`).
- The pin positions moved along their edges with the release 1.1 netlist, against release 1.0 and
  against f8, so the top level takes the new LEF (`views/groundsel.lef`). The edges and layers are the
  same.
- The block's own port timing credits a register-to-output path with the clock tree that its
  register shares with the reference pin of the budgets (up to 28.3 ps at SS in release 1.1, run f9),
  which no register outside the block shares. The Liberty check compares without that credit and
  passes (`make liberty-check`, `views/README.rst`).
- Four surviving mutants remain, with the reason no output depends on them (`tb/README.rst`). The
  fourth, a bank's `request_ce` stuck at 1, came with the gate on the bank read registers.
- Scan: no capture or test pattern was run, and `scan_en` is timed only by the layout's 5 ns bound
  (1.51 ns to the farthest scan enable at SS in r3, `make scan-en-delay`),
  so capture runs at the shift frequency (`doc/integration.rst`, Scan).
- Sign-off's rtl check left 1,349 of its 46,869 compare points undecided in f9 (1,375 in f8, 1,408 of
  46,821 in r1). In r1 it proved 13,583 of the 14,991 registers' next states and left the other 1,408 undecided. It passed them on 64 random runs of 20,000 cycles with
  no difference, which is not a proof. They are the blur's product and total registers
  (`u_blur.u_mac.product`, `total`, 398 bits), the scatter's sums (`u_buffer.u_scatter.h_sum`, 90),
  the lanes' `along_u`, `along_v`, `corner_rest`, `corner_sample`, `cross_delta` and `scaled` (891) and
  the bundle sums (`u_proj.u_bundle.channel`, 29). No run of the equivalence checker proves them one by
  one, because its jobs leave registers free. `make equiv-synth` and `make equiv-final` prove the
  outputs and macro input pins equal to the RTL's in every cycle, and both ended equivalent (exit 0) on
  the netlists of r1 (commit 30b165c) and of f9 (commit 4b28fc6), so these registers are proved only through what they drive.
  With bits 10 and 11 of `u_blur.u_mac.product[0]` swapped in a copy of the synthesized netlist, the
  same job found neither a relation nor a difference and stopped at its 540 s budget (exit 2), which
  fails the target.
- What sign-off could not judge: SRAM power and timing are the fakeram views' and the specification's
  assumed figures; the IR drop is static with the M9 straps as ideal sources (no bump map); the DRC deck
  ran on 107 of 532 windows in r3, and with fourteen more seeds on 333 in all, so 199 windows of the
  release layout were never checked, 96 of them mostly over SRAM macros (`runs/r3-drc-windows.rst`;
  325 windows of release 1.0's layout in `runs/r1-drc-windows.rst`); the timing models leave
  out the reset ports' maximum-delay exceptions, which makes them tighter, not looser
  (`views/README.rst`).

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off command's lock, design,
bench, coverage and mutant groups, the gather-latency and four-state reset checks, the flow at full size
from synthesis through clock tree, routing, the recovery stage, ECO, Vt recovery and GDS, the early sign-off of the placed
DEF, the floorplan and scan check, the scan shift simulation of the final netlist, the Vt mix of the
final netlist, a gate on the routed design's slack and router violations against `signoff/pending`,
the census of cells added after placement, the Liberty check of the views at SS, TT and FF, the
hand-off views with their manifest, and the equivalence of the synthesized and final netlists with the
RTL. It took 20.8 minutes on 8 threads from a clean checkout of d86fbd0 with an empty HOME, with
nothing else running (21.9 minutes on 743e53c beside two drc runs; 11.6 minutes on 55dad76 for the
layout of f8), and its final DEF was byte for byte the one of runs f9 and r3. `make signoff` rebuilds to GDS, builds the
views, runs the whole sign-off in release mode (about 35 minutes), then the own checks and the
hand-off; it is not part of CI.

| target | what it does |
|---|---|
| `make synth floorplan place report clock route recover eco vt finish` | the flow, stage by stage, into `build/groundsel/`; a stage reruns when the content of its inputs changes |
| `make views` | hand-off views of the routed block: Liberty and SPEF at each corner, LEF, SDC of both modes (`views/README.rst`) |
| `make handoff` | every hand-off view (GDS, LEF, both netlists, Liberty, SPEF, SDC) and a manifest into `build/groundsel/handoff/`; `SIGNOFF_RUN=name` names the sign-off run |
| `make liberty-check` | each corner's Liberty model against the routed block, port group by port group (`liberty-check-fails` shows it failing) |
| `make signoff` | rebuild to GDS, build the views, run the whole sign-off in release mode, then the own checks (floorplan, Vt mix, gather latency, scan shift, Liberty against layout) and `make handoff` |
| `make route-gate`, `make equiv`, `make equiv-final`, `make scan-shift` | routed slack and router gate, equivalence, scan shift (each with a `-fails` demonstration) |
| `make vt-mix-final` | Vt mix of the final netlist |
| `make check` | floorplan and scan targets (`check-fails` and `vt-mix-fails` show the floorplan and Vt checks failing on a bad input) |
| `make early` | `signoff run --early` on the placed DEF |
| `make bench`, `make bench-one TEST=name` | the testbench in two-state simulation |
| `make xcheck`, `make gather-latency` | four-state reset check, gather latency (each with a failing demonstration) |
| `make cases`, `make model-check` | regenerate the test cases, check the bank map, the model and the throughput statistics |
| `make unit-cells LANES=n` | cells by unit |
| `make unit-picture`, `make picture` | the layout picture by unit, and a stage's picture, in `runs/` |
| `make census`, `make sram-arrivals`, `make scan-en-delay` | cells added after placement by cause (`census-fails` shows it stopping), SRAM clock arrivals at SS and FF, delay from `scan_en` to its farthest pin at SS |
| `make power-breakdown` | power of a sign-off run by cell class, leakage by Vt, clock-gate enable rates, register groups clocked without changing, cells by kind; `SIGNOFF_DIR`, `CENSUS_PLACED_DEF` and `CENSUS_FINAL_DEF` name the run (`power-breakdown-fails` shows it stopping) |

Tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), the
synthesis, layout, simulation and equivalence tools described in [tools/README.rst](tools/README.rst),
Verilator, OpenROAD and KLayout (pictures), Python 3 with NumPy (the model), GNU make and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` may be a link to a folder elsewhere.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `groundsel_pkg.sv` sets the lane count |
| `tb/`, `tests/` | the top-level testbench, generated cases (`tests/cases/`), the four-state check, fault patches |
| `model/` | the bit-exact reference model, the case generator and the model's checks |
| `constraints/` | SDC by mode (func, shift), by clock and interface |
| `flow/` | the layout scripts, a small Tcl library driven by the Makefile |
| `scripts/` | own checks: floorplan, outline and scan targets, Vt mix, cells by unit, routed-slack gate, Liberty against layout; the hand-off manifest; the power breakdown |
| `views/` | the committed hand-off views (generated by `make views`, all views by `make handoff`) |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `runs/` | the table of runs, their records and the layout picture |
| `doc/` | specification, interface, design review, integration notes for the top level ([doc/integration.rst](doc/integration.rst)) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
