# Kearney-ICP

Kearney-ICP is a point-to-point ICP pose tracker for a flash-lidar docking sensor. It decimates each depth
frame to at most 512 points, back-projects them, and matches them against a precomputed model of the docking
target for up to 31 iterations, solving a 6x6 fixed-point normal system each time for a pose increment. It is
one flat block, `kearney_icp`, in SystemVerilog on sky130hd with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros, built for 80 MHz at the slow corner (ss, 1.60 V, 100 C), with a 100 MHz grade of the same layout,
and an AHB-Lite control port on a 50 MHz fabric clock.

![Routed layout](doc/images/layout.png)

The routed layout of release 1.5's ECO database at the fixed outline (`make picture` in its folder): the logic column at the west end, four columns of
two SRAM macros, and the central band between the macro rows.

**Release 1.5. Status: not signed off.** Release 1.5 adds a track cycle budget (`TRACK_BUDGET`,
`RESULT_STATUS.BUDGET`) that ends a track in time for the guidance loop, made as a functional ECO on release
1.4's routed database (`eco/`, run record *Track cycle budget ECO*). The release figures come from a clean
rebuild of commit fbab7b6 from a fresh clone with an empty build folder, beside the specification's locked
limits, signed off with the pending list of commit 589342f (run record *Release 1.5*). That build rebuilds
release 1.4's database unchanged, and the sign-off command gives it SIGNOFF PASS at both grades. On the
ECO's database every check of the command passes at both grades; what is left are the ECO's own goals. It
adds 663 cells against its goal of 402 (SIGNOFF OPEN at 80 MHz), and at 100 MHz its setup of +0.136 ns at
ss misses its goal of +0.25 ns. Its own floorplan check passes at 45.98%. The RC correlation of requirement 6
stays open on the base. Later commits add only records and documents.

## Targets and results

Figures come from the release 1.5 run (*Release 1.5*, `runs/signoff.csv`, commit fbab7b6): the ECO's database, with the
base's (release 1.4's layout) where they differ. The 100 MHz grade keeps every target of the specification
but the core period. The power bounds, the ECO's setup bounds and its bound on added cells are the
implementation's own goals.

| Target | Specification (80 MHz) | ECO at 80 MHz | 100 MHz grade | ECO at 100 MHz |
|---|---|---|---|---|
| Core clock, setup at ss | 12.5 ns, 0.4 ns uncertainty, 5% OCV; the ECO's goal +2.5 ns | +2.636 ns (base +2.795); tt +5.041, ff +5.187 | 10.0 ns; the ECO's goal +0.25 ns | +0.136 ns (goal missed); tt +3.143, ff +3.724 (base +0.295) |
| Fabric clock, setup | 20 ns, 0.6 ns uncertainty | met at every corner | the same | met |
| Hold at ss and ff | met, 0.05 ns uncertainty | +0.068 ns worst (base +0.080) | the same | +0.068 ns |
| Shift mode (20 MHz) | met | setup +4.425 ns at ss (base +4.365) | the same | setup +1.925 ns at ss (base +1.865) |
| Power on the workload | at most 95 mW (own goal) | 89.0 mW (base 88.9), of which 64 mW is the 8 mW per macro taken | at most 102 mW | 94.0 mW (base 94.0) |
| Track at ITER_LIMIT 31 | the guidance loop's 1 ms | `TRACK_BUDGET` 79,995: 28 iterations, interrupt 79,561 cycles (0.995 ms); release 1.4's 88,084 cycles (1.101 ms) measured by `make perf-limit` | `TRACK_BUDGET` 99,993 | limit stop after 31 iterations, 88,084 cycles (0.881 ms) |
| Point interval, iteration, 20 iterations | 5 cycles; 3,000; 60,000 | 5; 2,841; 56,833 | the same | 5; 2,841; 56,834 |
| Size | at most 76,000 cells by the limits | 34,590 cells in the patched synthesis (base 34,885) | the same | same layout |
| ECO: cells moved, added | none moved; at most 402 added (own goal) | 0 moved; 663 added (miss), 38 removed, 2,081 resized, 8,805 nets routed again | the same | same layout |
| Outline | 3:1 strip, 45% utilization routed (within a point) | 45.98% routed (base 45.99%); die 3,185.50 x 1,074.40 um | the same | same layout |
| Static IR drop | 2% per rail, met5 strap ends as sources, 8 mW a macro | 0.41% on VPWR (7.33 mV) | at the grade's own workload | 0.48% on VPWR (8.62 mV) |
| Scan | 8 chains, balanced | 5 x 715 and 3 x 714 flip-flops, 16 lockup latches, shift simulation of the final netlist passes | the same | same layout |
| Clock tree | port registers near the mean arrival | core latency 5.29 ns mean arrival at ss; the new flip-flops on existing leaves, clock check passes | the same | passes |
| Electrical | Liberty's and the SDC's limits | met | the same | met |
| Bench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 12 runs pass (budget phases in 5); 100% lines, 99.32% branches; 28 of 30 and 20 of 20 | bench at 10 ns | 12 runs pass at 10 ns; 28 of 30 and 20 of 20 |
| Gate-level simulation, equivalence, structure, crossings, frozen | pass | pass (equivalence against the patched netlist; frozen ports, pins, outline, placement, clock tree, met5) | the same | pass |
| RC correlation after global route (requirement 6) | 10% median, 25% 95th percentile, 0.3 ns WNS | base: 13.2% median and 42.0% 95th percentile: fail; WNS gap met | the same | same layout |
| Stage margins against extraction (requirement 7) | no loss above each stage's margin | base: pass (0.390 and 0.175 ns); base estimates against the ECO's extraction: pass (0.302 and 0.354 ns) | the same | same layout |
| Routing, antennas, LVS, DRC | clean | clean | the same | clean |
| Hand-off views | GDS, LEF, Liberty ss/tt/ff, netlist, SPEF, SDC | built from the ECO's database and checked (`make eco-views`) | | |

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
of the flip-flops behind a gate (*Power recovery*). The track cycle budget is specified, modelled and tested
(bench phases against the model in five runs, 28 of 30 mutants), the interrupt comes within 1 ms at both
grades with the specification's budget, and the ECO stage brings it into release 1.4's routed database with
no base cell moved and without deepening the register read select; every check of the sign-off command and
the project's own checks pass on the ECO's database at both grades, the floorplan check at 45.98%. `make perf-limit` passes since the testbench's interrupt predictor was fixed. `doc/flow.rst`
describes the flow and the ECO stage as the template for later blocks.

RTL: the RTL was frozen at commit f7beda9 and changed after it only for the clock gating of release 1.4, which
keeps every port and every register that the specification names the same cycle for cycle (bench, equivalence
of the netlists with the new RTL, `make sram-wrapper`). Release 1.5's change is a patch (`eco/rtl.patch`)
that make applies to a copy; `rtl/` is release 1.4's. The outline is fixed at a die of 3,185.50 x 1,074.40
um and is a goal of the limits. The testbench is the specification's; its one fix for release 1.5 is the interrupt predictor's rounding,
and its budget runs are a patch (`eco/tb.patch`).

Open:

- The ECO adds 663 cells against its own goal of 402, twice the patch's 201 cells. Besides the patch's cells
  they are 39 taps that keep the delay of base nets the patch loads far away, and repair's buffers on the
  new logic's links of up to 1.4 mm. Twenty builds are recorded; the fewest, 466 (E14), missed setup at
  100 MHz.
- The ECO's setup at 100 MHz is +0.136 ns against its own goal of +0.25 ns (release 1.4: +0.295 ns). The
  budget read term joins the register read select's last gates on inputs with slack, so the select is no
  deeper, but the new wires add coupling to its long nets, and the budget compare (a 21-bit sum and compare
  in one cycle) moves by about 0.2 ns with the places of the new flip-flops (*Track cycle budget ECO*).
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
    make eco-gds       # release 1.5's ECO: patched copy, synthesis, cones and layout change, in build/eco/
    make signoff       # the build and the ECO, the whole sign-off of both at 80 MHz and the project's own
                       # checks on both (SIGNOFF_FLAGS=--record writes runs/signoff.csv)
    make signoff-100   # both signed off at the 100 MHz grade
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
period) of release 1.4's sources and, with the patches applied, of the ECO's, the technology set-up refusing a macro whose
views the kit lacks or holds several of, the floorplan refusing a second macro master, the iteration timing
check of every bench run and the bad inputs of the performance registers, the pass end and the iteration
limit, the flow through detailed placement with the floorplan and scan check and its bad inputs, the
four-state X check and the scan shift simulation with their bad inputs, the SRAM wrapper and core reset
benches with their bad inputs, the constraint check refusing an SRAM port 1 clock fed from a data net, the clock and reset reports refusing
a database without their trees, the power breakdown on a small run and its bad inputs, equivalence of the
placed netlist with the RTL, and the early sign-off on the placed DEF.
