Release 1.1
===========

Release 1.1 was built from a fresh clone of commit fb11ecf with an empty build folder: ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt every stage from synthesis to GDS (4 layout threads, 25 minutes for the build,
the whole sign-off and the project's own checks, beside a CI run), and ``signoff run
signoff/kearney_icp.toml --release`` was then run on the same build. It adds to release 1.0 the layer plan
for long nets, the band's rail connections and the planned core reset tree (runs *Layer plan for long nets*
and *Core reset tree*), timing models without an arc for ``core_rst_n``, and the iteration limit cases. The
RTL is unchanged. The layout equals that of build H5 of *Layer plan for long nets*, byte for byte in its final
DEF.

Sign-off
--------

The clone lay outside the folder that holds the specification's locked limits, so the sign-off of ``make
signoff`` could not compare them and marked the lock as not applicable; its lock line below gives that
reason in the project's words, not as the command printed it, since the printed line named the folder. The
release run was made with the limits in place, and compared them:

.. code-block:: none

   PASS  design, size, structure, grid, bench, crossings, macros, antenna, placement, parasitics,
         electrical, corners, slack, equiv, coverage, clocks, constrained, exceptions, sdc, gatesim, routing,
         power, mutants, ir, lvs, rtl, drc, goals
   N/A   lock         (the locked limits were not beside the checkout, so nothing was compared)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_point_interval_cycles=5 bench_iteration_cycles=2841 bench_pose_latency_cycles=56833
            synth_cells=32294 die_area_um2=3.4225e+06 core_area_um2=3.3319e+06 cell_area_um2=4.1341e+05
            wire_length_um=2.8041e+06 power_mw=127.34 period_ns=12.5 setup_slack_ns=1.3143
            hold_slack_ns=0.096206
   SIGNOFF PASS kearney_icp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The release run, with the release bars, on the same build:

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kearney_icp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Other figures of the run: setup +1.314 ns at ss, +4.906 ns at tt and +5.062 ns at ff in func, +3.797 ns at ss
in shift (``scan_in[0]``); hold +0.096 ns at ff; reset recovery +7.201 ns at ss in func; port skew 0.103 ns
on ``core_clk``; clock slew 118 ps at tt; static IR drop 0.52% (9.41 mV) on VPWR and 0.60% (10.8 mV) on
VGND; power 127.3 mW at tt on the workload; coverage 100% of lines and 99.31% of branches; mutants 27 of 30
caught, and 20 of 20 in control logic; 0 router and DRC violations, LVS clean; the outline goal met (die
3,422,501 um2).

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
     - utilization 43.3% placed and 45.9% routed, keep-outs, pin sides, orientation, chains, layers
     - pass
   * - clock report
     - core 4.83 / 4.96 / 5.22 ns at ss (min, mean, max), skew 0.39 ns; core reset tree of 1,114 pins at
       depth 5, 3.31 / 3.43 / 3.58 ns at ss, spread 0.27 ns
     - pass
   * - stage margins (requirement 7)
     - the one endpoint under 1 ns at global route gained 0.651 ns on extraction; none under 1 ns earlier
     - pass
   * - RC correlation (requirement 6)
     - median 18.6%, 95th percentile 48.4%, WNS gap -0.434 ns (limits 10%, 25%, 0.3 ns); layer agreement 0.96
     - fail
   * - hand-off views
     - ports agree; each timing model's 532 figures of 135 ports within 10 ps, ``core_rst_n`` without arcs;
       abstract agrees with the GDS
     - pass

``make signoff`` therefore ends with an error on ``rc-correlation``, which stands in ``signoff/pending`` with
these figures after its fourth attempt. The block is not signed off. The sign-off command's own pending list
was empty.

The flow's setup slack at ss was +1.712 ns after placement, +1.329 ns after the clock tree, +0.962 ns after
global routing and +1.396 ns on extraction of the detailed route, which the ECO left unchanged. The global
route ended with 653 gcell edges over the adjusted capacity, none over the tracks.

Not run or not checked
----------------------

Figures through the SRAM macros rest on their typical-only view and are estimates. The mutant proofs (``make
mutant-formal``) and the equivalence attempts (``make mutant-proofs``) are not part of ``make signoff``; the
proofs passed on their own in the run of *Mutant proofs and the solver's cycle count*. The sign-off command
still lists the iteration-cycle maximum mutant as a survivor, since it does not read those proofs.

The sign-off command's notes on this run, which say what its checks left out: DRC did not check density;
DRC and LVS take the SRAM macros as black boxes; the RTL equivalence rests 461 of 17,572 compare points on
20,000 random cycles rather than a proof, compares with ``scan_en`` and ``scan_mode`` at 0 and leaves the
scan outputs out; crossings checks structure only; shift mode was not searched for crossings; power leaves
out glitches, and the macros' power (8 mW each) and so the IR drop are estimates; the router's checker skips
some LEF58_ENCLOSURE rules; nets with a non-default rule were held to the LEF's spacing; ``core_rst_n`` is
timed by a maximum delay alone; 15 mutants were set aside by the command's rule and redrawn.

The build with the band's rail stacks staggered (H6 of *Layer plan for long nets*) failed the DRC check on
a contact that the router put over a cell's own contact. Release 1.1's build has no such fault, but the
flow has no check that would find one before sign-off.
