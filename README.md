# Groundsel projector slice

Groundsel is one slice of a CT reconstruction accelerator: a ray-driven forward and transpose
projector with focal-spot and detector-crosstalk modeling. It holds one brick of the volume in sixteen
SRAM banks, traces four sub-rays per detector channel through it with bilinear interpolation, sums
them into line integrals and blurs the detector image with each view's 3x3 kernel (forward), or blurs
corrections with the flipped kernel and scatter-adds them into 32-bit voxel accumulators (transpose).
It is hardened as one flat ASAP7 block at 709 ps with 19 SRAM macros. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

![Routed layout](runs/9_final.png)

## Targets and results

The block is **not signed off**. The routed block went through the whole sign-off command once (run f1,
commit 16981cc: SIGNOFF FAIL), and three of its failing groups were mended since; a second whole run on
commit c23e714 (run f2) was stopped after 21 of its groups. Figures below come from f1 unless they name
f2, the bench run of commit c23e714, or the CI run of that commit. The open items stand in
`signoff/pending`.

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup at SS | 709 ps | +12.3 ps (f1, extracted, 5% OCV); +2.6 ps at the ECO stage of f2 | met |
| hold at FF | 8 ps uncertainty | +5.6 ps (f1); +6.0 ps at the ECO stage of f2 | met |
| APB clock, modes | 10 ns asynchronous; func and shift | slack met in both modes at SS, TT and FF (f1) | met |
| port budgets | brick 284, descriptor 320, projection 461 ps, APB 5 ns | from the mean clock arrival; port-register skew 10.0 ps (limit 35) (f1) | met |
| clock tree | clock-pin slew within 60 ps at TT | 23.9 ps; skew 18.2 ps, latency 285 ps (f1) | met |
| outline | 3:2, long west and east edges, 56% start | 185.2 x 275.7 um die (51,045 um2); 57.3% placed, 61.0% routed | met |
| pin edges, layers | brick west, projection east, descriptor and APB south; M1-M7 signal, M8-M9 power | floorplan check passes; routing and grid pass (f1) | met |
| static IR drop | 3% per rail | 4.35% VDD, 4.11% VSS (f1) | **open** |
| DRC, LVS | no marker beyond a stock block's; LVS clean | LVS passes; 1 marker (f1), 2 (f2) of V0.M1.AUX.3 | **open** |
| electrical rules | buffer at every switching port | passes in f1; presetn unbuffered in f2 | **open** |
| Vt mix | SLVT at most 32% of cells | 29.7% of the final netlist's 108,677 cells (f2 layout); 36.4% before the tree and hold buffers | met |
| lanes | 4 to 8, nearest 85,000 placed cells | 4 lanes; 93,449 cells placed (p4), 110,193 routed without fill and taps (f1); 125,263 synthesized at 8 lanes | set |
| gather latency | at most 4 cycles | 4 cycles, held by an RTL assertion (`make gather-latency`) | met |
| forward throughput | 1.2 channel-steps per cycle at 8 lanes | 0.987 at 4 lanes, 1.97 scaled to 8 | met |
| transpose throughput | 0.5 at 8 lanes | 0.496 at 4 lanes, 0.99 scaled to 8 | met |
| bit-exact against the model | both modes | 11 bench runs pass on RTL; gate simulation of both netlists passes (f2) | met |
| equivalence | netlists equal to the RTL | synthesized, placed and final netlists proved (eqcheck); sign-off equiv and rtl pass | met |
| scan | full scan | 16 chains (15 of 964 or 965 flops on clk, 518 on pclk), shift simulation passes | met |
| power | estimate | 128.5 mW at TT on the workload, 104.5 mW of it the macros' assumed figures (an estimate) | reported |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL (f1); f2 stopped | **open** |

## What is open

- Static IR drop over the north bank row (the M8 and M9 straps need redesign), the V0.M1.AUX.3 DRC
  markers, the unbuffered presetn port, and a whole sign-off run with `--record` on the final layout
  (runs/signoff.csv). Each stands in `signoff/pending` with its figure.
- The cell count at 8 lanes is 1.5 to 2 times the plan's per-unit estimates; only the lane payload was
  cut, and the other units were not redesigned (run s1). The block is built with 4 lanes.
- RTL freeze, the frozen outline in the limits, and the hand-off views (LEF, Liberty at SS and FF, SPEF)
  are not done.
- Three surviving mutants remain, with the reason no output depends on them (`tb/README.rst`).

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off command's lock, design,
bench, coverage and mutant groups, the gather-latency and four-state reset checks, the flow at full size
from synthesis through clock tree, routing, ECO and GDS, the early sign-off of the placed DEF, the
floorplan and scan check, the scan shift simulation, the Vt mix of the final netlist, a gate on the
routed design's slack and router violations against `signoff/pending`, and the equivalence of the
synthesized and final netlists with the RTL. Without routing it took 8.5 minutes on 8 threads from a
clean checkout; routing adds about 4. `make signoff` rebuilds to GDS and runs the whole sign-off
(about 35 minutes); it is not part of CI.

| target | what it does |
|---|---|
| `make synth floorplan place report clock route eco finish` | the flow, stage by stage, into `build/groundsel/`; a stage reruns when the content of its inputs changes |
| `make signoff` | rebuild to GDS and run the whole sign-off |
| `make route-gate`, `make equiv`, `make equiv-final`, `make scan-shift` | routed slack and router gate, equivalence, scan shift (each with a `-fails` demonstration) |
| `make vt-mix-final` | Vt mix of the final netlist |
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
