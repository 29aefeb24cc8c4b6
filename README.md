# Kearney-ICP

Kearney-ICP is a point-to-point ICP pose tracker for a flash-lidar docking sensor. It decimates each depth
frame to at most 512 points, back-projects them, and matches them against a precomputed model of the docking
target for up to 31 iterations, solving a 6x6 fixed-point normal system each time for a pose increment. A
track cycle budget (`TRACK_BUDGET`) ends a track in time for the guidance loop. It is one flat block,
`kearney_icp`, in SystemVerilog on sky130hd with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, built for
80 MHz at the slow corner (ss, 1.60 V, 100 C), with a 100 MHz grade of the same layout, and an AHB-Lite
control port on a 50 MHz fabric clock. The layout holds seven clusters of spare cells for changes in metal
alone.

![Routed layout](doc/images/layout.png)

The routed layout of release 2.2 at the fixed outline (`make picture`): the point buffer and index columns
west of the logic column in the middle of the strip, the four banks east of it, and the band between the
macro rows.

![Spare cell clusters](doc/images/spare_cells.png)

The same layout with the seven spare cell clusters in green: three up the logic column and one in the band
under each macro column.

**Release 2.2. Status: not signed off.** Release 2.2 times the scan chains' crossings between the two clocks
in the shift mode, where one tester clock drives both clock ports, with their hold, and lays release 2.1's
netlist out again under the mended constraints, with each chain's scan input padded for hold against the
other clock's reference. A clean rebuild of commit cca4e7e from a fresh clone, beside the specification's
locked limits and bench, gives **SIGNOFF PASS at both grades, with the release bars at each** (run record
*Release 2.2*). The routed utilization is 45.94%, within the floorplan check's bound of 46.00%. The block is
still not signed off as a whole, because the RC correlation of requirement 6 misses its wire delay limits, as
in every release (its setup gap is met), and the global route overflow, 3,116 tracks, stays above release
1.4's 752. Later commits change only records and documents.

## Targets and results

Figures come from the release 2.2 run (*Release 2.2*, `runs/signoff.csv`, commit cca4e7e). The 100 MHz
grade keeps every target of the specification but the core period. The power, setup and interrupt bounds
are the implementation's own goals, set in both grade files.

| Target | Specification (80 MHz) | Release 2.2 at 80 MHz | 100 MHz grade | Release 2.2 at 100 MHz |
|---|---|---|---|---|
| Core clock, setup at ss | 12.5 ns, 0.4 ns uncertainty, 5% OCV; goal +2.5 ns | +2.701 ns on a scan input's crossing into its first flip-flop (release 2.1: +2.985); tt +5.018, ff +5.142 | 10.0 ns; goal +0.25 ns | +0.371 ns (release 2.1: +0.485); tt +3.168, ff +3.679 |
| Fabric clock, setup | 20 ns, 0.6 ns uncertainty | met at every corner | the same | met |
| Hold at ss and ff | met, 0.05 ns uncertainty | +0.092 ns worst (ff) | the same | +0.092 ns |
| Shift mode (20 MHz) | met | setup +6.278 ns at ss; hold where the chains pass between the clocks: scan inputs +0.408 ns, scan outputs +1.422 ns, lockup latches +24.2 ns (ff) | the same | setup +3.778 ns at ss; the same hold |
| Power on the workload | at most 95 mW (own goal) | 89.1 mW (release 2.1: 88.9), of which 64 mW is the 8 mW per macro taken | at most 102 mW | 94.2 mW (release 2.1: 94.0) |
| Track at ITER_LIMIT 31 | the guidance loop's 1 ms; interrupt within 80,000 cycles (goal) | `TRACK_BUDGET` 79,995: interrupt 79,561 cycles after the frame (0.995 ms); without a budget 88,084 cycles (1.101 ms, `make perf-limit`) | `TRACK_BUDGET` 99,993; within 100,000 cycles | limit stop after 31 iterations, 88,084 cycles (0.881 ms) |
| Point interval, iteration, 20 iterations | 5 cycles; 3,000; 60,000 | 5; 2,841; 56,833 | the same | 5; 2,841; 56,834 |
| Size | at most 76,000 cells by the limits | 35,037 cells synthesized | the same | same layout |
| Outline | 3:1 strip, 45% utilization routed (within a point) | die 3,185.50 x 1,074.40 um; 43.14% placed; 45.94% routed | the same | same layout |
| Spare cells | a cluster within 300 um of every unit and band segment | 7 clusters, 63 flip-flops and 175 gates, 3,354 um2; farthest 254 um | the same | same layout |
| Static IR drop | 2% per rail, met5 strap ends as sources, 8 mW a macro | 0.34% (6.19 mV) | at the grade's own workload | 0.41% (7.30 mV) |
| Scan | 8 chains within two flip-flops | 7 x 731 and 1 x 730 flip-flops, 16 lockup latches; shift simulation of the final netlist passes | the same | same layout |
| Clock tree | port registers near the mean arrival | core 3.98 ns mean insertion at ss (release 2.1: 4.01); port registers within 0.207 ns of the mean | the same | passes |
| Electrical | Liberty's and the SDC's limits | met; the macros' 0.04 ns address limit is held to 1.5 ns as listed macro pins | the same | met |
| Bench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 12 runs pass; 100% lines, 99.26% branches; 27 of 30 and 20 of 20 by the design's bench | bench at 10 ns | 12 runs pass at 10 ns; 27 of 30 and 20 of 20 |
| Gate-level simulation, equivalence, structure, crossings | pass | pass | the same | pass |
| RC correlation after global route (requirement 6) | 10% median, 25% 95th percentile, 0.3 ns WNS gap | 12.8% median, 40.0% 95th percentile: **fail (open)**; WNS gap -0.021 ns, met | the same | same layout |
| Stage margins against extraction (requirement 7) | no loss above each stage's margin | pass (worst 0.225 ns against 0.5 ns at the global route, 0.351 ns against 0.8 ns at the clock tree) | the same | same layout |
| Routing, antennas, LVS, DRC | clean | clean | the same | clean |
| Hand-off views | GDS, LEF, Liberty ss/tt/ff, netlist, SPEF, SDC | built and checked (`make views`) | | |

Figures through the SRAM macros rest on their typical-only timing view and are estimates, and so does the
power, since the macros carry no power model beyond their clock pins.

![Global route congestion](runs/images/congestion_release_2_2.png)

Global route overflow of release 2.2 (`make congestion-map`): the macros in grey, overflowed gcells in yellow
to red, 1,376 edges and 2,100 tracks over capacity on the final global route, at the logic column's mouths
and in its north part, as in release 2.1 (`runs/images/congestion_release_2_1.png`). Release 2.0's overflowed
in the band under the first two macro columns (`runs/images/congestion_release_2_0.png`), release 1.4's by
752 tracks (`runs/images/congestion_release_1_4.png`).

## What is closed and what is open

Closed: the specification and interface, the reference model, the full RTL of every unit, the testbench
with its throughput figures checked to the cycle, coverage and mutants (in CI), gate-level simulation and
equivalence, the constraints of both modes at both grades, and the flow from synthesis to GDS on the
designed floorplan with scan, clock trees, a planned core reset tree, a layer plan for long nets, routing and
an ECO stage on the extracted wires, which ends with an electrical close-out that sizes up drivers until no
net is within 5% of a slew or load limit. Release 2.0 takes release 1.5's track cycle budget into the RTL, checked
by a count of its own so that no adder lies in the check's last cycle, and registers the read select's
decode ahead of the read data (run record *Registered read select*). The bench's budget phases of release 1.5
run unchanged against the model, and the interrupt comes within 1 ms at both grades with the
specification's budget. Seven spare cell clusters stand in reach of every unit of the logic column and every
band segment, their flip-flops on the scan chains (*Spare cells and port 1 ties*). Each macro has a tie cell
of its own for the port 1 pins within 50 um of a free site. Release 1.5's ECO has left the build; its cone
finder and ECO stage stay for a later change (`make eco-gds`). `doc/flow.rst` describes the flow as the
template for later blocks.

RTL: the RTL was frozen at commit f7beda9 and changed after it for the clock gating of release 1.4 and for
release 2.0's budget and read select, each keeping every port and every register that the specification
names the same cycle for cycle (bench, equivalence of the netlists with the RTL). The outline is fixed at a
die of 3,185.50 x 1,074.40 um and is a goal of the limits. The testbench is the specification's; release 2.0
adds release 1.5's budget phases to it unchanged, and its generated budget cases gain a frame at each grade
that the budget stops with its count above 2^16, which catches a mutant of the count's top bit that the
100 MHz grade's own budget never reaches.

Release 2.1 moves the logic column to the centre of the strip, between the index column and the banks,
with the end macro columns flush with the core edges (17,062 um2 more rows), the point buffer's macros
mirrored so that their port 0 side pins face the channel, and the units placed by region: the floorplan sets
the regions from the synthesized netlist's unit names, the placer holds the units in them, and the floorplan
check reports each unit's share in its region (96.8% for the search, 99.8% or more for every other judged
unit on the release). The
routed utilization is 45.98%, within the bound, the clock tree has 10.9 levels and 4.01 ns of mean insertion
(release 2.0: 14.4 and 5.86 ns), hold repair adds 164 buffers (777), and the global route's setup estimate is
within 0.003 ns of extraction (release 2.0: -0.772 ns). The cut plan, the placement report of the index entry
and pose paths, and the clock measurements are in the specification's section Floorplan and the run records
*Logic column layouts* and *Release 2.1*.

Release 2.2 times the places where a scan chain passes between the clocks in the shift mode as the
synchronous paths of the one tester clock: each lockup latch into the next flip-flop and each scan port
against the other clock's reference, with their hold, at every corner of both grades. The func mode keeps its
crossing exceptions, and in shift and in the layout a hold false path stays only into the pins that shift
leaves unused. `make chain-crossings` (in CI, with a bad input) fails on a chain crossing without a hold
check, and the sign-off's shift reports list every one of them. On release 2.1's layout the mended
constraints fail hold at the 8 scan inputs by up to 2.252 ns at ss; release 2.2's layout pads them and meets
it, holds the layout's scan port budget at 2.5 ns so that the padding leaves the setup goals met, and its
final stage fills holes in the routed metal under the PDK's minimum area, which its router leaves.

Open:

- **Global route overflow**: 3,116 tracks on the first global route (release 2.1: 2,780; release 2.0: 7,141),
  against release 1.4's 752. Every layout tried keeps a hot spot at one of the logic column's mouths: the column's units fill
  three quarters of its rows, the logic that spills into the east band puts 719 nets across the column's
  east edge against the band's 718 tracks, and the west edge carries 604 (the pose and the intake's
  configuration cannot leave it). Nine layouts are recorded (*Logic column layouts*).
- **Requirement 6** (RC correlation, pending row `rc_correlation`): 12.8% median and 40.0% 95th percentile
  wire delay error against limits of 10% and 25%; the WNS gap is met at -0.021 ns (release 2.1: +0.003 ns).
  Five attempts on earlier releases are recorded (*Forecast of extraction*); none was made for releases 2.1
  and 2.2.
- The routed utilization is within the bound by 603 um2 only; builds that differ in one stage margin spread
  over 1,900 um2, so a later addition must be paid for (specification, section Area ledger).
- The 80 MHz setup figure, +2.701 ns against the goal of +2.5 ns, is set by the scan inputs' hold padding on
  their crossing into the core clock, which the func mode times although the scan inputs are then unused.
  The padding is sized for hold at ff and costs about 3.5 times as much at ss.
- A change of `scan_en` or `scan_mode` is timed by no mode, since each is constant in both. The core tree's
  mean arrival lies 3.0 ns after the fabric tree's at ss and 1.1 ns after it at ff (sign-off's clock
  arrival figures), so such a change made at the fabric clock's reference reaches the core flip-flops before
  their edge.
- The cut plan's west edge of the logic column is planned at 606 nets, over its share of two thirds of the
  band's 718 tracks, and the east edge measures 719 at global route against 405 planned.
- Mutants: survivors 21, 23 and 30 are proved harmless by model checking (`make mutant-formal`, run on release
  2.0's RTL, which releases 2.1 and 2.2 keep), which the sign-off command does not read. Survivor 97 is caught only by
  the extra bench of a core reset after a register write. The equivalence checker's mutant proofs end without
  an answer on all three (*Mutant proofs*).
- The SRAMs' port 1 address pins beyond the reach of their macro's own tie cell keep the shared tie net
  (60 of the 88 port 1 pins, against 22 in release 2.0, by the detailed placement stage's log); they are
  listed as macro pins. Why the new floorplan leaves more of them beyond reach was not analysed.
- The bench masks a model bank word's bit 30 and an index entry's bits [15:12] on read-back, so it checks
  neither. A directed simulation outside the bench showed both stored and read back, as the interface says.
- The global route stage repairs hold on the fast corner's rules, under which the slow corner also reads the
  fast corner's wires, so the setup that hold buffers take there is read optimistically until the ECO stage
  repairs on extraction (*Forecast of extraction*).

What the sign-off's own notes leave short of a full check, on release 2.2's record runs:

- rtl: not a full proof; 463 of 17,868 compare points at each grade rest on 20,000 random cycles (`u_accumulator.cross_q`
  bits among them). Equivalence of the synthesized and final netlists is a full proof.
- Timing through the SRAM macros uses their typical-only view at every corner, and the macros' power is the
  8 mW each that the requirements take plus their Liberty's clock-pin power, so power and IR drop are
  estimates.
- Power comes from a run without cell delays, so glitch power is left out.
- The 144 macro address pins are held to the design's 1.5 ns slew limit in place of the kit's 0.04 ns.
- The router's checker skips some LEF58_ENCLOSURE rules; nets with a non-default rule were held to the LEF's
  spacing; DRC density was not checked.
- Equivalence and gate-level checks compare only with `scan_en` and `scan_mode` at 0; the scan outputs are
  not compared, and the chains are checked by the project's own shift simulation of the final netlist.
- Crossings are checked for structure only; the data's stability is left to the bench.

## Releases

| Release | Content | Commit that rebuilds it |
|---|---|---|
| 1.0 | the first full sign-off at 80 MHz, with hand-off views and integration notes | 000d5e8 |
| 1.1 | a layer plan for long nets against requirement 6 | fb11ecf |
| 1.2 | the layout tool's forecast of extraction against requirement 6 | 4ccd065 |
| 1.3 | a 100 MHz grade of the same layout | ee054b2 |
| 1.4 | power recovery at both grades | 00d4e9b |
| 1.5 | the track cycle budget as a functional ECO on release 1.4's database | 589342f |
| 2.0 | the budget in the RTL, registered read select, spare cells, a new layout from synthesis | 05d1ded |
| 2.1 | the logic column at the centre of the strip, units placed by region, flush end columns | 0d55ee4 |
| 2.2 | the scan chains' crossings between the clocks timed in shift, their hold padded, metal holes filled | cca4e7e |

Each commit rebuilds its release from a clean checkout with `make signoff`; each release's run record in
`runs/` names its build and figures.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review, flow reference |
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and the short own checks |
| `verif/` | unit benches of the project's own: the SRAM wrapper against a free-clock macro, a core reset after a register write |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated cases (`model/make_cases.py`) and the bad inputs of the own checks |
| `constraints/` | SDC by mode, and the layout SDC |
| `flow/` | technology set-up and one script per layout stage, stage settings with their margins |
| `eco/` | the cone finder and the ECO stage for a functional change on the routed database |
| `tools/` | everything that names a particular tool: synthesis script, tool commands, versions |
| `scripts/` | the floorplan and scan check, the metal hole finder, the cut plan, the pin table, the chain length reader, RC correlation and fit, stage margins, route demand and congestion map, the views, timing model and abstract checks, the power breakdown |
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
    make signoff-100   # the sign-off at the 100 MHz grade
    make picture       # the two layout pictures of doc/images
    make power-breakdown GRADE=100
                       # a sign-off run's power by cell class, SRAM macro and block (GRADE=80 by default)
    make sram-wrapper reset-write
                       # the SRAM wrapper against a free-clock macro, a core reset after each register write
    make perf-limit    # the workload at ITER_LIMIT 31 without a budget, at 12.5 and 10 ns
    make ci            # the CI checks
    make rc-correlation stage-margins route-demand congestion-map
                       # requirements 6 and 7, the router's demand and the overflow picture
    make cut-plan cut-counts
                       # nets between units and across the band's cuts, planned and at global route
    make chain-crossings-final
                       # hold and setup where the scan chains pass between the clocks, routed
    make long-paths clock-measures
                       # the index entry and pose paths at placement at both periods; insertion,
                       # OCV cost and hold buffers of the global route and the final layout
    make pin-table pin-table-check
                       # the integration notes' pin table from the routed DEF, and its check
    make mutant-formal # model-checking proofs of the three surviving mutants (outside CI)
    make eco-gds       # a functional ECO from the patches placed in eco/ (none at this release)

The flow has one script per stage, each with its database and DEF: synthesis, floorplan with the grid and
scan swap, global placement with the spare cells and the chain stitch, detailed placement, clock tree,
global route, detailed route without repair, ECO on the extracted wires, and the final extraction and
reports. `doc/flow.rst` is the flow's reference. A stage is rebuilt only when the content of its inputs
changes. `build/` is best a link to a cache folder outside the checkout.

`make ci` is the test command. CI (`.ci/run`) runs it on a clean checkout: the model's self-checks, the
function sign-off (lock, design, bench with the budget phases, mutants, coverage, and the bench again at the
100 MHz grade's period), the technology set-up refusing a macro whose views the kit lacks or holds several
of, the floorplan refusing a second macro master, the iteration timing check of every bench run and the bad
inputs of the performance registers, the pass end and the iteration limit, the flow through detailed
placement with the floorplan and scan check (spare cells and the units' shares of their regions
included) and its bad inputs, the placement report of the paths that the logic column lengthens, the four-state X check
and the scan shift simulation with their bad inputs, the check that every place where a chain passes
between the clocks has a hold check in shift and in the layout constraints, with its bad input, the SRAM wrapper and core reset benches with their bad
inputs, the constraint check refusing an SRAM port 1 clock fed from a data net, the clock and reset reports
refusing a database without their trees, the power breakdown on a small run and its bad inputs, equivalence
of the placed netlist with the RTL, and the early sign-off on the placed DEF.
