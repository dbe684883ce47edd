# Groundsel projector slice

Groundsel is one slice of a CT reconstruction accelerator: a ray-driven forward and transpose
projector with focal-spot and detector-crosstalk modeling. It holds one brick of the volume in sixteen
SRAM banks, traces four sub-rays per detector channel through it with bilinear interpolation, sums
them into line integrals and blurs the detector image with each view's 3x3 kernel (forward), or blurs
corrections with the flipped kernel and scatter-adds them into 32-bit voxel accumulators (transpose).
It is hardened as one flat ASAP7 block at 709 ps with 19 SRAM macros. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

![Placed layout](runs/5_place.png)

## Targets and results

Figures come from commit 5cee621 (flow through placement, runs p4 and the CI run of that commit) and
from the sign-off command's bench run on the same RTL. The block is **not signed off**: it has not yet
been through clock tree, routing or a full sign-off run.

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup at SS | 709 ps | +17.2 ps slack placed, ideal clocks, placement parasitics (p4) | met at placement |
| hold at FF | 8 ps uncertainty | not measured (no clock tree yet) | open |
| APB clock | 10 ns, asynchronous | met at placement (shift mode +4,261 ps) | met at placement |
| modes | func and shift | both constrained; early sign-off of the placed DEF passes | met at placement |
| port budgets | brick 284, descriptor 320, projection 461 ps, APB 5 ns | in the SDC from the mean clock arrival; early sign-off passes | met at placement |
| outline | 3:2, long west and east edges, 56% start | 185.2 x 275.7 um die, 57.3% utilization of cells and macros | met |
| pin edges, layers | brick west, projection east, descriptor and APB south; M1-M7 signal, M8-M9 power | floorplan check passes | met at placement |
| Vt mix | SLVT at most 32% of cells | 31.4% (placed netlist) | met at placement |
| static IR drop | 3% per rail | not measured | open |
| lanes | 4 to 8, nearest 85,000 placed cells | 4 lanes, 93,449 placed cells (125,263 synthesized cells at 8 lanes) | set |
| gather latency | at most 4 cycles | 4 cycles, held by an RTL assertion (`make gather-latency`) | met |
| forward throughput | 1.2 channel-steps per cycle at 8 lanes | 0.987 at 4 lanes, 1.97 scaled to 8 | met |
| transpose throughput | 0.5 at 8 lanes | 0.496 at 4 lanes, 0.99 scaled to 8 | met |
| bit-exact against the model | both modes | 11 bench runs pass | met |
| scan | full scan, 16 chains | 15 chains of 964 or 965 flops on clk, one of 518 on pclk, stitched by location | met at placement |
| clock gating | every enabled stage | clock gates in the RTL behind `clock_gate` | met |
| full sign-off | SIGNOFF PASS | not run | open |

## What is open

- Clock tree, routing, GDS and the full sign-off run (timing at SS, TT and FF with extracted
  parasitics, electrical rules, power, IR drop, DRC and LVS).
- The cell count at 8 lanes is 1.5 to 2 times the plan's per-unit estimates; only the lane payload was
  cut, and the other units were not redesigned (run s1). The block is built with 4 lanes.
- Mutant runs are not yet in CI.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off command's lock, design and
bench groups, the gather-latency and four-state reset checks, the flow from synthesis through
placement at full size, the early sign-off of the placed DEF, the floorplan and scan check and the Vt
mix. It took about 5.5 minutes on 8 threads.

| target | what it does |
|---|---|
| `make synth floorplan place report` | the flow, stage by stage, into `build/groundsel/`; a stage reruns when the content of its inputs changes |
| `make check`, `make vt-mix` | floorplan and scan targets, Vt mix (`check-fails` and `vt-mix-fails` show each failing on a bad input) |
| `make early` | `signoff run --early` on the placed DEF |
| `make bench`, `make bench-one TEST=name` | the testbench in two-state simulation |
| `make xcheck`, `make gather-latency` | four-state reset check, gather latency (each with a failing demonstration) |
| `make cases`, `make model-check` | regenerate the test cases, check the bank map, the model and the throughput statistics |
| `make unit-cells LANES=n` | cells by unit |
| `make picture` | the layout picture in `runs/` |

Tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), the
synthesis, layout, simulation and equivalence tools described in [tools/README.rst](tools/README.rst),
Verilator, OpenROAD (pictures), Python 3 with NumPy (the model), GNU make and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` may be a link to a folder elsewhere.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `groundsel_pkg.sv` sets the lane count |
| `tb/`, `tests/` | the top-level testbench, generated cases (`tests/cases/`), the four-state check, fault patches |
| `model/` | the bit-exact reference model, the case generator and the model's checks |
| `constraints/` | SDC by mode (func, shift), by clock and interface |
| `flow/` | the layout scripts, a small Tcl library driven by the Makefile |
| `scripts/` | own checks: floorplan and scan targets, Vt mix, cells by unit |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `runs/` | the table of runs, their records and the layout picture |
| `doc/` | specification, interface, design review |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
