Release 1.0
===========

Release 1.0 was built from a fresh clone of commit 000d5e8 with an empty build folder: ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt every stage from synthesis to GDS (4 layout threads, 16 minutes for the build,
the whole sign-off and the project's own checks), and ``signoff run signoff/kearney_icp.toml --release`` was
then run on the same build. The layout equals that of build G of *RC correlation on one netlist*, byte for
byte in its final DEF, since the flow is deterministic and the commits between them changed no layout input.

Sign-off
--------

The whole sign-off of ``make signoff``:

.. code-block:: none

   PASS  lock, design, size, structure, bench, grid, crossings, placement, macros, antenna, equiv, parasitics,
         electrical, corners, slack, coverage, clocks, constrained, exceptions, sdc, routing, gatesim,
         mutants, power, ir, lvs, rtl, drc, goals
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_point_interval_cycles=5 bench_iteration_cycles=2841 bench_pose_latency_cycles=56833
            synth_cells=32294 die_area_um2=3.4225e+06 core_area_um2=3.3319e+06 cell_area_um2=4.0988e+05
            wire_length_um=2.7935e+06 power_mw=127.7 period_ns=12.5 setup_slack_ns=1.2921
            hold_slack_ns=0.10235
   SIGNOFF PASS kearney_icp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run, with the release bars, on the same build:

.. code-block:: none

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kearney_icp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Other figures of the run: setup +1.292 ns at ss, +5.127 ns at tt and +5.219 ns at ff in func, +4.192 ns at ss
in shift (``scan_in[4]``); hold +0.102 ns at ff; core clock latency 4.66 to 5.09 ns at ss (mean 4.89 ns),
0.43 ns of skew, 0.057 ns of port skew; clock slew 133 ps at tt; static IR drop 0.48% (8.58 mV) at the
``u_voxel_index.u_ram_0`` macro; power 127.7 mW at tt on the workload; coverage 100% of lines and 99.31% of
branches; mutants 27 of 30 caught, and 20 of 20 in control logic; 0 router and DRC violations, LVS clean;
the outline goal met (die 3,422,501 um2).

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
     - utilization 43.5% placed and 45.6% routed, keep-outs, pin sides, orientation, chains, layers
     - pass
   * - clock report
     - core 4.57 / 4.73 / 4.98 ns at ss (min, mean, max), skew 0.41 ns
     - pass
   * - stage margins (requirement 7)
     - worst loss -0.259 ns at global route against 0.5 ns; no endpoint under 1 ns at the earlier stages
     - pass
   * - RC correlation (requirement 6)
     - median 30.9%, 95th percentile 125.2%, WNS gap -0.312 ns (limits 10%, 25%, 0.3 ns); layer agreement 0.78
     - fail
   * - hand-off views
     - ports agree; each timing model's 532 figures of 135 ports within 10 ps; abstract agrees with the GDS
     - pass

``make signoff`` therefore ends with an error on ``rc-correlation``, which stands in ``signoff/pending`` with
these figures. The block is not signed off. The sign-off command's own pending list was empty.

Scan ports
----------

Hold repair now keeps the input port buffers at their size. The worst scan port path in shift at ss is
``scan_in[4]`` to ``u_intake.s1_depth_q[14]``, with +4.192 ns of slack against the 12.5 ns crossing bound
(B6: +4.41 ns): its port buffer stayed a clkbuf_4 and hold repair put a 1.32 ns delay cell behind it.

Not run or not checked
----------------------

The timing models' ``core_rst_n`` setup arc is reported, not compared, since the block bounds that port only
by a maximum delay that ignores clock latency (about 4.1 ns optimistic at ss). Figures through the SRAM
macros rest on their typical-only view and are estimates. The mutant proofs (``make mutant-formal``) and the
equivalence attempts (``make mutant-proofs``) are not part of ``make signoff`` and were run on their own.

The sign-off command's notes on this run, which say what its checks left out: DRC did not check density;
DRC and LVS take the SRAM macros as black boxes; the RTL equivalence rests 462 of 17,572 compare points on
20,000 random cycles rather than a proof, compares with ``scan_en`` and ``scan_mode`` at 0 and leaves the
scan outputs out; crossings checks structure only; shift mode was not searched for crossings; power leaves
out glitches, and the macros' power (8 mW each) and so the IR drop are estimates; the router's checker skips
some LEF58_ENCLOSURE rules; nets with a non-default rule were held to the LEF's spacing; 15 mutants were set
aside by the command's rule and redrawn.
