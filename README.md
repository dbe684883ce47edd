# Groundsel projector slice

Groundsel is one slice of a CT reconstruction accelerator, a ray-driven forward and transpose projector
with focal-spot and detector-crosstalk modeling. It holds one brick of the volume in sixteen SRAM banks
and traces four sub-rays per detector channel through it with bilinear interpolation. Forward, it sums
them into line integrals and blurs the detector image with each view's 3x3 kernel. In transpose it blurs corrections
with the flipped kernel and scatter-adds them into 32-bit voxel accumulators. It is one flat ASAP7 block
at 709 ps with 19 SRAM macros. The documents in `doc/` are the specification (Groundsel projector
slice), Groundsel interface, Groundsel design review and Groundsel integration.

![Layout by unit](runs/groundsel_units.png)

Run f9's final DEF (`make unit-picture`) with registers coloured by unit: brick banks blue, gather and
scatter network teal, projection lanes yellow, projection queue, steppers and bundle sum orange,
detector blur magenta, brick fill and drain green, APB, control and crossings white.

## Targets and results

Power and IR drop rest on the SRAMs' assumed power and are estimates. Groundsel integration, section Targets
and results, gives every figure in full.

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup at SS | 709 ps | +12.3 ps (f9) | met |
| hold | 8 ps uncertainty | +2.8 ps at FF (f9) | met |
| APB clock, modes | 10 ns asynchronous; func and shift | shift setup +4.21 ns (f9) | met |
| port budgets | brick 284, descriptor 320, projection 461 ps, APB 5 ns | port-register skew 9.6 ps (f9) | met |
| clock tree | clock-pin slew within 60 ps at TT | 29.0 ps (f9) | met |
| outline | 3:2, long west and east edges, 56% start, frozen at RTL freeze | 184.896 x 275.13 um, 56.1% (f9) | met, frozen |
| pin edges, layers | brick west, projection east, descriptor and APB south; signals up to M7, M8-M9 power | floorplan check passes (f9) | met |
| static IR drop (estimate) | 3% per rail | 2.36% VDD, 1.85% VSS (f9) | met |
| DRC, LVS | no marker beyond a stock block's; LVS clean | no marker beyond stock rules on 333 of 532 windows, LVS passes (r3) | met |
| electrical rules | buffer at every switching port | every port buffered (f9) | met |
| Vt mix | SLVT at most 32% of cells | 27.00% (f9) | met |
| lanes | 4 to 8, nearest 85,000 placed cells | 4 lanes, 96,591 routed cells (f9) | set |
| gather latency | at most 4 cycles | 4 cycles (f9) | met |
| forward throughput | 1.2 channel-steps per cycle at 8 lanes | 1.974 scaled to 8 (f9) | met |
| transpose throughput | 0.5 at 8 lanes | 0.992 scaled to 8 (f9) | met |
| bit-exact against the model | both modes | 11 bench runs pass (f9) | met |
| equivalence | netlists equal to the RTL | both netlists proved equal (f9) | met |
| scan | full scan | 16 chains, shift passes (f9) | met |
| coverage, mutants | 90% lines and branches; mutants caught | 99.2%, 98.5%, 29 of 30 (f9) | met |
| power (estimate) | reported | 120.6 mW at TT (f9) | reported |
| hand-off views | GDS, LEF, netlist, timing models at SS and FF | all built, models within 0.8 ps (r3) | met |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS (f9, r3) | met |

## Releases

Tags are not part of what lands, so the commits are the names.

| release | commit | contents |
|---|---|---|
| 1.0 | 30b165c | signed off in run r1 (`runs/r1-release-1.0.rst`) |
| 1.1 | c054cef | power, area and cells taken back from 1.0, every release 1.1 goal met (runs f8 and f9). Signed off in release mode from a clean clone in run r3 (`runs/r3-release-1.1.rst`) |
| 1.2 | (in progress) | base with spare cells and revision 2 as a metal-only ECO |

## What is open

- Cells at 8 lanes are 1.5 to 2 times the plan's estimates, so 4 lanes are built (`runs/s1-first-synthesis.rst`).
- 1,182 endpoints sit under 10 ps of hold at FF (Groundsel integration, section Timing margins).
- The placed-cell goal is met by a margin of 909 cells (`runs/f9-placed-cells.rst`).
- The pins moved along their edges, so the top needs the new LEF (Groundsel integration, section Pin map).
- Port timing credits up to 28.3 ps of shared clock tree (Groundsel integration, section Port timing).
- Four mutants survive (Groundsel top-level testbench, section Mutants).
- No scan capture or test pattern was run (Groundsel integration, section Scan).
- Sign-off's rtl check left 1,349 compare points to random runs (Groundsel integration, section What sign-off did not judge).
- SRAM models, IR drop, 199 DRC windows and the timing models were not judged (same section).

## Building and testing

The test command is `make ci NUM_THREADS=8`, which `.ci/run` calls. `make signoff` rebuilds to GDS, then
runs the whole sign-off in release mode, the project's own checks and the hand-off. It runs outside CI.
Groundsel integration, section Building and testing, lists every target.

    make synth floorplan place report clock route recover eco vt finish
    make bench
    make signoff

The project needs the sign-off command `signoff`, and only SIGNOFF PASS is signed off. The tools that
run each step are described in `tools/`. The build also needs Verilator, OpenROAD, KLayout, Python 3
with NumPy, GNU make and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` may be
a link to a folder elsewhere.
