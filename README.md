# Kearney-ICP

Kearney-ICP is a point-to-point ICP pose tracker for a flash-lidar docking sensor. It decimates each depth
frame to at most 512 points, back-projects them, and matches them against a precomputed model of the docking
target for up to 31 iterations, solving a 6x6 fixed-point normal system each time for a pose increment. It is
one flat block, `kearney_icp`, in SystemVerilog on sky130hd with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros, built for 80 MHz at the slow corner (ss, 1.60 V, 100 C), with a 100 MHz grade of the same layout,
and an AHB-Lite control port on a 50 MHz fabric clock.

![Routed layout](doc/images/layout.png)

The routed layout at the fixed outline (`make picture`): the logic column at the west end, four columns of
two SRAM macros, and the central band between the macro rows.

**Release 1.4. Status: not signed off.** The release figures come from a clean rebuild of commit 00d4e9b
from a fresh clone with an empty build folder, beside the specification's locked limits (run record *Release
1.4*). One layout serves two grades: the specification's 80 MHz and a 100 MHz grade at the same corner. The
sign-off command gives SIGNOFF PASS on that build at both grades, with the lock compared and with the release
bars as well. Release 1.4 adds clock gating (run record *Power recovery*), which takes the power on the
sign-off's workload from 126.6 to 88.9 mW at 80 MHz and from 141.3 to 94.0 mW at 100 MHz. Every project
check of that run passes except the RC correlation of requirement 6, which stands in `signoff/pending`, so
the block is not signed off. The 31-iteration measurement (`make perf-limit`), outside that run, fails on the
testbench's own latency check and is listed too. Later commits add only records and documents and the run's
sign-off record (`runs/signoff.csv`), so the flow's inputs are those of 00d4e9b.

## Targets and results

All figures come from the release 1.4 run on commit 00d4e9b (*Release 1.4*, `runs/signoff.csv`) unless
another run is named. The 100 MHz grade keeps every target of the specification but the core period. The
power bounds are the implementation's own goals in its sign-off configuration.

| Target | 80 MHz (specification) | Measured at 80 MHz | 100 MHz grade | Measured at 100 MHz |
|---|---|---|---|---|
| Core clock, setup | 12.5 ns at ss, tt, ff, 0.4 ns uncertainty, 5% OCV | +2.795 ns at ss, +5.096 ns at tt, +5.179 ns at ff | 10.0 ns, the same uncertainty and OCV | +0.295 ns at ss, +3.252 ns at tt, +3.747 ns at ff |
| Fabric clock, setup | 20 ns, 0.6 ns uncertainty | met at every corner | the same | met at every corner |
| Hold at ss and ff | met, 0.05 ns uncertainty | +0.080 ns worst, every mode and corner | the same | +0.080 ns |
| Shift mode (20 MHz) | met | setup +4.365 ns at ss, hold met | the same, crossings bounded to 10 ns | setup +1.865 ns at ss, hold met |
| Power on the workload | at most 95 mW (own goal) | 88.9 mW, of which 64 mW is the 8 mW per macro taken | at most 102 mW (own goal) | 94.0 mW |
| Point interval | at most 5 cycles | 5 | the same | 5 |
| Iteration of 512 points | at most 3,000 cycles | 2,841, checked to the cycle against the model | the same | 2,841 |
| 20 iterations after frame end | at most 60,000 cycles (0.75 ms) | 56,833 cycles (0.710 ms) | the same | 56,834 cycles (0.568 ms) |
| Track at ITER_LIMIT 31 | the guidance loop's 1 ms | 88,084 cycles to the interrupt on the RTL of release 1.3 (`make perf-limit`), 1.101 ms: at most 28 iterations fit | the same | 0.881 ms |
| Size | 32,342 cells planned after the first synthesis, at most 76,000 by the limits | 34,885 cells synthesized | the same | same layout |
| Outline | 3:1 strip, 45% utilization routed (within a point), die 3,419,000 to 3,426,000 um2 | die 3,185.50 x 1,074.40 um, core 3,165.26 x 1,052.64 um; 45.99% routed | the same | same layout |
| Static IR drop | 2% per rail, met5 strap ends as sources, 8 mW a macro | 0.41% on VPWR (7.34 mV), 0.38% on VGND (6.80 mV) | at the grade's own workload | 0.48% on VPWR (8.64 mV), 0.46% on VGND (8.22 mV) |
| Scan | 8 chains, balanced | 7 x 712 and 1 x 713 flip-flops, 16 lockup latches, shift simulation of the final netlist passes | the same | same layout |
| Clock tree | port registers near the mean arrival | 25 gates, 13 levels mean, core latency 4.97 to 5.23 ns at ss (mean 5.14 ns, own report), skew 0.26 ns, port skew 0.045 ns | the same | the same |
| Core reset | planned distribution | five-level buffer tree, recovery +7.12 ns at ss | the same | recovery +4.62 ns at ss |
| Electrical | Liberty's and the SDC's limits | met; the SRAM address pins that no cell brings under 0.04 ns, and the tied port 1 address pins, are listed | the same | met |
| Bench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 12 runs pass; 100% lines, 99.31% branches; 27 of 30 and 20 of 20 (19 of 20 by the locked bench alone) | bench at 10 ns | 12 runs pass at 10 ns; the same coverage and mutants |
| Gate-level simulation, equivalence, structure, crossings | pass | pass | the same | pass |
| RC correlation after global route (requirement 6) | 10% median, 25% 95th percentile, 0.3 ns WNS | 13.2% median and 42.0% 95th percentile: fail; WNS gap -0.061 ns: met | the same | same layout |
| Stage margins against extraction (requirement 7) | no loss above each stage's margin | pass; largest losses 0.390 and 0.175 ns at the clock tree and global route | the same | same layout |
| Global route | no overflow | 600 gcells over the adjusted capacity, none over the tracks, at x 1,200 to 1,600 um in the band | the same | same layout |
| Routing, antennas, LVS, DRC | clean | clean | the same | clean |
| Hand-off views | GDS, LEF, Liberty ss/tt/ff, netlist, SPEF, SDC | built and checked by `make views` | | |

Figures through the SRAM macros rest on their typical-only timing view and are estimates, and so does the
power, since the macros carry no power model beyond their clock pins.

![Global route congestion](runs/images/congestion_release_1_4.png)

Global route overflow of release 1.4 (`make congestion-map`): the macros in grey, overflowed gcells in
yellow to red, in the band at the second macro column.

## What is closed and what is open

Closed: the specification and interface, the reference model, the full RTL of every unit, the testbench
with its throughput figures checked to the cycle, coverage and mutants (in CI), gate-level simulation and
equivalence, the constraints of both modes at both grades, and the flow from synthesis to GDS on the
designed floorplan with scan, clock trees, a planned core reset tree, a layer plan for long nets, routing
and an ECO stage on the extracted wires. Every check of the sign-off command passes on the release build at
80 MHz and at 100 MHz, and so do requirement 7 and the project's own checks other than the RC correlation.
Clock gating of the SRAM macros (port 0 clock by select, port 1 clock held low, read data register after a
read), of the register groups and of the accumulator's sums meets the power goals at both grades, with 93%
of the flip-flops behind a gate (*Power recovery*). `doc/flow.rst` describes the flow as the template for
later blocks.

RTL: the RTL was frozen at commit f7beda9 and changed after it only for the clock gating of release 1.4, which
keeps every port and every register that the specification names the same cycle for cycle (bench, equivalence
of the netlists with the new RTL, `make sram-wrapper`). The outline is fixed at a die of 3,185.50 x 1,074.40
um and is a goal of the limits. The testbench is the specification's and is locked.

Open:

- Requirement 6 (RC correlation): 13.2% median and 42.0% 95th percentile wire delay error against limits of
  10% and 25%; the WNS gap of -0.061 ns meets its 0.3 ns. The estimate foretells extraction from the PDK's
  rules with factors fitted on release 1.1. The 95th percentile is set by long nets that the layer plan
  leaves without a range, which the router lays on met3 and met4 above their met1 and met2 guides, and the
  median by the vias of the detailed router's track changes on nets that keep their layers. Five attempts
  are recorded (*Forecast of extraction*); no further attempt is made, and each release measures it.
- The 100 MHz grade's setup margin is +0.295 ns at ss, 5 ps under the +0.30 ns that the power recovery aimed
  to keep, set by the register read select (`u_bridge.reg_addr_q` to `u_bridge.rdata_q`), whose long nets
  the flow's extraction reads about 0.28 ns more optimistic than sign-off. Later aims and area recovery at
  other stages traded it against the outline's utilization, which release 1.4 meets at 45.99%, with no room
  left (*Power recovery*).
- The clock tree has 13 levels on average, 15 at most, and 5.1 ns of insertion, set by the branches behind
  the search and solver gates, whose registers span 2.4 and 1.6 mm. Placing the gates at their loads cut
  buffers and skew, not levels or insertion.
- `make perf-limit` fails: on the workload at ITER_LIMIT 31 every register read equals the model and the
  interrupt rises 88,084 cycles after the frame, but the testbench's own latency check predicts 88,083 at
  12.5 ns and 88,085 at 10 ns, because it rounds each period up by 1 ps. The testbench is locked, so this
  stands in `signoff/pending`. It was not run again for release 1.4.
- The global route leaves 600 gcells over the adjusted capacity (none over the layers' tracks), at x 1,200
  to 1,600 um in the central band, where the accumulator's sums cross to the solver's register file.
- Mutants: survivor 97 (the configuration block's write condition) is caught only by the extra bench of a
  core reset after a register write (`verif/tb_core_reset_write.sv`), which the release bars do not count.
  Survivor 4, bit 3 of the iteration-cycle maximum in `control`, is proved harmless in the control unit,
  under pass and solve timing that the bench checks but that is not itself proved (*Mutant proofs and the
  solver's cycle count*). The mutant proofs were not run again for this release.
- The SRAMs' port 1 pins share the synthesized tie net, which repair buffers round the macros; their slew
  (up to 0.28 ns) is listed, and a tie cell for each macro was not made.
- The global route stage repairs hold on the fast corner's rules, under which the slow corner also reads the
  fast corner's wires, so the setup that hold buffers take there is read optimistically until the ECO stage
  repairs on extraction (*Forecast of extraction*).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and the short own checks |
| `verif/` | unit benches of the project's own: the SRAM wrapper against a free-clock macro, a core reset after a register write |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated cases (`model/make_cases.py`) and the bad inputs of the own checks |
| `constraints/` | SDC by mode, and the layout SDC |
| `flow/` | technology set-up and one script per layout stage, stage settings with their margins |
| `tools/` | everything that names a particular tool: synthesis script, tool commands, versions |
| `scripts/` | the floorplan and scan check, the chain length reader, RC correlation and fit, stage margins, route demand and congestion map, the views, timing model and abstract checks, the power breakdown |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The build needs the sky130A kit with its SRAM macros in `$PDK_ROOT`, OpenROAD-flow-scripts' sky130hd
platform in `$FLOW_HOME` (its LEF files are read), the synthesis, layout, simulation and equivalence tools
that `tools/README.rst` lists, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off.

    make gds           # synthesis to the routed GDS, in build/
    make views         # hand-off views in build/views/
    make signoff       # the build, the whole sign-off at 80 MHz and the project's own checks
                       # (SIGNOFF_FLAGS=--record writes runs/signoff.csv)
    make signoff-100   # the same build signed off at the 100 MHz grade
    make power-breakdown GRADE=100
                       # a sign-off run's power by cell class, SRAM macro and block (GRADE=80 by default)
    make sram-wrapper reset-write
                       # the SRAM wrapper against a free-clock macro, a core reset after each register write
    make perf-limit    # the workload at ITER_LIMIT 31, at 12.5 and 10 ns
    make ci            # the CI checks
    make rc-correlation stage-margins route-demand congestion-map
                       # requirements 6 and 7, the router's demand and the overflow picture
    make mutant-formal # model-checking proofs of two surviving mutants (outside CI)

The flow has one script per stage, each with its database and DEF: synthesis, floorplan with the grid and
scan swap, global placement with the chain stitch, detailed placement, clock tree, global route, detailed
route without repair, ECO on the extracted wires, and the final extraction and reports. `doc/flow.rst` is
the flow's reference. A stage is rebuilt only when the content of its inputs changes. `build/` is best a link to a cache folder outside the checkout.

`make ci` is the test command. CI (`.ci/run`) runs it on a clean checkout: the model's self-checks, the
function sign-off (lock, design, bench, mutants, coverage, and the bench again at the 100 MHz grade's
period), the technology set-up refusing a macro whose
views the kit lacks or holds several of, the floorplan refusing a second macro master, the iteration timing
check of every bench run and the bad inputs of the performance registers, the pass end and the iteration
limit, the flow through detailed placement with the floorplan and scan check and its bad inputs, the
four-state X check and the scan shift simulation with their bad inputs, the SRAM wrapper and core reset
benches with their bad inputs, the constraint check refusing an SRAM port 1 clock fed from a data net, the clock and reset reports refusing
a database without their trees, the power breakdown on a small run and its bad inputs, equivalence of the
placed netlist with the RTL, and the early sign-off on the placed DEF.
