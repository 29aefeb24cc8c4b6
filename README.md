# Kearney-ICP

Kearney-ICP is a point-to-point ICP pose tracker for a flash-lidar docking sensor. It decimates each depth
frame to at most 512 points, back-projects them, and matches them against a precomputed model of the docking
target for up to 31 iterations, solving a 6x6 fixed-point normal system each time for a pose increment. It is
one flat block, `kearney_icp`, in SystemVerilog on sky130hd with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros, built for 80 MHz at the slow corner (ss, 1.60 V, 100 C), with an AHB-Lite control port on a 50 MHz
fabric clock.

![Placed layout](doc/images/placement.png)

Detailed placement at commit 376e9dc (`make picture`): the logic column at the west end, four columns of two
SRAM macros, and the central band between the macro rows.

**Status: not signed off.** The design is placed, not routed. No full sign-off run has been made.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at ss | 12.5 ns, 0.4 ns uncertainty, 5% OCV | +1.888 ns WNS, TNS 0, ideal clocks, after detailed placement | Placement at the measured outline, fb29173 |
| Fabric clock, setup at ss | 20 ns, 0.6 ns uncertainty | +5.274 ns WNS, TNS 0, ideal clocks | Placement at the measured outline, fb29173 |
| Hold at ss and ff | met, 0.05 ns uncertainty | not measured: no clock tree yet (-0.165 ns before the tree) | Placement at the measured outline, fb29173 |
| Point interval | at most 5 cycles | 5 | bench `workload`, 4e96a87 |
| Iteration of 512 points | at most 3,000 cycles | 2,841 | bench `workload`, 4e96a87 |
| 20 iterations after frame end | at most 60,000 cycles (0.75 ms) | 56,833 cycles (0.711 ms) | bench `workload`, 4e96a87 |
| Size | 76,000 cells at most | 32,342 cells, 312,497 um2 | Synthesis cell count, fb29173 |
| Outline | 3:1 strip, 45% utilization routed | core 3,157.4 x 1,052.6 um, 41.8% at placement | Placement at the measured outline, fb29173 |
| Scan | 8 chains, balanced | 8 x 711 flip-flops, 1 lockup latch, shift simulation passes | `make scan-shift`, 4e96a87 |
| Port budgets, exceptions | specification's limits | early sign-off passes lock, sdc, constrained, exceptions, taps | `signoff run --early`, fb29173 |
| Bench, coverage, mutants | 90% lines and branches; 85% and 70% mutants | 9 runs pass; 100% lines, 99.3% branches; 26 of 30 and 20 of 20 mutants | Function and logic sign-off on the placed netlist, ad7eeda |
| Gate-level simulation, structure, crossings | pass | pass on the synthesized and placed netlists | Function and logic sign-off on the placed netlist, ad7eeda |
| Static IR drop | 2% per rail | not measured | |
| RC correlation after global route | 10% median, 25% 95th percentile, 0.3 ns WNS | not measured: not routed | |
| Stage margins against extraction | no loss above each stage's margin | margins written in `flow/settings.tcl`, not measured | |
| DRC, LVS, antennas | clean | not run | |

## What is closed and what is open

Closed: the specification and interface, the reference model, the full RTL of every unit, the testbench with
its throughput figures, the constraints of both modes, and the flow from synthesis to detailed placement on
the designed floorplan with scan, all met at 12.5 ns and 20 ns with ideal clocks.

Open: the clock tree, routing, extraction, GDS and the full sign-off run; hold; the 72 SRAM address pins whose
slew (0.074 to 0.080 ns) exceeds the macro's 0.04 ns limit; the SRAM read-data capture flip-flops, which are not
yet placed beside their macros; coverage in CI, which joins at RTL freeze. The RTL is not frozen.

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

    make detail        # synthesis to detailed placement, in build/
    make ci            # the CI checks

`make ci` is the test command. CI (`.ci/run`) runs it on a clean checkout: the model's self-checks, the
function sign-off (lock, design, bench, mutants), the flow through global placement with the floorplan and scan
check and its bad inputs, the four-state X check and the scan shift simulation with their bad inputs,
equivalence of the placed netlist with the RTL, and the early sign-off on the placed DEF. A stage is rebuilt
only when the content of its inputs changes. `build/` is best a link to a cache folder outside the checkout.
