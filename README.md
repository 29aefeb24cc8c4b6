# Kearney-ICP

Kearney-ICP is a point-to-point ICP pose tracker for a flash-lidar docking sensor. It decimates each depth
frame to at most 512 points, back-projects them, and matches them against a precomputed model of the docking
target for up to 31 iterations, solving a 6x6 fixed-point normal system each time for a pose increment. It is
one flat block, `kearney_icp`, in SystemVerilog on sky130hd with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros, built for 80 MHz at the slow corner (ss, 1.60 V, 100 C), with an AHB-Lite control port on a 50 MHz
fabric clock.

![Routed layout](doc/images/layout.png)

The routed layout of commit 5a413e9 (`make picture`): the logic column at the west end, four columns of two
SRAM macros, and the central band between the macro rows.

**Status: not signed off.** The whole sign-off run on the rebuilt design fails on one setup endpoint, the SRAM
address pin slews and four npc.2 DRC markers, and requirements 6 and 7 are not met (signoff/pending).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 12.5 ns at ss, tt, ff, 0.4 ns uncertainty, 5% OCV | -0.041 ns at ss on one endpoint, met at tt and ff, extracted | Whole sign-off, 5a413e9 |
| Fabric clock, setup | 20 ns, 0.6 ns uncertainty | met at every corner (+4.3 ns in the flow at ss) | Whole sign-off, 5a413e9 |
| Hold at ss and ff | met, 0.05 ns uncertainty | +0.078 ns worst, every mode and corner | Whole sign-off, 5a413e9 |
| Shift mode (20 MHz) | met | setup and hold met at every corner | Whole sign-off, 5a413e9 |
| Point interval | at most 5 cycles | 5 | bench `workload`, 4e96a87 |
| Iteration of 512 points | at most 3,000 cycles | 2,841 | bench `workload`, 4e96a87 |
| 20 iterations after frame end | at most 60,000 cycles (0.75 ms) | 56,833 cycles (0.711 ms) | bench `workload`, 4e96a87 |
| Size | 76,000 cells at most | 32,324 cells synthesized, 396,940 um2 of cells routed | Whole sign-off, 5a413e9 |
| Outline | 3:1 strip, 45% utilization routed | core 3,157.4 x 1,052.6 um, 44.6% routed | Routed layout, 5a413e9 |
| Scan | 8 chains, balanced | 8 x 711 flip-flops, 16 lockup latches, shift simulation passes | CI, 5a413e9 |
| Clock tree | port registers near the mean arrival | 4.02 ns mean insertion, 0.33 ns skew at ss; clocks check passes | Whole sign-off, 5a413e9 |
| Electrical | Liberty's and the SDC's limits | 76 SRAM address pins over the macro's 0.04 ns slew limit | Whole sign-off, 5a413e9 |
| Bench, coverage, mutants | 90% lines and branches; 85% and 70% mutants | 9 runs pass; 100% lines, 99.3% branches; 26 of 30 and 20 of 20 | Whole sign-off, 5a413e9 |
| Gate-level simulation, equivalence, structure, crossings | pass | pass | Whole sign-off, 5a413e9 |
| RC correlation after global route | 10% median, 25% 95th percentile, 0.3 ns WNS | 36%, 202%, -0.91 ns (fitted: 31%, 116%, -0.20 ns) | RC correlation, 5a413e9 |
| Stage margins against extraction | no loss above each stage's margin | clock tree 0.60 to 0.70 ns against 0.2, global route 0.18 to 0.26 against 0.1 | RC correlation, 5a413e9 |
| Static IR drop | 2% per rail | see the whole sign-off record | Whole sign-off, 5a413e9 |
| Routing, antennas, LVS | clean | clean | Whole sign-off, 5a413e9 |
| DRC | clean | 4 npc.2 markers | Whole sign-off, 5a413e9 |

## What is closed and what is open

Closed: the specification and interface, the reference model, the full RTL of every unit, the testbench with
its throughput figures, coverage, mutants, gate-level simulation and equivalence, the constraints of both
modes, and the flow from synthesis to GDS on the designed floorplan with scan, clock trees and routing. Hold,
the shift mode, routing, antennas, LVS, the grid and static IR drop pass at sign-off.

Open: one setup endpoint at ss (-0.041 ns), the SRAM address pin slews, four npc.2 DRC markers, the RC
correlation of requirement 6 and the stage margins of requirement 7, an ECO stage, and the hand-off views
(LEF abstract, Liberty, SPEF, SDC). Each miss stands in `signoff/pending`. Coverage joins CI at RTL freeze; the
RTL is not frozen.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and the short own checks |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated cases (`model/make_cases.py`) and the bad inputs of the own checks |
| `constraints/` | SDC by mode, and the layout SDC |
| `flow/` | technology set-up and one script per layout stage, stage settings with their margins |
| `tools/` | everything that names a particular tool: synthesis script, tool commands, versions |
| `scripts/` | the floorplan and scan check, the chain length reader |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The build needs the sky130A kit with its SRAM macros in `$PDK_ROOT`, OpenROAD-flow-scripts' sky130hd
platform in `$FLOW_HOME` (its LEF files are read), the synthesis, layout, simulation and equivalence tools
that `tools/README.rst` lists, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off.

    make gds           # synthesis to the routed GDS, in build/
    signoff run signoff/kearney_icp.toml   # the whole sign-off
    make ci            # the CI checks

`make ci` is the test command. CI (`.ci/run`) runs it on a clean checkout: the model's self-checks, the
function sign-off (lock, design, bench, mutants), the flow through global placement with the floorplan and scan
check and its bad inputs, the four-state X check and the scan shift simulation with their bad inputs,
equivalence of the placed netlist with the RTL, and the early sign-off on the placed DEF. A stage is rebuilt
only when the content of its inputs changes. `build/` is best a link to a cache folder outside the checkout.
