Release 2.0
===========

Release 2.0 was built from a fresh clone of commit 05d1ded with an empty build folder, placed beside the
specification's locked limits so that the sign-off compares them. ``make gds`` rebuilt every stage from the
technology set-up to GDS (4 layout threads) in 11.5 minutes, using at most 2.1 GB, beside a CI run, and
``make signoff SIGNOFF_FLAGS=--record`` then ran the sign-off command at 80 MHz and the project's own checks
in 23.1 minutes, using at most 7.4 GB. ``make signoff-100 SIGNOFF_FLAGS=--record`` signed the same build off
at the 100 MHz grade (12.4 minutes), and ``signoff run signoff/kearney_icp.toml --release`` ran at 80 MHz
on the same build with its own output folder; both release runs were made again on a rebuild of commit
c8341ec on another machine (*Rebuilt on another machine*). The final DEF is byte for byte that of build A3 below, and of
a first release build of commit e779e07, whose runs at 80 MHz (with the release bars) gave the same figures;
commit 05d1ded added a budget case to the bench's generated cases (see the mutants below), the pending rows
and the port 1 pins' reason. Later commits change only records, documents and the mutant proofs' harness,
which neither the build nor the sign-off reads.

The release takes release 1.5's track cycle budget into the RTL, checked by a count of its own with no adder
in the check's last cycle, registers the read select's decode ahead of the read data (run *Registered read
select*), adds seven spare cell clusters and per-pin port 1 ties (run *Spare cells and port 1 ties*), and
lays the block out again from synthesis in the same outline, pins, macro places, power grid, layer plan and
flow.

Builds to the release
---------------------

The area ledger's builds R1 to R6 and F1 (run *Area ledger*) settled the netlist and the spare cells. The
builds below, on the release netlist and placement, settled the ECO stage and the repair margins. Each ran
on its own copy of the tree; figures are sign-off's unless the flow's extraction is named.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Build
     - Change and reason
     - Result
   * - T2
     - Nine multiplexers a spare cluster, per-pin port 1 ties
     - Placed utilization 45.05%, over the floorplan check's 45%; sign-off read one load 1.1% and four slews
       0.7% over their limits, which the ECO stage's own extraction had met
   * - V1
     - Eight multiplexers a cluster (44.99% placed); the ECO stage's slew and load repair with 10% in hand
     - Sign-off's electrical check failed by far: a repair buffer drove 357 fF against 199 fF with 3.08 ns of
       slew on nets the second round had routed again in the band
   * - V2
     - A third repair round at 0.3 ns
     - Still 2.16 ns at ``rebuffer135/A`` and 2.15 ns at ``_33218_/A`` (the flow's extraction, reproduced on
       a second machine to the picosecond)
   * - C1
     - An electrical close-out after the rounds: the driver of each net within 5% of a slew or load limit
       is sized up one drive step, and the nets are routed again, until none is left
     - Seven drivers sized up in four passes; one net left at 1.57 ns of slew, driven by a 16-drive buffer
       whose 256 um connection was routed with 381 fF of wire
   * - C2
     - C1 with the third round of V2
     - The same net left (1.57 ns)
   * - C3
     - C1, and a buffer halfway to the loads where the driver is at its largest drive
     - Electrical, antenna, slack and routing pass at both grades. Setup +2.610 ns at 12.5 ns and +0.110 ns
       at 10 ns, on the solver's paths in the band (``u_solver.row_q[1]`` to ``u_solver.a_q[4]``, five
       nets of 208 to 310 fF on the path), under the 100 MHz grade's goal of +0.25 ns
   * - A1
     - C3 with 0.5 ns in both ECO rounds
     - +0.119 ns at 10 ns: the stage's repair on the routed wires cannot reach the solver's paths
   * - A2
     - C3 with 0.8 ns of setup margin at the global route in place of 0.5 ns
     - +0.298 ns at 10 ns, but a split net's first half came out at 2.11 ns of slew after the close-out's
       last pass (four then), so the close-out now has six
   * - A3
     - C3 with 0.8 ns at the clock tree and at the global route
     - +0.308 ns at 10 ns, +2.808 ns at 12.5 ns; electrical, antenna, slack and routing pass at both grades;
       routed utilization 48.90% (C3: 48.28%). The release's configuration

Sign-off at 80 MHz
------------------

``make signoff SIGNOFF_FLAGS=--record``:

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design, size, structure, grid, bench, crossings, macros, placement, coverage, equiv, antenna,
         electrical, parasitics, slack, corners, clocks, exceptions, constrained, sdc, gatesim, power,
         routing, ir, mutants, lvs, rtl, drc
   PASS  mutants      2 of 2 items passed, 354 s
         note: all: 90.0% by the design's own bench alone, which is what binds at a release
         note: survivor 21 (all): rtl/solver.sv:709: '!solve_start' stuck at 1 in 'advance && !solve_start'
         note: survivor 23 (all): rtl/control.sv:206: u_control.iter_max_q[3] stuck at 0 in
               'iter_cycles_q > iter_max_q'
         note: survivor 30 (all): rtl/bridge.sv:71: u_bridge.ack_q is never reset
         note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  rtl          7 of 7 items passed, 562 s
         note: not a full proof: 462 of 17868 compare points rest on 20000 random cycles
               (u_accumulator.cross_q[10], u_accumulator.cross_q[11], u_accumulator.cross_q[12] and 459 more)
   PASS  drc          3 of 3 items passed, 795 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_point_interval_cycles=5 bench_iteration_cycles=2841 bench_pose_latency_cycles=56833
            bench_budget_irq_cycles=79561 synth_cells=35037 die_area_um2=3.4225e+06 core_area_um2=3.3319e+06
            cell_area_um2=4.4099e+05 wire_length_um=2.9343e+06 power_mw=91.328 period_ns=12.5
            setup_slack_ns=2.8081 hold_slack_ns=0.097664 timed_endpoints=26555 exceptions=8
            excepted_endpoints=3116 max_delays_ns=12.5
   SIGNOFF PASS kearney_icp-80: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals check judges the implementation's own bounds of 95 mW, +2.5 ns of setup and 80,000 cycles from the
frame's last transfer to the interrupt with the budget, along with the specification's throughput and outline
goals. Further figures of the run: setup +5.005 ns at tt and +5.115 ns at ff, hold +0.098 ns (ff), shift mode
setup +4.184 ns at ss, static drop 0.34% (6.06 mV), lines 100.0% and branches 99.26%. The three surviving
mutants are proved harmless by ``make mutant-formal``, which passed on this RTL (run *Mutant proofs*).

The release run, with the release bars, on the same build (``--out build/signoff/release-80``):

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kearney_icp-80: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off at 100 MHz
-------------------

``make signoff-100 SIGNOFF_FLAGS=--record`` on the same build:

.. code-block:: none

   PASS  lock, design, size, structure, grid, bench, crossings, macros, placement, antenna, equiv,
         parasitics, electrical, coverage, corners, slack, clocks, constrained, exceptions, sdc, gatesim,
         power, routing, ir, mutants, lvs, rtl, drc, goals
   PASS  mutants      2 of 2 items passed, 404 s
         note: all: 90.0% by the design's own bench alone, which is what binds at a release
         note: control: 95.0% by the design's own bench alone, which is what binds at a release
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_point_interval_cycles=5 bench_iteration_cycles=2841 bench_pose_latency_cycles=56834
            bench_budget_irq_cycles=88084 synth_cells=35037 die_area_um2=3.4225e+06 core_area_um2=3.3319e+06
            cell_area_um2=4.4099e+05 wire_length_um=2.9343e+06 power_mw=96.943 period_ns=10
            setup_slack_ns=0.30813 hold_slack_ns=0.097664 timed_endpoints=26555 exceptions=8
            excepted_endpoints=3116 max_delays_ns=10
   SIGNOFF PASS kearney_icp-100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run at this grade on this build was under way when the machine was replaced, and its result was
lost with it; it was run on the rebuild below (*Rebuilt on another machine*).

The grade's goals: setup +0.308 ns against +0.25 ns, 96.9 mW against 102 mW, and the interrupt 88,084 cycles
after the frame against 100,000. Setup +3.235 ns at tt and +3.729 ns at ff, shift setup +1.684 ns at ss,
static drop 0.40% (7.13 mV).

On the first release build the sign-off's mutant run at 100 MHz had found a fourth survivor in the control
set, the budget count's bit 16 stuck at 0 (control 90%), which the grade's budget of 99,993 never exercises,
since the iteration limit ends the workload's track after 88,084 cycles. Commit 05d1ded gives the bench's
generated budget cases a frame that the budget stops with the count above 2^16 (run *Mutant proofs*), and
the run above catches it.

The project's own checks
------------------------

``make signoff`` runs them after the sign-off command, on the same build:

.. code-block:: none

   xcheck                   BENCH PASS
   scan-shift-final         8 chains of 731/731/731/731/731/731/731/730 flops, 16 lockup latches,
                            0 mismatches on each
   check-floorplan          PASS  utilization 44.99% placed; 7 spare clusters, 63 flip-flops, 175 gates,
                                  3,354 um2; farthest reach 186 um (u_control)
   check-floorplan-routed   FAIL  utilization 48.9% is more than a point off the target (cell area
                                  456,080 um2)
   clocks                   PASS  core_clk 5.862 ns mean insertion at ss (5.621 to 6.021), skew 0.400 ns;
                                  port registers within 0.098 ns of the mean
   rc-correlation           FAIL  flow: median 12.8%, 95th percentile 56.6%, setup WNS gap -0.772 ns
                                  (kit RC: 16.7%, 57.2%, -0.895 ns)
   stage-margins            STAGE MARGINS PASS (worst loss 0.199 ns at placement against 1.0 ns, 0.496 ns
                                  at the global route against 0.8 ns)
   views                    135 ports; LEF, three Liberty files, timing model and abstract agree

The routed utilization and requirement 6 stay open as pending rows of the project's own.

Rebuilt on another machine
--------------------------

The machine was then replaced, and the build folder with it. Commit c8341ec (the figures above as the
sign-off's record) was cloned afresh beside the locked limits and rebuilt with an empty build folder: ``make
gds`` took 15.9 minutes with 4 layout threads, using at most 2.1 GB, beside a CI run. The release runs then
compared every figure with the record:

.. code-block:: none

   signoff run signoff/kearney_icp.toml --release --out build/signoff/release-80      (23.6 minutes, 7.4 GB)
   PASS  rtl          7 of 7 items passed, 967 s
   PASS  drc          3 of 3 items passed, 1407 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kearney_icp-80: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: none

   signoff run signoff/kearney_icp.toml -D grade=100 --release --out build/signoff/release-100
                                                                                      (30.1 minutes, 7.4 GB)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 665 s
         note: survivor 21, 23 and 30 (all), as at 80 MHz
   PASS  rtl          7 of 7 items passed, 1081 s
   PASS  drc          3 of 3 items passed, 1800 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kearney_icp-100: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both runs give the recorded figures to the last digit, among them setup +2.808 and +0.308 ns, power 91.328
and 96.943 mW, and the interrupt 79,561 and 88,084 cycles after the frame.

A release run at 100 MHz needs the grade's design file, which ``make signoff-100`` writes; run alone after
``make gds`` it ends with an error on every check that reads the design (there is no file
``build/grade_100/design.json``). ``make build/grade_100/design.json`` makes it first.

Registered read select
----------------------

From sign-off's parasitics of the release layout at 10 ns, ss, read by the timer with the grade's
constraints:

.. code-block:: none

   worst path into the read data register   u_voxel_index.u_ram_1.rdata_q[17] to u_bridge.rdata_q[17]   +0.467 ns
   worst path from the read select          u_regs.read_select_q[12] to u_bridge.rdata_q[9]            +0.648 ns
     sdfxtp_2 Q, inv_1, inv_2, a22oi_1, nand4_1, a21oi_1, clkbuf_4, a21boi_1, inv_2, inv_2, nand4_1,
     inv_6, inv_2, a22o_1: six logic gates, seven repair inverters and buffers
   worst path into the read select          u_ahb_slave.br_addr_q[7] to u_regs.read_select_q[20]       +3.323 ns
   worst path of the block                  u_search.g_lane[1].u_bank.read_q                           +0.308 ns

Release 1.4's read select was the block's worst path at +0.295 ns with nine logic levels, and release 1.5's
ECO left it at +0.136 ns. The registered select leaves the read data 0.467 ns in hand, and a later register
read joins the OR with +0.648 ns.

Spare cells and chains
----------------------

Seven clusters of 9 scan flip-flops and 25 gates (3,354 um2), each unit of the logic column and each band
segment with a cluster within 186 um (bound 300 um). The 63 spare flip-flops are on the chains, which hold
731 flip-flops in seven and 730 in one, within the two of each other that the specification allows.

Area ledger
-----------

.. code-block:: none

   release  routed cells um2   utilization   added cells                    100 MHz setup
   1.4      428,920            45.99%        -                              +0.295 ns
   1.5      (ECO)              45.98%        663 added, 2,081 resized       +0.136 ns
   2.0      456,080            48.90%        new layout; 3,354 um2 spare    +0.308 ns

Release 2.0 synthesizes to 324,549 um2 of cells against release 1.4's 323,080 (+1,469 um2 for the budget,
its count and the read select), and its spare cells take 3,354 um2. The flow gave no area back: repair, the
clock tree and hold repair on the new arrangement added 22,337 um2 over release 1.4's growth, so the routed
utilization is 2.9 points over the floorplan check's bound (run *Area ledger*).

Track at the iteration limit
----------------------------

``make perf-limit`` on the release RTL, the workload at ITER_LIMIT 31 without a budget:

.. code-block:: none

   core_clk 12.5 ns:  PERF_POINT 5, PERF_ITER 2841, PERF_TRACK 88079, irq_pose_done 88084 cycles after the
                      frame's last transfer (1.101 ms)
   core_clk 10 ns:    the same cycles (0.881 ms)

With the specification's budget the interrupt comes after 79,561 cycles at 80 MHz (0.995 ms) and
the limit stop after 31 iterations at 88,084 cycles (0.881 ms) at 100 MHz, within the guidance loop's 1 ms.

Open
----

- The routed utilization is 48.90% against the floorplan check's bound of 46.00% (pending row
  ``check_floorplan_routed``; run *Area ledger*).
- Requirement 6: median 12.8%, 95th percentile 56.6%, WNS gap -0.772 ns against 10%, 25% and 0.3 ns
  (pending row ``rc_correlation``). The gap, met on release 1.4, now misses too: the global route's
  estimate of the detoured nets in the overflowed band is far longer than their routed wire.
- The clock tree has 14.4 levels on average and 17 at most, with 5.86 ns of insertion at ss.
- The sign-off command still lists survivors 21, 23 and 30, which ``make mutant-formal`` proves harmless,
  and the equivalence checker's mutant proofs end without an answer (run *Mutant proofs*).
- 22 of the 72 port 1 address pins lie beyond their macro's tie cell and keep the shared tie net (up to
  0.24 ns of slew at ss), listed as macro pins.
