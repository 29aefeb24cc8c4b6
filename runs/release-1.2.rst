Release 1.2
===========

Release 1.2 was built from a fresh clone of commit 4ccd065 with an empty build folder, placed beside the
specification's locked limits so that the sign-off compares them. ``make signoff SIGNOFF_FLAGS=--record``
rebuilt every stage from the technology set-up to GDS (4 layout threads) and ran the sign-off command and the
project's own checks in 23.5 minutes, using at most 6.7 GB. ``signoff run signoff/kearney_icp.toml
--release`` was then run on the same build with its own output folder. The release adds to release 1.1 the
forecast of extraction at the global route with factors fitted on release 1.1 (run *Forecast of
extraction*), the cells' contacts under li1 pins in the cell LEF (run *Contacts under li1 pins*), and macros
taken from ``design.json`` rather than named in the flow. The RTL is unchanged. The final DEF is byte for
byte that of builds R12A and R12C.

Sign-off
--------

``make signoff``:

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design, size, grid, structure, bench, crossings, placement, antenna, macros, parasitics,
         electrical, corners, slack, equiv, coverage, constrained, clocks, exceptions, sdc, mutants, routing,
         power, gatesim, ir, lvs, rtl, drc, goals
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_point_interval_cycles=5 bench_iteration_cycles=2841 bench_pose_latency_cycles=56833
            synth_cells=32294 die_area_um2=3.4225e+06 core_area_um2=3.3319e+06 cell_area_um2=4.0788e+05
            wire_length_um=2.7932e+06 power_mw=128.4 period_ns=12.5 setup_slack_ns=1.3569
            hold_slack_ns=0.09916 timed_endpoints=25803 exceptions=8 excepted_endpoints=2714 max_delays_ns=12.5
   SIGNOFF PASS kearney_icp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run, with the release bars, on the same build:

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kearney_icp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Other figures of the run: setup +1.357 ns at ss, +5.028 ns at tt and +5.154 ns at ff in func, +4.297 ns at ss
in shift (``scan_in[7]``); hold +0.099 ns at ff; reset recovery +7.145 ns at ss in func; port skew 0.062 ns
on ``core_clk``; clock slew 103 ps at tt; static IR drop 0.48% (8.57 mV) on VPWR and 0.63% (11.3 mV) on
VGND; power 128.4 mW at tt on the workload; 32,284 logic cells in the layout (32,294 synthesized); coverage 100%
of lines and 99.31% of branches; mutants 27 of 30 caught, and 20 of 20 in control logic; 0 router and DRC
violations, LVS clean; the outline goal met (die 3,422,501 um2).

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Result
     - Verdict
   * - four-state X check
     - no control output unknown after reset
     - pass
   * - scan shift of the final netlist
     - 8 chains of 711, 300 bits each, 0 mismatches
     - pass
   * - floorplan, placed and routed
     - utilization 43.3% placed and 45.4% routed, keep-outs, pin sides, orientation, chains, layers
     - pass
   * - clock report
     - core 4.76 / 4.90 / 5.05 ns at ss (min, mean, max), skew 0.29 ns; core reset tree of 1,114 pins at
       depth 5, 3.22 / 3.39 / 3.59 ns at ss, spread 0.37 ns
     - pass
   * - stage margins (requirement 7)
     - no endpoint under 1 ns of slack at any stage
     - pass
   * - RC correlation (requirement 6)
     - median 11.2%, 95th percentile 43.4%, WNS gap +0.149 ns (limits 10%, 25%, 0.3 ns); layer agreement 0.96
     - fail
   * - hand-off views
     - ports agree; each timing model's 532 figures of 135 ports within 10 ps, ``core_rst_n`` without arcs;
       abstract agrees with the GDS
     - pass

``make signoff`` therefore ends with an error on ``rc-correlation``, which stays in ``signoff/pending`` with
these figures after the forecast, its fifth and last attempt. The block is not signed off. The sign-off
command's own pending list was empty.

The flow's setup slack at ss was +1.695 ns after placement, +1.376 ns after the clock tree, +1.423 ns after
global routing and +1.274 ns on extraction of the detailed route, which the ECO left unchanged. The global
route ended with 550 gcell edges over the adjusted capacity (653 on release 1.1), none over the tracks. The
congestion map (``runs/images/congestion_release_1_2.png``) shows the remaining overflow in the band at x
1,200 to 1,900 um and in the columns of the straps that keep their rail connections.

Not run or not checked
----------------------

Figures through the SRAM macros rest on their typical-only view and are estimates. The mutant proofs (``make
mutant-formal``) and the equivalence attempts (``make mutant-proofs``) are not part of ``make signoff`` and
were not run for this release. The sign-off command still lists the iteration-cycle maximum mutant as a
survivor, since it does not read those proofs.

The sign-off command's notes on this run, which say what its checks left out: DRC did not check density;
DRC and LVS take the SRAM macros as black boxes; the RTL equivalence rests 462 of 17,572 compare points on
20,000 random cycles rather than a proof, compares with ``scan_en`` and ``scan_mode`` at 0 and leaves the
scan outputs out; crossings checks structure only; shift mode was not searched for crossings; power leaves
out glitches, and the macros' power (8 mW each) and so the IR drop are estimates; the router's checker skips
some LEF58_ENCLOSURE rules; nets with a non-default rule were held to the LEF's spacing; ``core_rst_n`` is
timed by a maximum delay alone; 15 mutants were set aside by the command's rule and redrawn.
