Release 1.5
===========

Release 1.5 was built from a fresh clone of commit 952b4ea with an empty build folder, placed beside the
specification's locked limits. It is release 1.4's layout, rebuilt by the unchanged stages, with the track
cycle budget brought in as a functional ECO (run record *Track cycle budget ECO*). The recipe of ``make
signoff`` was run step by step on that build: ``make gds``, the sign-off command on the base with
``--record``, the base's own checks, ``make eco-gds``, the ECO's own checks, and the sign-off command on the
ECO with ``--record``; then both at the 100 MHz grade with ``--record``, and the release runs (``--release``,
own output folders). The sign-off command refuses ``--record`` and ``--release`` in one run, so each
configuration and grade takes two runs. 4 layout threads. Later commits add only records and documents.

The base
--------

``make gds`` rebuilt release 1.4's database in 258 s. Its final DEF is that of release 1.4 (the stages'
inputs are those of commit 00d4e9b).

.. code-block:: none

   signoff run signoff/kearney_icp.toml --record (14.2 minutes)
   PASS  lock, design, size, structure, grid, bench, macros, crossings, placement, antenna, parasitics,
         electrical, corners, slack, equiv, coverage, exceptions, clocks, constrained, sdc, gatesim,
         mutants, routing, power, ir, lvs, rtl, drc, goals
   figures: bench_pose_latency_cycles=56833 synth_cells=34885 power_mw=88.949 setup_slack_ns=2.7954
            hold_slack_ns=0.079518
   SIGNOFF PASS kearney_icp-80: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal release 1.4's. The base's own checks on the same build: X check, scan shift of the final
netlist, floorplan (placed and routed, 45.99%), clocks, stage margins (0.390 and 0.175 ns against 0.5 ns)
and views pass; the RC correlation fails as listed (13.2% median, 42.0% 95th percentile).

The ECO
-------

``make eco-gds`` (240 s): synthesis of the patched copy, ``eco/cones.py``, ``eco/eco.tcl``, the final stage
and GDS.

.. code-block:: none

   registers changed: 36, added: 20, removed: 0
   cone cells brought in: 181 (134 base nets taken, 8 through a new inverter)
   eco: 1805 of 4985 candidates sized down, 4179.01 um2 given back against 5325.97 needed
   eco: 683 cells added, 38 removed, 1797 resized, 0 moved, net area 1004.71 um2

Sign-off at 80 MHz (14.9 minutes):

.. code-block:: none

   PASS  lock, design, size, structure, grid, bench, macros, crossings, placement, antenna, parasitics,
         equiv, corners, slack, coverage, exceptions, clocks, constrained, sdc, frozen, gatesim, mutants,
         routing, power, ir, lvs, rtl, drc
   FAIL  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 7 pins over; worst sram_driver_10/A 1.982 ns (at most 1.5),
              u_intake.pt_x_q[13]$_DFF_P_/SCD 1.975 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_intake.pt_x_q[10]$_DFF_P_/Q 135 fF (at most
              102.5), u_regs.result_iterations_q[3]$_DFFE_PP0P_/Q 120.6 fF (at most 115.4)
         (the same in shift)
   FAIL  goals        9 of 10 items passed
         fail cells_added: 683 (at most 402)
   PASS  frozen       8 of 8 items passed  (cells_added 683, cells_removed 38, cells_resized 1797,
                                           cells_moved 0, nets_rerouted 7481)
   PASS  mutants      28 of 30, control 20 of 20
   figures: bench_budget_irq_cycles=79561 synth_cells=34590 power_mw=88.987 setup_slack_ns=2.5081
            hold_slack_ns=0.069641
   SIGNOFF FAIL kearney_icp-eco-80 (not signed off): 28 passed; failed: electrical, goals

Sign-off at 100 MHz (14.3 minutes): the same checks pass and fail, with the ECO's setup goal missed too.

.. code-block:: none

   FAIL  electrical   15 of 19 items passed  (the same 7 slew and 2 load misses)
   FAIL  goals        8 of 10 items passed
         fail setup_slack_func_ss_100C_1v60_ns: 0.008122 (at least 0.25)
         fail cells_added: 683 (at most 402)
   figures: bench_budget_irq_cycles=88084 power_mw=94.062 setup_slack_ns=0.008122 hold_slack_ns=0.069641
   SIGNOFF FAIL kearney_icp-eco-100 (not signed off): 28 passed; failed: electrical, goals

At 10 ns the worst ECO paths are the register read select's (``u_bridge.rdata_q``), as in release 1.4,
now +0.008 ns against the base's +0.295 ns: gates on their side paths were sized down for area while keeping
0.5 ns at 10 ns in the flow's reading, and on this database the flow reads them about 0.5 ns better than
sign-off (0.28 ns on release 1.4).

The project's own checks on the ECO's database:

.. code-block:: none

   make eco-xcheck                    PASS
   make eco-scan-shift                PASS  chains 715/715/715/715/715/714/714/714, each out after its length
   make eco-check-floorplan-routed    FAIL  utilization 46.11% (cell area 430,019.92 um2), bound 46.00%
   make eco-clocks                    PASS
   make eco-stage-margins             PASS  (release 1.4's stage estimates against the ECO's extraction)
   make eco-views                     PASS  views built from the ECO's database and checked

Release runs
------------

``signoff run signoff/kearney_icp_eco.toml --release`` on the same build (16.7 minutes):

.. code-block:: none

   FAIL  electrical   15 of 19 items passed  (the same 7 slew and 2 load misses)
   FAIL  goals        9 of 10 items passed
         fail cells_added: 683 (at most 402)
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL kearney_icp-eco-80 (not signed off): 29 passed; failed: electrical, goals

``signoff run signoff/kearney_icp.toml --release`` on the same build: SIGNOFF PASS kearney_icp-80, 30
passed, record 18 of 18. The release runs at the 100 MHz grade were not run; only the ``--record`` runs judged that grade.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.4 (the base)
     - ECO, 80 MHz
     - ECO, 100 MHz
   * - Setup at ss, 80 MHz / 100 MHz
     - +2.795 / +0.295 ns
     - +2.508 ns
     - +0.008 ns
   * - Setup at tt and ff
     - +5.096, +5.179 / +3.252, +3.747 ns
     - +5.103, +5.190 ns
     - +2.883, +3.591 ns
   * - Shift setup at ss
     - +4.365 / +1.865 ns
     - +3.928 ns
     - +1.428 ns
   * - Hold, worst
     - +0.080 ns
     - +0.070 ns
     - +0.070 ns
   * - Power on the workload
     - 88.95 / 94.01 mW
     - 88.99 mW
     - 94.06 mW
   * - IR drop on VPWR
     - 0.41% / 0.48%
     - 0.41%
     - 0.48%
   * - Interrupt on the budget workload
     - 88,084 cycles, no budget
     - 79,561 cycles (28 iterations, budget stop)
     - 88,084 cycles (31, limit stop)
   * - Cells synthesized
     - 34,885
     - 34,590 (patched)
     - same
   * - Cells added, removed, resized, moved
     - n/a
     - 683, 38, 1,797, 0; 7,481 nets routed again
     - same layout
   * - Routed utilization (floorplan check)
     - 45.99%
     - 46.11%
     - same layout
   * - Scan chains
     - 7 x 712, 1 x 713
     - 5 x 715, 3 x 714
     - same layout
   * - Mutants, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

What failed, and why
--------------------

- Electrical at the slow corner: seven pins over the 1.5 ns slew and two over their load limits. Two
  causes. The patch adds loads to base registers that repair holds at their size
  (``u_regs.result_iterations_q[3]`` now drives the new result status cone), and the area given back took
  some scan flip-flops and drivers to their smallest drive, whose long nets then miss the limits at sign-off
  although the flow's own count of violations did not rise. Build E9 of the run record, with no register
  down-sized and repair of slew and load at a 20% margin afterwards, left three pins over but missed the
  clock slew at tt and the area.
- Added cells: 683 against the goal of 402, twice the patch's own 201 cells. The patch's sources and sinks
  lie up to 1.4 mm apart, and the buffers that repair needs on those links are most of the count. Seven
  builds (placement by mean, by loads, by groups, by the placer; repair by sizing first) are recorded; the
  fewest, 521, missed setup.
- Routed utilization: 46.11% against the floorplan check's 46.00%. Down-sizing that keeps 0.5 ns on every
  path through a down-sized gate gave back 4,179 um2 of the 5,326 um2 needed. Build E6, which kept only the
  worst slack, met the area (45.97%) but read +2.494 ns at 80 MHz, under the ECO's +2.5 ns goal, because the
  flow reads the register read select about 0.28 ns better than sign-off.

Mutants
-------

On the ECO's sources 28 of 30 mutants are caught, and 20 of 20 in control logic, by the twelve runs alone.
The two survivors are release 1.4's: bit 3 of the iteration-cycle maximum in ``control`` and the solver's
start condition, both shown harmless by the mutant proofs (``make mutant-formal``, run record *Mutant
proofs and the solver's cycle count*), which were not run again for this release.

Not run
-------

- Requirement 6's RC correlation was measured on the base (it stays pending); on the ECO, stage margins were
  judged against the ECO's extraction with release 1.4's stage estimates.
- The mutant proofs of earlier releases were not run again.
