# Kearney-ICP

Kearney-ICP is a point-to-point ICP pose tracker for a flash-lidar docking sensor. It decimates each depth
frame to at most 512 points, back-projects them, and matches them against a precomputed model of the docking
target for up to 31 iterations, solving a 6x6 fixed-point normal system each time for a pose increment. It is
one flat block, `kearney_icp`, in SystemVerilog on sky130hd with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros, built for 80 MHz at the slow corner (ss, 1.60 V, 100 C), with an AHB-Lite control port on a 50 MHz
fabric clock.

![Routed layout](doc/images/layout.png)

The routed layout at the fixed outline (`make picture`): the logic column at the west end, four columns of
two SRAM macros, and the central band between the macro rows.

**Status: not signed off.** The sign-off command gives SIGNOFF PASS on the build of commit edf938a (`make
signoff`, build B6 of the run record *Sign-off closure*). Of the project's own checks, the RC correlation of
requirement 6 fails, so the block is not signed off. It stands in `signoff/pending` with its figures. A
clean rebuild from a fresh clone of commit d7831f4 reproduced every recorded figure, and the whole sign-off
passed again on commit 0136089 with the extended bench.

## Targets and results

Figures marked B6 come from `make signoff` on the build of commit edf938a, recorded in *Sign-off closure*
and in `runs/signoff.csv`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 12.5 ns at ss, tt, ff, 0.4 ns uncertainty, 5% OCV | +0.754 ns at ss, +5.11 ns at tt, extracted | B6, edf938a |
| Fabric clock, setup | 20 ns, 0.6 ns uncertainty | met at every corner (+3.64 ns in the flow at ss) | B6, edf938a |
| Hold at ss and ff | met, 0.05 ns uncertainty | +0.103 ns worst, every mode and corner | B6, edf938a |
| Shift mode (20 MHz) | met | setup +4.41 ns at ss, hold met | B6, edf938a |
| Point interval | at most 5 cycles | 5 | B6, edf938a |
| Iteration of 512 points | at most 3,000 cycles | 2,841 | B6, edf938a |
| 20 iterations after frame end | at most 60,000 cycles (0.75 ms) | 56,833 cycles (0.711 ms) | B6, edf938a |
| Size | 76,000 cells at most | 32,294 cells synthesized | B6, edf938a |
| Outline | 3:1 strip, 45% utilization routed | die 3,185.50 x 1,074.40 um (3,422,501 um2), core 3,165.26 x 1,052.64 um; 45.8% routed | B6, edf938a |
| Scan | 8 chains, balanced | 8 x 711 flip-flops, 16 lockup latches, shift simulation of the final netlist passes | B6, edf938a |
| Clock tree | port registers near the mean arrival | core latency 4.76 ns, skew 0.35 ns at ss, port skew 0.04 ns (own report: 4.63 ns mean, 0.24 ns skew) | B6, edf938a |
| Electrical | Liberty's and the SDC's limits | met; the 90 SRAM address pins that no cell brings under 0.04 ns are listed (0.064 to 0.080 ns at ss) | B6, edf938a |
| Bench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 9 runs pass; 100% lines, 99.3% branches; 26 of 30 and 20 of 20 | B6, edf938a |
| Gate-level simulation, equivalence, structure, crossings | pass | pass | B6, edf938a |
| RC correlation after global route (requirement 6) | 10% median, 25% 95th percentile, 0.3 ns WNS | 31.3%, 100.9%, -0.46 ns: fails | B6, edf938a |
| Stage margins against extraction (requirement 7) | no loss above each stage's margin | pass; worst 0.081 ns at global route against 0.2 ns | B6, edf938a |
| Static IR drop | 2% per rail, met5 strap ends as sources | 0.47% (8.49 mV), power 128.5 mW with 8 mW a macro | B6, edf938a |
| Routing, antennas, LVS, DRC | clean | clean | B6, edf938a |

Figures through the SRAM macros rest on their typical-only timing view and are estimates.

## What is closed and what is open

Closed: the specification and interface, the reference model, the full RTL of every unit, the testbench with
its throughput figures, coverage and mutants (both in CI), gate-level simulation and equivalence, the
constraints of both modes, and the flow from synthesis to GDS on the designed floorplan with scan, clock
trees, routing and an ECO stage on the extracted wires. Every check of the sign-off command passes on B6, and
so do the stage margins of requirement 7. The hand-off views (GDS, LEF abstract, Liberty for ss, tt and ff,
netlist, SPEF, SDC) are built by `make views`.

RTL freeze: the RTL is frozen from commit f7beda9. A later change needs a reason from a report, a review or a
failing test. The outline is fixed at a die of 3,185.50 x 1,074.40 um.

Open: the wire delay parts of requirement 6 (RC correlation), which several approaches have not met (run
*RC fit and stage margins*). Four mutants survive the bench: three change no port, and the fourth only adds
cycles within the specification's limits (run *Sign-off closure*).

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
| `scripts/` | the floorplan and scan check, the chain length reader, RC correlation and fit, stage margins, the views check |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The build needs the sky130A kit with its SRAM macros in `$PDK_ROOT`, OpenROAD-flow-scripts' sky130hd
platform in `$FLOW_HOME` (its LEF files are read), the synthesis, layout, simulation and equivalence tools
that `tools/README.rst` lists, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off.

    make gds           # synthesis to the routed GDS, in build/
    make views         # hand-off views in build/views/
    make signoff       # the build, the whole sign-off and the project's own checks
                       # (SIGNOFF_FLAGS=--record writes runs/signoff.csv)
    make ci            # the CI checks

The flow has one script per stage, each with its database and DEF: synthesis, floorplan with the grid and
scan swap, global placement with the chain stitch, detailed placement, clock tree, global route, detailed
route, ECO on the extracted wires, and the final extraction and reports. A stage is rebuilt only when the
content of its inputs changes. `build/` is best a link to a cache folder outside the checkout.

`make ci` is the test command. CI (`.ci/run`) runs it on a clean checkout: the model's self-checks, the
function sign-off (lock, design, bench, mutants, coverage), the flow through detailed placement with the
floorplan and scan check and its bad inputs, the four-state X check and the scan shift simulation with their
bad inputs, the clock report refusing a database without a tree, equivalence of the placed netlist with the
RTL, and the early sign-off on the placed DEF.
