# Groundsel projector slice

Groundsel is one slice of a CT reconstruction accelerator, a ray-driven forward and transpose projector
with focal-spot and detector-crosstalk modeling. It holds one brick of the volume in sixteen SRAM banks
and traces four sub-rays per detector channel through it with bilinear interpolation. Forward, it sums
them into line integrals and blurs the detector image with each view's 3x3 kernel. In transpose it blurs corrections
with the flipped kernel and scatter-adds them into 32-bit voxel accumulators. It is one flat ASAP7 block
at 709 ps (the 1.41 GHz grade) with 19 SRAM macros. A 1.5 GHz grade at 666 ps is not signed off (see
Release 1.4 below). The documents in `doc/` are the specification (Groundsel projector
slice), Groundsel interface, Groundsel design review and Groundsel integration.

![Layout by unit](runs/groundsel_units.png)

Release 1.4's final DEF (run d3, `make unit-picture`) with registers coloured by unit: brick banks blue, gather and
scatter network teal, projection lanes yellow, projection queue, steppers and bundle sum orange,
detector blur magenta, brick fill and drain green, APB, control and crossings white.

## Targets and results

The block is revision 3 as release 1.4 has it: revision 2's saturation flag in the RTL, ID 0x4753_0003,
the DROPPED fix of release 1.3 and the mends of release 1.4 (section Release 1.4), on a layout built
again from synthesis with release 1.2's LEF and closed at 709 ps. Figures come from the reports of
run d3, the whole `signoff run signoff/groundsel.toml --record` at commit 2fbb183 (SIGNOFF PASS, its
figures in `runs/signoff.csv`), whose layout is that of the flow and RTL of ac7813b
(`runs/d3-revision-3-mends.rst`), or from the run named. Run r7, `make signoff` in release mode from a
clean clone of 64fbb2a, rebuilt the same layout and read every one of these figures again
(`runs/r7-release-1.4.rst`). Power and IR drop rest on the
SRAMs' assumed power and are estimates. Groundsel integration, section Targets and results, gives
release 1.4's figures in full.

| target | specification | measured (d3) | status |
|---|---|---|---|
| core clock, setup at SS | 709 ps | +8.3 ps (aim +12) | met |
| hold | 8 ps uncertainty | +2.1 ps at FF (aim +2.8), +8.0 ps at SS | met |
| APB clock, modes | 10 ns asynchronous; func and shift | shift setup +4.28 ns | met |
| port budgets | brick 284, descriptor 320, projection 461 ps, APB 5 ns | port-register skew within the clocks check (16 of 16) | met |
| clock tree | clock-pin slew within 60 ps at TT | clocks check passes (16 of 16); worst pin 43.7 ps in the flow's reading | met |
| outline | 3:2, long west and east edges, 56% start, frozen at RTL freeze | 184.896 x 275.13 um, as release 1.2 | met, frozen |
| pin edges, layers | brick west, projection east, descriptor and APB south; signals up to M7, M8-M9 power | every pin at its release 1.2 shape, LEF equal to 1.2's | met |
| static IR drop (estimate) | 3% per rail | 2.35% VDD | met |
| DRC, LVS | no marker beyond a stock block's; LVS clean | no marker beyond stock rules on 107 windows, LVS passes | met |
| electrical rules | buffer at every switching port | every port buffered | met |
| Vt mix | SLVT at most 32% of cells | 27.00% | met |
| lanes | 4 to 8, nearest 85,000 placed cells | 4 lanes, 96,366 placed cells with 1,200 spares | set |
| gather latency | at most 4 cycles | 4 cycles | met |
| forward throughput | 1.2 channel-steps per cycle at 8 lanes | 0.987 at 4 lanes, 1.841 in the 8-lane build | met |
| transpose throughput | 0.5 at 8 lanes | 0.496 at 4 lanes, 0.949 in the 8-lane build | met |
| bit-exact against the model | both modes | 12 bench runs, gate simulation of both netlists | met |
| equivalence | netlists equal to the RTL | own checker EQUIVALENT on both netlists; sign-off's equiv and rtl pass | met |
| scan | full scan | 16 chains with the spare flops, shift passes | met |
| coverage, mutants | 90% lines and branches; mutants caught | coverage passes (5 points not reached); 29 of 30 and 18 of 20 mutants | met |
| power (estimate) | reported | 120.9 mW at TT, 16.4 outside the SRAMs | reported |
| goals of release 1.2 | power, outside the macros, leakage, area, placed cells | 120.9 mW, 16.4 mW, 2.70 mW, area met, 96,366 (bars 126.7, 22.2, 2.83, 14,380.6, 98,700) | met |
| hand-off views | GDS, LEF, netlist, timing models at SS, TT and FF | built, models within 0.5 ps of the layout | met |
| full sign-off | SIGNOFF PASS in release mode | SIGNOFF PASS in release mode from a clean clone (r7, 64fbb2a: 31 passed, faults 16 of 16, record equal to d3's), own checks and hand-off pass | met |

## Release 1.4

Release 1.4 mends the defects found in revision 3 and was to add a 1.5 GHz grade. Groundsel design
review, section Revision 3 mends, lists the cases and what covers each.

- Commands during traffic no longer hang the block: a pending command holds `desc_ready` only from the
  next view boundary, fires with no view open, and an APPLY does not wait for corrections of a view
  that has not started (runs `live` and `commands`, at 4 and 8 lanes).
- Short forward pairs follow back to back: the credit loop is 19 cycles (the bundle sum's push register
  removed, the credit returned as the blur takes its entry), with 19 credits and FIFO entries at 4 lanes
  and 21 at 8. 300 one-step descriptors take 300 cycles at both lane counts (part `dispatch`).
- A CMD write met by `rst_n` in its access phase sets DROPPED, and every flop that decides a command's
  fate sees the core reset at one pclk edge (part `cmd_reset`). The command crossing's request is
  also gated by that registered reset, so that a short core reset cannot pulse it.
- Each transfer at the pins is taken once after a core reset, whichever copy of the reset resolves
  first (part `port_reset`, in a build of its own because it forces a copy late).
- `apb_pready` is low while the APB domain is in reset, and an access held through it completes after
  it (part `apb_reset`, and the APB check in every run).
- The documents state these rules, and Groundsel interface also states the command place of a running
  clear or drain, the register bits outside the fields, DROPPED after the acknowledge and the
  corrections that run ahead of descriptors.

Run d3 is the layout of these mends at 709 ps: 96,366 placed cells, setup +8.3 ps at SS and hold
+2.1 ps at FF in sign-off (`runs/d3-revision-3-mends.rst`). `signoff run signoff/groundsel.toml
--record -j 6` on it at 2fbb183 gave SIGNOFF PASS, 30 passed with frozen, antenna, levels and record
not applicable, in 145 minutes, and wrote the record (`runs/signoff.csv`). Each fault entry of the
faults check now runs the testbench (`make bench`) in its planted copy; with the sign-off bench in
each copy, two earlier whole runs had run out of memory there. Release mode followed in run r7:
`make signoff` from a clean clone of 64fbb2a with no build folder and an empty HOME rebuilt d3's final
DEF byte for byte, gave SIGNOFF PASS with 31 passed (frozen, antenna and levels not applicable; the
record equal to d3's), passed every own check and wrote the hand-off, in 140 minutes
(`runs/r7-release-1.4.rst`). **Release 1.4 is signed off.**

The flow now closes to 709 ps (`FLOW_CONFIG` is `groundsel`), and `make signoff` signs off the
1.41 GHz grade alone. The 1.5 GHz grade is **not signed off**: the layouts closed at 666 ps stayed over
the placed-cell bar that both grades share (98,861 placed cells against 98,700 in run k48, commit
681a3f8, after runs k1 to k56; `runs/k1-closing-666.rst`), and `signoff/pending` lists it. Its
configuration `signoff/groundsel-1500.toml` and functional SDC stay in the project, and CI still runs
its lock check, its early check and the bench at 666 ps.

## Releases

Tags are not part of what lands, so the commits are the names. Each release still builds from its commit.

| release | commit | contents |
|---|---|---|
| 1.0 | 30b165c | signed off in run r1 (`runs/r1-release-1.0.rst`) |
| 1.1 | c054cef | power, area and cells taken back from 1.0, every release 1.1 goal met (runs f8 and f9). Signed off in release mode from a clean clone in run r3 (`runs/r3-release-1.1.rst`) |
| 1.2 | 657250d | base with 80 spare-cell groups (run b1) and revision 2, STATUS.SATURATED and ID 0x4753_0002, as a metal-only ECO on it (run e1); the hand-off is revision 2's layout. Signed off in release mode from a clean clone in run r4, both layouts (`runs/r4-release-1.2.rst`). The ECO's scripts and targets are only at this commit |
| 1.3 | f291aa2 | revision 3: revision 2's saturation flag in the RTL, ID 0x4753_0003, the DROPPED fix, a layout built again with release 1.2's LEF and the margins back (run c1, `runs/c1-revision-3.rst`). Signed off in release mode from a clean clone in run r6 (`runs/r6-release-1.3.rst`); r5, on 9e8772d with the same design, was stopped by lack of memory in the faults check (`runs/r5-release-1.3.rst`) |
| 1.4 | 64fbb2a | revision 3 with its defects mended (commands during traffic, short-pair dispatch, resets at the command, port and APB sides), on a new layout closed at 709 ps with release 1.2's LEF (run d3, `runs/d3-revision-3-mends.rst`). Signed off in release mode from a clean clone in run r7 (`runs/r7-release-1.4.rst`). The 1.5 GHz grade is not signed off |

## What is open

- The 1.5 GHz grade (666 ps) is not signed off: the placed-cell bar at 666 ps (`signoff/pending`,
  section Release 1.4 above). The aims at 666 ps (+10 ps of setup, +2.8 ps of hold) were not met either
  (+4.3 and +1.7 ps in sign-off's slack check on run k48).
- The hold aim of +2.8 ps at FF is missed by 0.7 ps (+2.1 ps at an arbiter register, d3); it yields to
  the goals. Setup is +8.3 ps against the aim of +12. Run r7 read the same figures.
- Three mutants survive (1, 92 and 103 in d3's draw), which no port can show (Groundsel top-level
  testbench, section Mutants).
- The late-CORE_RESET fault is caught by one trial of `reset_min` only (Groundsel top-level testbench,
  section Faults the bench was seen to catch).
- The request pulse that a short core reset could cause in the command crossing (Groundsel design
  review, D1) is mended by reasoning; no simulation shows the pulse, since it needs gate delays.
- An APPLY of forward mode with corrections of a later transpose view already accepted is a rule of use
  with no test (design review, D12).
- Cells at 8 lanes are 1.5 to 2 times the plan's estimates, so 4 lanes are built (`runs/s1-first-synthesis.rst`).
- The pins moved along their edges from release 1.0 to 1.1, so the top needs the LEF of 1.1 or later (Groundsel integration, section Pin map).
- No scan capture or test pattern was run (Groundsel integration, section Scan).
- SRAM models, IR drop, DRC beyond the drawn windows and the timing models were not judged (Groundsel
  integration, section What sign-off did not judge).

## Building and testing

The test command is `make ci NUM_THREADS=8`, which `.ci/run` calls. It runs the sign-off command's
function groups, the lock check and the design files of both grades (`make grades`), the testbench at
the 1.5 GHz grade's period (`make bench-grade`), the testbench's 8-lane build and its build with a late
reset copy, builds the layout through GDS at the period of `FLOW_CONFIG` (709 ps), runs the early sign-off
under both configurations, and runs the project's own checks and the equivalence of both netlists with
the RTL. On a clean clone of b55c9ac with an empty HOME it passed in 39 minutes beside a whole sign-off
run, and rebuilt run d3's final DEF byte for byte. `make signoff` rebuilds to GDS, runs the sign-off of
the 1.41 GHz grade in release mode, the project's own checks and the hand-off (140 minutes on 8
threads in run r7). It runs outside CI.
Groundsel integration, section Building and testing, lists every target.

    make synth floorplan place report clock route recover eco vt finish
    make bench
    make signoff

The project needs the sign-off command `signoff`, and only SIGNOFF PASS is signed off. The tools that
run each step are described in `tools/`. The build also needs Verilator, OpenROAD, KLayout, Python 3
with NumPy, GNU make and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` may be
a link to a folder elsewhere.
