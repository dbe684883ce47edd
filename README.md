# Groundsel projector slice

Groundsel is one slice of a CT reconstruction accelerator, a ray-driven forward and transpose projector
with focal-spot and detector-crosstalk modeling. It holds one brick of the volume in sixteen SRAM banks
and traces four sub-rays per detector channel through it with bilinear interpolation. Forward, it sums
them into line integrals and blurs the detector image with each view's 3x3 kernel. In transpose it blurs corrections
with the flipped kernel and scatter-adds them into 32-bit voxel accumulators. It is one flat ASAP7 block
at 709 ps (the 1.41 GHz grade) with 19 SRAM macros; a 1.5 GHz grade at 666 ps on the same layout is
in work and not signed off (see Release 1.4 below). The documents in `doc/` are the specification (Groundsel projector
slice), Groundsel interface, Groundsel design review and Groundsel integration.

![Layout by unit](runs/groundsel_units.png)

Revision 3's final DEF (run c1, `make unit-picture`) with registers coloured by unit: brick banks blue, gather and
scatter network teal, projection lanes yellow, projection queue, steppers and bundle sum orange,
detector blur magenta, brick fill and drain green, APB, control and crossings white.

## Targets and results

The block is revision 3: revision 2's saturation flag in the RTL, ID 0x4753_0003 and a DROPPED fix, on a
layout built again from synthesis with release 1.2's LEF. Figures come from the release run r6, `make
signoff` from a clean clone of commit f291aa2 (`runs/r6-release-1.3.rst`), or from the run named. r6
rebuilt the layout of run c1 byte for byte and read every figure of c1's `signoff run --record`
(`runs/c1-revision-3.rst`) again. Power and IR drop rest on the SRAMs' assumed power and are estimates.
Groundsel integration, section Targets and results, gives every figure in full. The table is release
1.3's: the head of main has release 1.4's RTL and flow, whose layout is not signed off yet (section
Release 1.4).

| target | specification | measured (r6) | status |
|---|---|---|---|
| core clock, setup at SS | 709 ps | +13.0 ps (aim +12) | met |
| hold | 8 ps uncertainty | +3.8 ps at FF (aim +2.8), +3.3 ps at SS | met |
| APB clock, modes | 10 ns asynchronous; func and shift | shift setup +4.30 ns | met |
| port budgets | brick 284, descriptor 320, projection 461 ps, APB 5 ns | port-register skew 17.4 ps | met |
| clock tree | clock-pin slew within 60 ps at TT | 50.7 ps | met |
| outline | 3:2, long west and east edges, 56% start, frozen at RTL freeze | 184.896 x 275.13 um, 56.3% | met, frozen |
| pin edges, layers | brick west, projection east, descriptor and APB south; signals up to M7, M8-M9 power | every pin at its release 1.2 shape, LEF equal to 1.2's | met |
| static IR drop (estimate) | 3% per rail | 2.36% VDD | met |
| DRC, LVS | no marker beyond a stock block's; LVS clean | no marker beyond stock rules in seven draws of 107 windows (`runs/c1-drc-windows.rst`), LVS passes | met |
| electrical rules | buffer at every switching port | every port buffered | met |
| Vt mix | SLVT at most 32% of cells | 28.58% | met |
| lanes | 4 to 8, nearest 85,000 placed cells | 4 lanes, 96,587 routed cells with 1,200 spares | set |
| gather latency | at most 4 cycles | 4 cycles | met |
| forward throughput | 1.2 channel-steps per cycle at 8 lanes | 1.974 scaled to 8 | met |
| transpose throughput | 0.5 at 8 lanes | 0.992 scaled to 8 | met |
| bit-exact against the model | both modes | 12 bench runs, gate simulation of both netlists | met |
| equivalence | netlists equal to the RTL | own checker EQUIVALENT on both netlists; sign-off's equiv and rtl pass | met |
| scan | full scan | 16 chains with the spare flops, shift passes | met |
| coverage, mutants | 90% lines and branches; mutants caught | 99.2%, 98.5%, 29 of 30 and 18 of 20 | met |
| power (estimate) | reported | 120.8 mW at TT, 16.3 outside the SRAMs | reported |
| goals of release 1.2 | power, outside the macros, leakage, area, placed cells | 120.8 mW, 16.3 mW, 2.72 mW, 13,263.8 um2, 96,587 (bars 126.7, 22.2, 2.83, 14,380.6, 98,700) | met |
| hand-off views | GDS, LEF, netlist, timing models at SS and FF | built, models within 5 ps | met |
| full sign-off | SIGNOFF PASS in release mode | SIGNOFF PASS, 31 groups passed, 16 of 16 faults caught (r6) | met |

## Release 1.4: the 1.5 GHz grade, in work

Release 1.4 is to be one layout signed off at 709 ps (`signoff/groundsel.toml`) and at 666 ps
(`signoff/groundsel-1500.toml`, whose limits are in the lock). It is not released, and the 1.5 GHz grade
is not signed off. The figures below are the flow's own unless a line names sign-off, and each names
its run; the RTL is commit 73e6a08's and the flow 681a3f8's (synthesis seed in fb8bb49).

- The baseline at 666 ps (run k0, `runs/k0-speed-grade-baseline.rst`) failed at the projection port:
  -48.7 ps at global route from `proj_out_ready` into a clock-gate enable, -19.5 ps after the ECO stage.
- The RTL now has a two-entry output stage at the projection port, the correction register's gate off
  the port path and `proj_out_valid` off the core reset (73e6a08), and the flow puts the projection
  port's registers on clock branches of their own (e9368c4), which the ECO stage sizes on extracted
  wires, and pads hold by class of end (681a3f8). The flow meets 666 ps: +2.7 ps of setup at SS and
  +4.1 ps of hold at FF, SLVT 27.00% (run k48). A CI run from a clean clone of 681a3f8 rebuilt k48's
  ECO-stage DEF byte for byte.
- Sign-off's slack, electrical and clocks checks under `signoff/groundsel-1500.toml` on k48's layout
  (not a record, not release mode) pass: setup +4.3 ps at SS, hold +1.7 ps at FF (aims +10 and +2.8 ps,
  which yield to the goals), clock-pin slew 45.6 ps at TT, where k30's spare flops had broken 60 ps.
- **Open: placed cells.** Run k48 has 98,861 placed cells against the bar of 98,700 that both grades
  share (k30, the flow before it, had 99,342), so `signoff/pending` lists the goal under the 1.5 GHz
  grade. The one run under the bar, k47 (98,692), padded hold less and failed sign-off's hold by
  0.16 ps at an SRAM input; the others at 666 ps ended between 98,731 and 102,813
  (`runs/k1-closing-666.rst`). The same flow closed to 709 ps (run k54, `FLOW_CONFIG=groundsel`) ends
  at 98,106 cells, 594 under the bar, so on this RTL the bar holds the 1.41 GHz grade alone. A whole
  sign-off run under `signoff/groundsel.toml` on k54's layout (not a record) passed every goal and
  all but two checks: the committed views are still release 1.3's, and three spare flops' clock pins
  reach 68.5 ps of slew at TT against 60 (`runs/k54-base-grade-709.rst`). That layout is not signed
  off either, and release 1.3 (f291aa2) stays the signed-off release.
- The plan's section 1.5 GHz speed grade was reviewed before the RTL change, and Groundsel design review
  lists the ten findings (S1 to S10) with what covers each.
- The sixteen fault patches apply unchanged, and each fails the bench at both periods (outside sign-off).
- On the new RTL, sign-off's function groups pass with 99.21% of lines and 98.53% of branches covered
  and 29 of 30 and 18 of 20 mutants caught; the survivors are 1, 92 and 101, as in release 1.3 (`make ci`
  on a clean clone of e9368c4).
- No whole sign-off run and no record has been made on the new RTL yet, the committed views are
  still release 1.3's, and `make views` now also writes the 1.5 GHz grade's functional SDC.

## Releases

Tags are not part of what lands, so the commits are the names. Each release still builds from its commit.

| release | commit | contents |
|---|---|---|
| 1.0 | 30b165c | signed off in run r1 (`runs/r1-release-1.0.rst`) |
| 1.1 | c054cef | power, area and cells taken back from 1.0, every release 1.1 goal met (runs f8 and f9). Signed off in release mode from a clean clone in run r3 (`runs/r3-release-1.1.rst`) |
| 1.2 | 657250d | base with 80 spare-cell groups (run b1) and revision 2, STATUS.SATURATED and ID 0x4753_0002, as a metal-only ECO on it (run e1); the hand-off is revision 2's layout. Signed off in release mode from a clean clone in run r4, both layouts (`runs/r4-release-1.2.rst`). The ECO's scripts and targets are only at this commit |
| 1.3 | f291aa2 | revision 3: revision 2's saturation flag in the RTL, ID 0x4753_0003, the DROPPED fix, a layout built again with release 1.2's LEF and the margins back (run c1, `runs/c1-revision-3.rst`). Signed off in release mode from a clean clone in run r6 (`runs/r6-release-1.3.rst`); r5, on 9e8772d with the same design, was stopped by lack of memory in the faults check (`runs/r5-release-1.3.rst`) |

## What is open

- Release 1.4: the placed-cell bar at 666 ps (and at 709 ps on the new RTL), the setup and hold aims
  at 666 ps (+4.3 and +1.7 ps against +10 and +2.8 in sign-off), sign-off under both configurations,
  views of the new layout (section Release 1.4 above).
- Three mutants survive (1, 92 and 101), which no port can show; mutant 106 is now caught (Groundsel top-level testbench, section Mutants).
- The placed-cell goal is met by 2,113 cells, and the margins by 1.0 ps of setup and 1.0 ps of hold (r6, as c1); the projection port binds both.
- The late-CORE_RESET fault is caught by one trial of `reset_min` only (r6; Groundsel top-level testbench, section Faults the bench was seen to catch).
- Cells at 8 lanes are 1.5 to 2 times the plan's estimates, so 4 lanes are built (`runs/s1-first-synthesis.rst`).
- The pins moved along their edges from release 1.0 to 1.1, so the top needs the LEF of 1.1 or later (Groundsel integration, section Pin map).
- Port timing credits up to 18.8 ps of shared clock tree (c1; Groundsel integration, section Port timing).
- No scan capture or test pattern was run (Groundsel integration, section Scan).
- Sign-off's rtl check left 1,350 compare points to random runs (c1; Groundsel integration, section What sign-off did not judge).
- SRAM models, IR drop, DRC beyond the drawn windows and the timing models were not judged (same section).

## Building and testing

The test command is `make ci NUM_THREADS=8`, which `.ci/run` calls. It runs the sign-off command's
function groups, the lock check and the design files of both grades (`make grades`), the testbench at
the 1.5 GHz grade's period (`make bench-grade`), builds the layout through GDS at the period of
`FLOW_CONFIG` (666 ps), runs the early sign-off under both configurations, and runs the project's own
checks and the equivalence of both netlists with the RTL. `make signoff` rebuilds to GDS, runs the sign-off in release mode, the
project's own checks and the hand-off. It runs outside CI.
Groundsel integration, section Building and testing, lists every target.

    make synth floorplan place report clock route recover eco vt finish
    make bench
    make signoff

The project needs the sign-off command `signoff`, and only SIGNOFF PASS is signed off. The tools that
run each step are described in `tools/`. The build also needs Verilator, OpenROAD, KLayout, Python 3
with NumPy, GNU make and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` may be
a link to a folder elsewhere.
