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

**Release 1.0. Status: not signed off.** The release figures come from a clean rebuild of commit 000d5e8
from a fresh clone with an empty build folder (run record *Release 1.0*). The sign-off command gives SIGNOFF
PASS on it, with the release bars as well, and every project check passes except the RC correlation of
requirement 6, which misses its limits and stands in `signoff/pending`. The block is therefore not signed
off. Later commits add records, documents and the mutant proofs, and change no input of the build or of the
sign-off.

## Targets and results

All figures come from the release 1.0 run on commit 000d5e8 (*Release 1.0*, `runs/signoff.csv`) unless
another run is named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 12.5 ns at ss, tt, ff, 0.4 ns uncertainty, 5% OCV | +1.292 ns at ss, +5.127 ns at tt, +5.219 ns at ff, extracted | Release 1.0, 000d5e8 |
| Fabric clock, setup | 20 ns, 0.6 ns uncertainty | met at every corner (+3.27 ns in the flow at ss) | Release 1.0, 000d5e8 |
| Hold at ss and ff | met, 0.05 ns uncertainty | +0.102 ns worst, every mode and corner | Release 1.0, 000d5e8 |
| Shift mode (20 MHz) | met | setup +4.19 ns at ss, hold met | Release 1.0, 000d5e8 |
| Point interval | at most 5 cycles | 5 | Release 1.0, 000d5e8 |
| Iteration of 512 points | at most 3,000 cycles | 2,841, checked to the cycle against the model | Release 1.0, 000d5e8 |
| 20 iterations after frame end | at most 60,000 cycles (0.75 ms) | 56,833 cycles (0.711 ms) | Release 1.0, 000d5e8 |
| Size | 32,342 cells planned after the first synthesis (specification, section Size; first estimate 38,000), at most 76,000 by the limits | 32,294 cells synthesized | Release 1.0, 000d5e8 |
| Outline | 3:1 strip, 45% utilization routed, die 3,419,000 to 3,426,000 um2 | die 3,185.50 x 1,074.40 um (3,422,501 um2), core 3,165.26 x 1,052.64 um; 45.6% routed | Release 1.0, 000d5e8 |
| Scan | 8 chains, balanced | 8 x 711 flip-flops, 16 lockup latches, shift simulation of the final netlist passes | Release 1.0, 000d5e8 |
| Clock tree | port registers near the mean arrival | core latency 4.66 to 5.09 ns at ss, skew 0.43 ns, port skew 0.057 ns | Release 1.0, 000d5e8 |
| Electrical | Liberty's and the SDC's limits | met; the 90 SRAM address pins that no cell brings under 0.04 ns are listed | Release 1.0, 000d5e8 |
| Bench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 11 runs pass; 100% lines, 99.3% branches; 27 of 30 and 20 of 20 | Release 1.0, 000d5e8 |
| Gate-level simulation, equivalence, structure, crossings | pass | pass | Release 1.0, 000d5e8 |
| RC correlation after global route (requirement 6) | 10% median, 25% 95th percentile, 0.3 ns WNS | 30.9%, 125.2%, -0.312 ns: fails | Release 1.0, 000d5e8 |
| Stage margins against extraction (requirement 7) | no loss above each stage's margin | pass; worst -0.259 ns at global route against 0.5 ns | Release 1.0, 000d5e8 |
| Static IR drop | 2% per rail, met5 strap ends as sources | 0.48% (8.58 mV), power 127.7 mW with 8 mW a macro | Release 1.0, 000d5e8 |
| Routing, antennas, LVS, DRC | clean | clean | Release 1.0, 000d5e8 |
| Hand-off views | GDS, LEF, Liberty ss/tt/ff, netlist, SPEF, SDC | built and checked: 532 figures of 135 ports per timing model within 10 ps, abstract agrees with the GDS | Release 1.0, 000d5e8 |

Figures through the SRAM macros rest on their typical-only timing view and are estimates.

## What is closed and what is open

Closed: the specification and interface, the reference model, the full RTL of every unit, the testbench
with its throughput figures checked to the cycle, coverage and mutants (in CI), gate-level simulation and
equivalence, the constraints of both modes, and the flow from synthesis to GDS on the designed floorplan
with scan, clock trees, routing and an ECO stage on the extracted wires. Every check of the sign-off command
passes on the release build, and so do requirement 7 and the project's own checks other than the RC
correlation. The hand-off views are built and checked by `make views`, and `doc/flow.rst` describes the
flow as the template for later blocks.

RTL freeze: the RTL is frozen from commit f7beda9 and has not changed since. The outline is fixed at a die of
3,185.50 x 1,074.40 um and is a goal of the limits.

Open:

- Requirement 6 (RC correlation): 30.9% median and 125.2% 95th percentile wire delay error, -0.312 ns WNS
  gap. The router chooses each long net's layers apart from its global route (median layer agreement 0.78),
  and met1 and met2 have seven times the resistance of met3 and met4. Three attempts are recorded in *RC
  correlation on one netlist*.
- The global route leaves 1,416 gcell edges over its adjusted capacity (none over the layers' tracks), down
  from 12,505.
- One mutant survives unproved: bit 3 of the iteration-limit compare in `control`, which no run can reach
  while every iteration of a track but the last has the same length. Two others are proved harmless by
  model checking (*Mutant proofs and the solver's cycle count*).
- The timing models' `core_rst_n` setup arc is about 4.1 ns optimistic at ss and is reported, not checked;
  the chip must bound that port itself (integration notes).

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
| `scripts/` | the floorplan and scan check, the chain length reader, RC correlation and fit, stage margins, route demand and congestion map, the views, timing model and abstract checks |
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
    make rc-correlation stage-margins route-demand congestion-map
                       # requirements 6 and 7, the router's demand and the overflow picture
    make mutant-formal # model-checking proofs of two surviving mutants (outside CI)

The flow has one script per stage, each with its database and DEF: synthesis, floorplan with the grid and
scan swap, global placement with the chain stitch, detailed placement, clock tree, global route, detailed
route without repair, ECO on the extracted wires, and the final extraction and reports. `doc/flow.rst`
is the flow's reference. A stage is rebuilt only when the
content of its inputs changes. `build/` is best a link to a cache folder outside the checkout.

`make ci` is the test command. CI (`.ci/run`) runs it on a clean checkout: the model's self-checks, the
function sign-off (lock, design, bench, mutants, coverage), the performance registers' bad input, the flow through detailed placement with the
floorplan and scan check and its bad inputs, the four-state X check and the scan shift simulation with their
bad inputs, the clock report refusing a database without a tree, equivalence of the placed netlist with the
RTL, and the early sign-off on the placed DEF.
