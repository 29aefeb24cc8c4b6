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

**Release 1.2. Status: not signed off.** The release figures come from a clean rebuild of commit 4ccd065
from a fresh clone with an empty build folder, beside the specification's locked limits (run record *Release
1.2*). The sign-off command gives SIGNOFF PASS on it, with the lock compared and with the release bars as
well, and every project check passes except the RC correlation of requirement 6, which misses its median and
95th percentile limits after its fifth and last attempt and stands in `signoff/pending`. The block is
therefore not signed off. Later commits add records and documents and the run's sign-off record
(`runs/signoff.csv`), so the flow's inputs are those of 4ccd065.

## Targets and results

All figures come from the release 1.2 run on commit 4ccd065 (*Release 1.2*, `runs/signoff.csv`) unless
another run is named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 12.5 ns at ss, tt, ff, 0.4 ns uncertainty, 5% OCV | +1.357 ns at ss, +5.028 ns at tt, +5.154 ns at ff, extracted | Release 1.2, 4ccd065 |
| Fabric clock, setup | 20 ns, 0.6 ns uncertainty | met at every corner (+2.98 ns in the flow at ss) | Release 1.2, 4ccd065 |
| Hold at ss and ff | met, 0.05 ns uncertainty | +0.099 ns worst, every mode and corner | Release 1.2, 4ccd065 |
| Shift mode (20 MHz) | met | setup +4.30 ns at ss (`scan_in[7]`), hold met | Release 1.2, 4ccd065 |
| Point interval | at most 5 cycles | 5 | Release 1.2, 4ccd065 |
| Iteration of 512 points | at most 3,000 cycles | 2,841, checked to the cycle against the model | Release 1.2, 4ccd065 |
| 20 iterations after frame end | at most 60,000 cycles (0.75 ms) | 56,833 cycles (0.711 ms) | Release 1.2, 4ccd065 |
| Size | 32,342 cells planned after the first synthesis (specification, section Size; first estimate 38,000), at most 76,000 by the limits | 32,294 cells synthesized | Release 1.2, 4ccd065 |
| Outline | 3:1 strip, 45% utilization routed, die 3,419,000 to 3,426,000 um2 | die 3,185.50 x 1,074.40 um (3,422,501 um2), core 3,165.26 x 1,052.64 um; 45.4% routed | Release 1.2, 4ccd065 |
| Scan | 8 chains, balanced | 8 x 711 flip-flops, 16 lockup latches, shift simulation of the final netlist passes | Release 1.2, 4ccd065 |
| Clock tree | port registers near the mean arrival | core latency 4.76 to 5.05 ns at ss (mean 4.90 ns, own report), skew 0.29 ns, port skew 0.062 ns | Release 1.2, 4ccd065 |
| Core reset | planned distribution | five-level buffer tree of 1,114 pins, 3.22 to 3.59 ns at ss, recovery +7.15 ns | Release 1.2, 4ccd065 |
| Electrical | Liberty's and the SDC's limits | met; the SRAM address pins that no cell brings under 0.04 ns are listed | Release 1.2, 4ccd065 |
| Bench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 12 runs pass; 100% lines, 99.31% branches; 27 of 30 and 20 of 20 | Release 1.2, 4ccd065 |
| Gate-level simulation, equivalence, structure, crossings | pass | pass | Release 1.2, 4ccd065 |
| RC correlation after global route (requirement 6) | 10% median, 25% 95th percentile, 0.3 ns WNS | 11.2% median and 43.4% 95th percentile wire delay error: fail; WNS gap +0.149 ns: met | Release 1.2, 4ccd065 |
| Stage margins against extraction (requirement 7) | no loss above each stage's margin | pass; no endpoint under 1 ns of slack at any stage | Release 1.2, 4ccd065 |
| Global route | no overflow | 550 gcell edges over the adjusted capacity, none over the tracks, in the central band and the kept strap columns (653 on release 1.1) | Release 1.2, 4ccd065 |
| Static IR drop | 2% per rail, met5 strap ends as sources | 0.48% on VPWR (8.57 mV) and 0.63% on VGND (11.3 mV), power 128.4 mW with 8 mW a macro | Release 1.2, 4ccd065 |
| Routing, antennas, LVS, DRC | clean | clean | Release 1.2, 4ccd065 |
| Hand-off views | GDS, LEF, Liberty ss/tt/ff, netlist, SPEF, SDC | built and checked: 532 figures of 135 ports per timing model within 10 ps, no arc at the asynchronous `core_rst_n`, abstract agrees with the GDS | Release 1.2, 4ccd065 |

Figures through the SRAM macros rest on their typical-only timing view and are estimates.

## What is closed and what is open

Closed: the specification and interface, the reference model, the full RTL of every unit, the testbench
with its throughput figures checked to the cycle, coverage and mutants (in CI), gate-level simulation and
equivalence, the constraints of both modes, and the flow from synthesis to GDS on the designed floorplan
with scan, clock trees, a planned core reset tree, a layer plan for long nets, routing and an ECO stage on
the extracted wires. Every check of the sign-off command passes on the release build, and so do requirement
7 and the project's own checks other than the RC correlation. The hand-off views are built and checked by
`make views`; the timing models carry no arc for the asynchronous `core_rst_n`, and the integration notes
say what the top must meet. `doc/flow.rst` describes the flow as the template for later blocks: it takes
the block's macros from `design.json` and names none itself, and the technology set-up gives the router the
cells' contacts under li1 pins that the platform's LEF leaves out (*Contacts under li1 pins*).

RTL freeze: the RTL is frozen from commit f7beda9 and has not changed since. The outline is fixed at a die of
3,185.50 x 1,074.40 um and is a goal of the limits.

Open:

- Requirement 6 (RC correlation): 11.2% median and 43.4% 95th percentile wire delay error against limits of
  10% and 25%; the WNS gap of +0.149 ns meets its 0.3 ns. The estimate now foretells extraction from the
  PDK's rules with factors fitted on release 1.1. The 95th percentile is set by long nets that the layer plan
  leaves without a range, which the router lays on met3 and met4 above their met1 and met2 guides, and the
  median by the vias of the detailed router's track changes on nets that keep their layers. This was the
  fifth attempt (*Forecast of extraction*); no further attempt is made.
- The global route leaves 550 gcell edges over the adjusted capacity (none over the layers' tracks), at the
  columns of the met4 straps that keep their rail connections and at x 1,200 to 1,900 um in the central band,
  where about 680 nets cross between the accumulator and the solver's register file and datapath (*Layer
  plan for long nets*).
- One mutant that the sign-off command lists as a survivor, bit 3 of the iteration-cycle maximum in
  `control`, is proved harmless in the control unit, under pass and solve timing that the bench checks but
  that is not itself proved (*Mutant proofs and the solver's cycle count*). The two other survivors are
  proved by model checking as before.
- The global route stage repairs hold on the fast corner's rules, under which the slow corner also reads the
  fast corner's wires, so the setup that hold buffers take there is read optimistically until the ECO stage
  repairs on extraction (*Forecast of extraction*).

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
route without repair, ECO on the extracted wires, and the final extraction and reports. `doc/flow.rst` is
the flow's reference. A stage is rebuilt only when the content of its inputs changes. `build/` is best a link to a cache folder outside the checkout.

`make ci` is the test command. CI (`.ci/run`) runs it on a clean checkout: the model's self-checks, the
function sign-off (lock, design, bench, mutants, coverage), the technology set-up refusing a macro whose
views the kit lacks or holds several of, the floorplan refusing a second macro master, the iteration timing
check of every bench run and the bad inputs of the performance registers, the pass end and the iteration
limit, the flow through detailed placement with the floorplan and scan check and its bad inputs, the
four-state X check and the scan shift simulation with their bad inputs, the clock and reset reports refusing
a database without their trees, equivalence of the placed netlist with the RTL, and the early sign-off on the
placed DEF.
