# Groundsel projector slice

Groundsel is one slice of a CT reconstruction accelerator, a ray-driven forward and transpose projector
with focal-spot and detector-crosstalk modeling. It holds one brick of the volume in sixteen SRAM banks
and traces four sub-rays per detector channel through it with bilinear interpolation. Forward, it sums
them into line integrals and blurs the detector image with each view's 3x3 kernel. In transpose it blurs corrections
with the flipped kernel and scatter-adds them into 32-bit voxel accumulators. It is one flat ASAP7 block
at 709 ps with 19 SRAM macros. The documents in `doc/` are the specification (Groundsel projector
slice), Groundsel interface, Groundsel design review and Groundsel integration.

![Layout by unit](runs/groundsel_units.png)

Revision 2's final DEF (run e1, `make unit-picture` in the revision 2 build) with registers coloured by unit: brick banks blue, gather and
scatter network teal, projection lanes yellow, projection queue, steppers and bundle sum orange,
detector blur magenta, brick fill and drain green, APB, control and crossings white.

## Targets and results

Figures come from runs b1 (base, flow of 38e4e73), e1 (revision 2, 6bd3738) and r4 (release 1.2, 657250d, the
same layouts), or from the earlier run named. Power and IR drop rest on the SRAMs' assumed power and are estimates. Groundsel integration, section Targets
and results, gives every figure in full.

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup at SS | 709 ps | +4.3 ps (e1), +4.6 ps (b1) | met |
| hold | 8 ps uncertainty | +1.3 ps at FF (e1, b1) | met |
| APB clock, modes | 10 ns asynchronous; func and shift | shift setup +4.20 ns (e1) | met |
| port budgets | brick 284, descriptor 320, projection 461 ps, APB 5 ns | port-register skew 8.1 ps (e1) | met |
| clock tree | clock-pin slew within 60 ps at TT | 29.8 ps (e1) | met |
| outline | 3:2, long west and east edges, 56% start, frozen at RTL freeze | 184.896 x 275.13 um, 56.4% (e1) | met, frozen |
| pin edges, layers | brick west, projection east, descriptor and APB south; signals up to M7, M8-M9 power | floorplan check passes (b1); LEF unchanged since f9 | met |
| static IR drop (estimate) | 3% per rail | 2.36% VDD (e1) | met |
| DRC, LVS | no marker beyond a stock block's; LVS clean | no marker beyond stock rules on 107 of 532 windows, LVS passes (e1) | met |
| electrical rules | buffer at every switching port | every port buffered (e1) | met |
| Vt mix | SLVT at most 32% of cells | 27.00% (b1, e1) | met |
| lanes | 4 to 8, nearest 85,000 placed cells | 4 lanes, 98,020 routed cells with 1,200 spares (e1) | set |
| gather latency | at most 4 cycles | 4 cycles (b1) | met |
| forward throughput | 1.2 channel-steps per cycle at 8 lanes | 1.974 scaled to 8 (e1) | met |
| transpose throughput | 0.5 at 8 lanes | 0.992 scaled to 8 (e1) | met |
| bit-exact against the model | both modes | 11 runs of the locked bench (b1), 12 of revision 2's (e1) | met |
| equivalence | netlists equal to the RTL | sign-off's equiv and rtl pass (b1, e1); own checker inconclusive on e1 | met |
| scan | full scan | 16 chains with the spare flops, shift passes (b1, e1) | met |
| coverage, mutants | 90% lines and branches; mutants caught | 99.2%, 98.5%, 29 of 30 (e1) | met |
| power (estimate) | reported | 121.2 mW at TT (e1) | reported |
| hand-off views | GDS, LEF, netlist, timing models at SS and FF | revision 2's built, models within 5 ps (e1) | met |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS (b1, e1), release mode (r4) | met |

## Releases

Tags are not part of what lands, so the commits are the names.

| release | commit | contents |
|---|---|---|
| 1.0 | 30b165c | signed off in run r1 (`runs/r1-release-1.0.rst`) |
| 1.1 | c054cef | power, area and cells taken back from 1.0, every release 1.1 goal met (runs f8 and f9). Signed off in release mode from a clean clone in run r3 (`runs/r3-release-1.1.rst`) |
| 1.2 | 657250d | base with 80 spare-cell groups (run b1) and revision 2, STATUS.SATURATED and ID 0x4753_0002, as a metal-only ECO on it (run e1); the hand-off is revision 2's layout (`runs/b1-spares-base.rst`, `runs/e1-rev2-eco.rst`). Signed off in release mode from a clean clone in run r4, both layouts (`runs/r4-release-1.2.rst`) |

## What is open

- Margins are thin since the spares went in: setup +4.3 ps at SS and hold +1.3 ps at FF (e1, `runs/b1-spares-base.rst`).
- The placed-cell goal is met by 680 cells, with and without the spares (`runs/b1-spares-base.rst`).
- Revision 2 has no proof from the flow's own equivalence checker; sign-off's equiv check passes (Groundsel integration, section What sign-off did not judge).
- The locked testbench's reset-time blocks do not run under Verilator; only the revision 2 copy fixes them (same section).
- Cells at 8 lanes are 1.5 to 2 times the plan's estimates, so 4 lanes are built (`runs/s1-first-synthesis.rst`).
- The pins moved along their edges since release 1.0, so the top needs the LEF of 1.1 or later (Groundsel integration, section Pin map).
- Port timing credits up to 28.3 ps of shared clock tree (Groundsel integration, section Port timing).
- Four mutants survive (Groundsel top-level testbench, section Mutants).
- No scan capture or test pattern was run (Groundsel integration, section Scan).
- Sign-off's rtl check left 1,350 compare points to random runs (e1; Groundsel integration, section What sign-off did not judge).
- SRAM models, IR drop, DRC beyond the drawn windows (107 of 532 on release 1.2's layout) and the timing models were not judged (same section).

## Building and testing

The test command is `make ci NUM_THREADS=8`, which `.ci/run` calls. It builds the base with its spares and
revision 2's ECO, and runs revision 2's bench, new paths and scan shift; on a clean clone of e0ce923 it
passed in 31 minutes, beside a sign-off run. `make signoff` rebuilds both layouts to GDS, then runs both
sign-offs in release mode, the project's own checks on each and the hand-off of revision 2. It runs
outside CI.
Groundsel integration, section Building and testing, lists every target.

    make synth floorplan place report clock route recover eco vt finish
    make bench
    make signoff

The project needs the sign-off command `signoff`, and only SIGNOFF PASS is signed off. The tools that
run each step are described in `tools/`. The build also needs Verilator, OpenROAD, KLayout, Python 3
with NumPy, GNU make and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` may be
a link to a folder elsewhere.
