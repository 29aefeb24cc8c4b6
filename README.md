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

**Status: not signed off.** The RTL is frozen. The whole sign-off run on the build of commit f7beda9 passes
every check but the record, which needs a run with `--record`. Requirements 6 (RC correlation) and 7 (stage
margins) are not met. Each open item stands in `signoff/pending`.

## Targets and results

Figures marked B5 come from the whole sign-off of build B5 in the run record *Sign-off closure*, on commit
f7beda9.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 12.5 ns at ss, tt, ff, 0.4 ns uncertainty, 5% OCV | +0.049 ns at ss, +5.04 ns at tt, extracted | B5, f7beda9 |
| Fabric clock, setup | 20 ns, 0.6 ns uncertainty | met at every corner | B5, f7beda9 |
| Hold at ss and ff | met, 0.05 ns uncertainty | +0.094 ns worst, every mode and corner | B5, f7beda9 |
| Shift mode (20 MHz) | met | setup +4.04 ns at ss, hold met | B5, f7beda9 |
| Point interval | at most 5 cycles | 5 | B5, f7beda9 |
| Iteration of 512 points | at most 3,000 cycles | 2,841 | B5, f7beda9 |
| 20 iterations after frame end | at most 60,000 cycles (0.75 ms) | 56,833 cycles (0.711 ms) | B5, f7beda9 |
| Size | 76,000 cells at most | 32,294 cells synthesized | B5, f7beda9 |
| Outline | 3:1 strip, 45% utilization routed | die 3,185.50 x 1,074.40 um (3,422,501 um2), core 3,165.26 x 1,052.64 um, 44.7% routed | B5, f7beda9 |
| Scan | 8 chains, balanced | 8 x 711 flip-flops, 16 lockup latches, shift simulation of the final netlist passes | B5, f7beda9 |
| Clock tree | port registers near the mean arrival | core latency 4.26 ns, skew 0.29 ns at ss, port skew 0.04 ns (own report: 4.17 ns mean, 0.23 ns skew) | B5, f7beda9 |
| Electrical | Liberty's and the SDC's limits | met; the 90 SRAM address pins that no cell brings under 0.04 ns are listed (0.064 to 0.080 ns at ss) | B5, f7beda9 |
| Bench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 9 runs pass; 100% lines, 99.3% branches; 26 of 30 and 20 of 20 | B5, f7beda9 |
| Gate-level simulation, equivalence, structure, crossings | pass | pass | B5, f7beda9 |
| RC correlation after global route | 10% median, 25% 95th percentile, 0.3 ns WNS | 36%, 202%, -0.91 ns (fitted: 31%, 116%, -0.20 ns) | RC correlation, 5a413e9 |
| Stage margins against extraction | no loss above each stage's margin | clock tree 0.60 to 0.70 ns against 0.2, global route 0.18 to 0.26 against 0.1 | RC correlation, 5a413e9 |
| Static IR drop | 2% per rail, met5 strap ends as sources | 0.47% (8.45 mV), power 127.1 mW with 8 mW a macro | B5, f7beda9 |
| Routing, antennas, LVS, DRC | clean | clean | B5, f7beda9 |

Figures through the SRAM macros rest on their typical-only timing view and are estimates.

## What is closed and what is open

Closed: the specification and interface, the reference model, the full RTL of every unit, the testbench with
its throughput figures, coverage and mutants (both in CI), gate-level simulation and equivalence, the
constraints of both modes, and the flow from synthesis to GDS on the designed floorplan with scan, clock
trees, routing and an ECO stage on the extracted wires. Every sign-off check but the record passes on B5. The
hand-off views (GDS, LEF abstract, Liberty for ss, tt and ff, netlist, SPEF, SDC) are built by `make views`.

RTL freeze: the RTL is frozen from commit f7beda9. A later change needs a reason from a report, a review or a
failing test. The outline is fixed at a die of 3,185.50 x 1,074.40 um.

Open: the RC correlation of requirement 6 and the stage margins of requirement 7, the sign-off record
(`runs/signoff.csv`), and the four surviving mutants, which need better tests although the bar is met.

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
