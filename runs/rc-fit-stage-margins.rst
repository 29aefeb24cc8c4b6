RC fit and stage margins
========================

Requirements 6 and 7 were worked on over ten builds (R1 to R10) from the floorplan to GDS, on the flow of
commit 77adec6 at the estimated outline (4 threads, about two and a half minutes each). They were measured
with ``make rc-correlation stage-margins`` and ``make rc-fit``, and the last build was timed by sign-off with
``signoff run signoff/kearney_icp.toml --only parasitics,slack``. On R10 requirement 7 passes and so does the
WNS part of requirement 6. The wire delay parts of requirement 6 do not.

Causes and changes
------------------

The technology set-up now takes wire resistance from the resistance tables of the extraction rules (met1
1.66 ohm/um, met3 0.23 ohm/um) and capacitance with a neighbour on the next track (met1 0.219 fF/um at the
slow corner). A regression of the extracted final design gives 1.68, 0.25 and 0.228 for the same layers. The
cuts get the kit's nominal resistance in the database at every stage, so the flow's own extraction includes
them. Against sign-off's extraction of the same layout, the flow's wire resistance went from 0.48 to 0.97 of
sign-off's at the median net.

The global route's worst detours were nets that repair added at global routing: the incremental route
placed them around the nets already routed, at up to 3.7 times the routed length. A fresh route of the same
database had none of them. The stage now routes the whole design again after repair. The capacity
adjustments were left as they were: without any adjustment the route was only 1% shorter at the median.

Stages estimate with per-layer RC scaled by factors fitted on this block (``flow/rc_scale.tsv``, written by
``scripts/rc_fit.py solve``), in place of the layout tool's estimate from the extraction rules. Estimates
from placement keep the kit's met2 and met3 values. The fit now also weighs the slack that near-critical
endpoints lose to extraction. The committed factors come from the fit on build R5, whose stages used the
factors of the first fit on R2:

.. code-block:: none

   met1 1.0408 1.0512   met2 0.8187 0.4232   met3 0.8869 1.0000   met4 0.8694 0.8958   cuts 0.9802

The capacitance factor of met2 does not describe the wire: the global route lays about one and a half times
the router's met2 length, and the factor takes that back.

The margins of global and detailed placement were raised to 1.0 ns. Before the tree, port budgets count
from the ideal clock, and afterwards from the registers' mean arrival; the first flip-flops of the intake
scan chains sit up to 0.9 ns off it. The margin of global routing was raised to 0.2 ns, since the router
chooses each net's layers itself. A clock tree margin of 0.4 or 0.6 ns made the later stages worse (R7, R9).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - Build
     - Change
     - Median, 95th, WNS gap
     - Stage margins
     - Final setup, hold
   * - before
     - estimate by the extraction rules
     - 35.8%, 197.8%, -0.248 ns
     - four stages fail
     - -0.041, +0.078 (sign-off)
   * - R1
     - corrected R and C, cut resistance, kit values
     - 35.1%, 169.5%, -0.413 ns
     - three fail
     - +0.010, +0.062 (flow)
   * - R2
     - and a full global route after repair
     - 33.8%, 138.1%, -0.354 ns
     - three fail
     - +0.003 (flow)
   * - R5
     - first fit, margins 1.0, 1.0, 0.2, 0.2, 0.2
     - 34.0%, 105.4%, -0.154 ns
     - clock tree 0.486
     - +0.034 (flow)
   * - R7
     - second fit, clock tree 0.6
     - 33.9%, 123.4%, +0.622 ns
     - two fail
     - -0.758 (flow), shift -0.931 (sign-off)
   * - R10
     - second fit, clock tree 0.2
     - 33.6%, 113.2%, -0.085 ns
     - pass
     - +0.078, +0.103 (sign-off)

Stage margins of R10:

.. code-block:: none

   stage       under missing  over worst loss  margin  verdict  endpoint
   3_place         2       0     0      0.764   1.000  PASS     u_intake.s4_x_low_q[20]$_DFF_P_/SCD
   4_detail        1       0     0      0.764   1.000  PASS     u_intake.s4_x_low_q[20]$_DFF_P_/SCD
   5_cts          14       0     0     -0.001   0.200  PASS     u_intake.s2_depth_q[4]$_DFF_P_/SCD
   6_groute      244       0     0      0.129   0.200  PASS     u_bridge.rdata_q[3]$_DFFE_PP_/D
   7_route        33       0     0      0.000   0.200  PASS     u_transform.low_a_q[24]$_DFF_P_/D

Sign-off of R10 passes every slack item (func setup +0.078 ns, hold +0.103 ns). It fails only on the
pending row for func setup at ss, which no longer fails.

What remains
------------

The wire delay error stays near 34% at the median and 113% at the 95th percentile (limits 10% and 25%). The
router does not keep to the layers of the guides: for long nets the dominant horizontal layer matches the
global route's in about 60% of cases, with or without timing and with the nets routed first, and met1 and met2
carry seven times the resistance of met3 and met4. An estimate that prices every layer of a direction alike
reached 29% and 173%. Holding the long nets to met3 and met4 left over 170,000 router violations after five
iterations. Short nets of many pins also read up to 2.7 times their routed length in the global route.

The stage margin result varies between builds that differ only in the fitted factors (clock tree loss 0.486 ns
on R5, -0.001 ns on R10), so its headroom is small. Hold repair at the clock tree and global routing downsizes
scan input buffers (buf_12 to buf_1 on R7), which cost 0.93 ns in sign-off's shift mode on that build. The
global route still reports about 12,000 gcell edges over the adjusted capacity. The flow's extraction reads
12% more capacitance than sign-off's on the median net, mostly on nets under 50 um; on nets over 200 um the
two agree within 3%. The fit was not repeated on R10.
On the merged flow
------------------

The same changes, joined with the ECO stage and the fixed outline, were built once more from synthesis to
GDS (B6, on the commit that follows 101ed9f) and measured with ``make rc-correlation stage-margins``
and ``signoff run --only electrical,slack,clocks``:

.. code-block:: none

   flow: build/rc/6_groute_flow against build/rc/9_final_extracted
   nets over 200 um: 3940 timed, 6 untimed; median signed error -18.4 %, summed delay ratio 0.765
   wire delay error, median of |error|                  31.3 %  limit   10 %  FAIL
   wire delay error, 95th percentile of |error|        100.9 %  limit   25 %  FAIL
   setup WNS, estimate minus extracted               -0.460 ns  limit 0.3 ns  FAIL

   stage       under missing  over worst loss  margin  verdict  endpoint
   3_place         0       0     0      0.000   1.000  PASS     -
   4_detail        0       0     0      0.000   1.000  PASS     -
   5_cts           0       0     0      0.000   0.200  PASS     -
   6_groute      242       0     0      0.081   0.200  PASS     u_solver.a_q[20]$_DFF_P_/D
   7_route        12       0     0      0.000   0.200  PASS     u_transform.low_b_q[24]$_DFF_P_/D

Sign-off setup at ss is +0.754 ns and hold +0.103 ns. The global-route estimate is now pessimistic, by
0.46 ns at the worst endpoint. A fit on B6 (``make rc-fit``) moved no factor by more than a few percent and
gave 31.4%, 97.8% and -0.298 ns, so the committed factors were kept. Requirement 6 stays open with these
figures. Three approaches were tried for its wire delay parts (the corrected tables with a fit, a fresh
global route after repair, and an estimate that prices the layers of one direction alike), and a fourth,
holding long nets to met3 and met4, did not route. The cause is the router's own layer choice, which the
global route cannot foresee.

The global route of B6 still leaves about 12,000 gcell edges over the adjusted capacity, all within the real
tracks, and warns that it routes upper layers off their tracks as a last resort. Two more builds from B6's
flow tested whether that packing moves long nets to other layers in detailed routing:

.. list-table::
   :header-rows: 1
   :widths: 44 18 12 12 14

   * - Change
     - Edges over
     - Median
     - 95th
     - WNS gap
   * - none (B6)
     - 11,754
     - 31.3%
     - 100.9%
     - -0.460 ns
   * - upper layers kept to their tracks
     - 11,248
     - 32.1%
     - 95.2%
     - -0.985 ns
   * - adjustments of 0.3, 0.25, 0 and 0 on met1 to met4
     - 2,584
     - 32.0%
     - 114.7%
     - -0.600 ns
   * - adjustments of 0.8, 0.35, 0 and 0
     - 12,676
     - 32.8%
     - 87.3%
     - -0.263 ns
   * - adjustments of 0.8, 0.6, 0 and 0
     - 17,331
     - 30.6%
     - 82.4%
     - -0.439 ns

The last two followed from the guides of the worst nets: the global route of B6 lays ``net3669`` (1,604 um
routed) with 1,374 um of met1 guides, and estimates 0.418 ns where the routed net, mostly on met3, extracts
at 0.068 ns. Closing met1 to long routes shortened the tail of the errors but not the median, which stays
about 20% under extraction (signed). None of these was kept. All routed with no violation.
