Release 1.4
===========

Release 1.4 was built from a fresh clone of commit 00d4e9b with an empty build folder, placed beside the
specification's locked limits so that the sign-off compares them. ``make signoff SIGNOFF_FLAGS=--record``
rebuilt every stage from the technology set-up to GDS (4 layout threads) and ran the sign-off command at 80 MHz
and the project's own checks in 20.7 minutes, using at most 7.1 GB. ``signoff run signoff/kearney_icp.toml
--release`` was then run on the same build with its own output folder, and the same build was signed off at
the 100 MHz grade by ``make signoff-100 SIGNOFF_FLAGS=--record`` and ``signoff run signoff/kearney_icp.toml -D
grade=100 --release``. The release adds to release 1.3 the clock gating of run *Power recovery*: the SRAM
wrapper's gated port 0 clock, held port 1 clock and gated read data register, gates for the register groups
of the registers unit and the accumulator, clock gates placed at their loads, and recovery of spare slack as
area at the clock tree and the global route. The final DEF is byte for byte that of build S5c. Later commits
add only records and documents.

Sign-off at 80 MHz
------------------

``make signoff``:

.. code-block:: none

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design, size, bench, structure, grid, macros, crossings, antenna, parasitics, electrical,
         placement, corners, slack, equiv, coverage, constrained, clocks, exceptions, sdc, gatesim, routing,
         power, ir, mutants, lvs, rtl, drc, goals
   PASS  mutants      2 of 2 items passed, 293 s
         note: all: 90.0% by the design's own bench alone, which is what binds at a release
         note: control: 95.0% by the design's own bench alone, which is what binds at a release
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_point_interval_cycles=5 bench_iteration_cycles=2841 bench_pose_latency_cycles=56833
            synth_cells=34885 die_area_um2=3.4225e+06 core_area_um2=3.3319e+06 cell_area_um2=4.1383e+05
            wire_length_um=2.5002e+06 power_mw=88.949 period_ns=12.5 setup_slack_ns=2.7954
            hold_slack_ns=0.079518 timed_endpoints=25881 exceptions=8 excepted_endpoints=2716 max_delays_ns=12.5
   SIGNOFF PASS kearney_icp-80: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run, with the release bars, on the same build (12 minutes):

.. code-block:: none

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kearney_icp-80: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals check judges the implementation's own power bound of 95 mW along with the specification's
throughput and outline goals. Mutants: 27 of 30 caught in the whole design and 20 of 20 in the control
set. The control set's survivor 97 (the configuration block's write condition stuck at 1) is caught only by
the extra bench of a core reset after a register write, which the release bars do not count, so the control
set reads 95% (19 of 20) there.

Sign-off at 100 MHz
-------------------

.. code-block:: none

   figures: bench_point_interval_cycles=5 bench_iteration_cycles=2841 bench_pose_latency_cycles=56834
            synth_cells=34885 die_area_um2=3.4225e+06 core_area_um2=3.3319e+06 cell_area_um2=4.1383e+05
            wire_length_um=2.5002e+06 power_mw=94.014 period_ns=10 setup_slack_ns=0.29536
            hold_slack_ns=0.079518 timed_endpoints=25881 exceptions=8 excepted_endpoints=2716 max_delays_ns=10
   SIGNOFF PASS kearney_icp-100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and with the release bars (10 minutes): ``PASS record 18 of 18``, ``SIGNOFF PASS kearney_icp-100: 30 passed``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - 80 MHz
     - 100 MHz
   * - Setup, func, ss / tt / ff
     - +2.795 / +5.096 / +5.179 ns
     - +0.295 / +3.252 / +3.747 ns
   * - Setup, shift, ss
     - +4.365 ns
     - +1.865 ns
   * - Recovery, func, ss
     - +7.115 ns
     - +4.615 ns
   * - Hold, worst of every mode and corner
     - +0.080 ns
     - +0.080 ns
   * - Static IR drop, VPWR / VGND
     - 0.408% (7.34 mV) / 0.378% (6.80 mV)
     - 0.480% (8.64 mV) / 0.457% (8.22 mV)
   * - Power on the workload
     - 88.95 mW (goal 95)
     - 94.01 mW (goal 102)
   * - Port skew at ss
     - 0.045 ns
     - 0.045 ns

The worst setup path at both grades runs from ``u_bridge.reg_addr_q[6]`` to ``u_bridge.rdata_q[13]``, the
register read select. At 10 ns it leaves +0.295 ns, 5 ps under the +0.30 ns that the power recovery aimed to
keep (run *Power recovery*).

Project checks on the same build
--------------------------------

.. code-block:: none

   X check, scan shift of the final netlist          BENCH PASS
   floorplan, placed                                  utilization_pct: 44.14   check_floorplan: PASS
   floorplan, routed                                  utilization_pct: 45.99   check_floorplan: PASS
   stage margins      5_cts 0.390 of 0.500 ns, 6_groute 0.175 of 0.500 ns     STAGE MARGINS PASS
   RC correlation (flow)   median 13.2 %, 95th percentile 42.0 %, WNS gap -0.061 ns   FAIL
   check_views: 135 ports, the LEF and 3 Liberty files agree with the netlist
   check_timing_model: 532 figures of 135 ports agree (each corner)
   check_abstract: the abstract agrees with the layout

The clock report of the final database:

.. code-block:: none

   core_clk   tree  clock pins  5600  levels 13.0 / 15 (mean / max)  buffers and inverters 439, 49 of them driving one pin  gates 25
   core_clk   slow  registers  5584  insertion 4.969 / 5.137 / 5.225 ns (min / mean / max)  skew 0.256 ns
   core_clk   fast  registers  5584  insertion 1.772 / 1.862 / 1.901 ns (min / mean / max)  skew 0.130 ns
   fabric_clk slow  registers   113  insertion 1.145 / 1.151 / 1.156 ns (min / mean / max)  skew 0.011 ns

The global route leaves 600 gcells over the adjusted capacity, none over the tracks, in the band between x
1,200 and 1,600 um (``runs/images/congestion_release_1_4.png``). Requirement 6 stays pending
(``signoff/pending``) with the figures above, so ``make signoff`` ends with an error on that own check alone.

Power by class
--------------

``make power-breakdown`` on the two sign-off runs:

.. code-block:: none

   class                         instances     80 MHz    100 MHz
   SRAM macros                           8     5.290      6.324
   flip-flops                        5,697     7.682      9.229
   latches                              16     0.016      0.017
   clock gates                          25     0.104      0.127
   clock buffers and inverters       1,138     6.541      7.934
   other cells                     130,599     5.316      6.383
   instance table                  137,483    24.949     30.014
   not in the instance table                  64.000     64.000

Not run or not met
------------------

- Requirement 6, as above.
- ``make perf-limit`` was not run again. The RTL's cycle counts are those of release 1.3 (bench figures above),
  and the testbench's own interrupt-latency check still fails it, as listed in ``signoff/pending``.
- The mutant proofs were not run again.
- Setup at 10 ns is 5 ps under the power recovery's +0.30 ns aim (above).
