Release 1.3
===========

Release 1.3 was built from a fresh clone of commit ee054b2 with an empty build folder, placed beside the
specification's locked limits so that the sign-off compares them. ``make signoff SIGNOFF_FLAGS=--record``
rebuilt every stage from the technology set-up to GDS (4 layout threads) and ran the sign-off command at 80 MHz
and the project's own checks in 22.5 minutes, using at most 7.2 GB. ``signoff run signoff/kearney_icp.toml
--release`` was then run on the same build with its own output folder. The same build was signed off at the
100 MHz grade by ``make signoff-100 SIGNOFF_FLAGS=--record`` and ``signoff run signoff/kearney_icp.toml -D
grade=100 --release``. The release adds to release 1.2 the 100 MHz grade of the same layout (run *100 MHz
grade*): the band's kept rail stacks moved off the west mouth, a synthesis margin of 0.5 ns, stages that aim at
10.5 ns and an ECO stage that repairs at 10 ns. The RTL and the testbench are unchanged. The final DEF is byte
for byte that of builds R13A and V105.

Sign-off at 80 MHz
------------------

``make signoff``:

.. code-block:: none

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design, size, structure, bench, grid, crossings, macros, placement, antenna, parasitics, equiv,
         electrical, slack, corners, coverage, constrained, clocks, exceptions, sdc, routing, mutants, power,
         gatesim, ir, lvs, rtl, drc, goals
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_point_interval_cycles=5 bench_iteration_cycles=2841 bench_pose_latency_cycles=56833
            synth_cells=34543 die_area_um2=3.4225e+06 core_area_um2=3.3319e+06 cell_area_um2=4.1229e+05
            wire_length_um=2.504e+06 power_mw=126.61 period_ns=12.5 setup_slack_ns=2.8465
            hold_slack_ns=0.096458 timed_endpoints=25803 exceptions=8 excepted_endpoints=2714 max_delays_ns=12.5
   SIGNOFF PASS kearney_icp-80: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run, with the release bars, on the same build (12 minutes, notes as above):

.. code-block:: none

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kearney_icp-80: 30 passed; not applicable: frozen, rebuilt, levels, faults

Other figures of the run: setup +2.847 ns at ss, +5.163 ns at tt and +5.250 ns at ff in func, +4.439 ns at ss
in shift (``scan_in[2]``), recovery +7.167 ns at ss, hold +0.096 ns, port skew 0.053 ns, static drop 0.51% on
VPWR (9.21 mV) and 0.48% on VGND (8.64 mV) at 126.6 mW with 8 mW for each macro, 0 DRC violations.

Sign-off at 100 MHz
-------------------

``make signoff-100 SIGNOFF_FLAGS=--record`` on the same build (11 minutes, the same notes as at 80 MHz):

.. code-block:: none

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design, size, structure, bench, grid, crossings, macros, placement, antenna, parasitics, equiv,
         electrical, slack, corners, coverage, constrained, clocks, exceptions, sdc, routing, mutants, power,
         gatesim, ir, lvs, rtl, drc, goals
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_point_interval_cycles=5 bench_iteration_cycles=2841 bench_pose_latency_cycles=56834
            synth_cells=34543 die_area_um2=3.4225e+06 core_area_um2=3.3319e+06 cell_area_um2=4.1229e+05
            wire_length_um=2.504e+06 power_mw=141.28 period_ns=10 setup_slack_ns=0.34654
            hold_slack_ns=0.096458 timed_endpoints=25803 exceptions=8 excepted_endpoints=2714 max_delays_ns=10
   SIGNOFF PASS kearney_icp-100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The grade's release run, with the release bars, on the same build (11 minutes):

.. code-block:: none

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kearney_icp-100: 30 passed; not applicable: frozen, rebuilt, levels, faults

Other figures of the grade: setup +0.347 ns at ss (``u_bridge.reg_addr_q[15]`` to ``u_bridge.rdata_q[3]``,
the register read select), +3.192 ns at tt and +3.740 ns at ff in func, +1.939 ns at ss in shift, recovery
+4.667 ns at ss, hold +0.096 ns, static drop 0.61% on VPWR (11.1 mV) and 0.58% on VGND (10.5 mV) at 141.3 mW,
from the bench's workload at 10 ns. The bench's 12 runs pass at 10 ns, with 56,834 cycles of pose latency,
one more than at 12.5 ns, because the interrupt crosses into the 20 ns fabric clock, which spans more core
cycles at 10 ns.

Own checks
----------

On the same build, ``make signoff`` ran the project's own checks. All pass but the RC correlation:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Result
   * - X check (``make xcheck``)
     - BENCH PASS, no control output unknown after reset
   * - Scan shift of the final netlist
     - BENCH PASS through all 8 chains of 711 flip-flops
   * - Floorplan, placed and routed
     - PASS; utilization 43.55% placed, 45.82% routed
   * - Clock and reset report
     - core_clk at ss 4.978 / 5.110 / 5.368 ns (min / mean / max), skew 0.390 ns; reset tree of 1,114 pins
       in five levels
   * - Stage margins (requirement 7)
     - PASS; largest losses 0.026 ns (placement), 0.285 ns (clock tree), 0.157 ns (global route), against
       1.0, 0.5 and 0.5 ns
   * - RC correlation (requirement 6)
     - FAIL, pending: median 11.2%, 95th percentile 39.9%, WNS gap -0.155 ns (met)
   * - Views
     - built; 532 figures of 135 ports agree at each corner, the abstract agrees with the GDS

``make perf-limit`` was not part of the run. On the RTL it fails as listed in ``signoff/pending``: the
testbench's own latency check is one cycle off on a 31-iteration track, while every register read equals the
model.

Notes of the command
--------------------

The command's notes say what it left out or estimated. Paths and power through the SRAM macros rest on their
typical-only view, and the macros are black boxes in LVS and DRC density was not checked. The 90 listed SRAM
pins are held to the SDC's limits in place of their own. Power leaves out glitches. Both netlist comparisons
hold scan_en and scan_mode at 0, and the one against the RTL rests 462 of 17,572 compare points
(``u_accumulator.cross_q`` and others) on 20,000 random cycles, not on a proof. The crossings check is
structural, and the shift mode was not searched for crossings. The router's checker skips some LEF58
enclosure rules. Mutants: 15 were set aside by rule without proof, and three survive (bit 3 of
``u_control.iter_max_q``, ``!solve_start`` in the solver's multiplier pipe, and the reset of
``u_bridge.ack_q``), within the bars of 26 of 30 and 14 of 20.
