Power recovery
==============

Release 1.3 drew 126.6 mW at 80 MHz and 141.3 mW at 100 MHz on the sign-off's workload. Of that, 64 mW is
the specification's 8 mW for each SRAM macro, which the sign-off adds to the instance table, so the design's
own share was 62.6 and 77.3 mW. ``make power-breakdown`` groups the sign-off's ``power/instances.tsv`` by
cell class and reads each macro's select duty from the run's activity. On release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 18

   * - Class
     - Instances
     - 80 MHz
     - 100 MHz
   * - SRAM macros, from their Liberty
     - 8
     - 35.52 mW
     - 44.37 mW
   * - Flip-flops
     - 5,688
     - 11.65 mW
     - 14.17 mW
   * - Clock buffers and inverters (by cell name)
     - 1,311
     - 9.46 mW
     - 11.58 mW
   * - Clock gates
     - 4
     - 0.02 mW
     - 0.02 mW
   * - Lockup latches
     - 16
     - 0.02 mW
     - 0.02 mW
   * - Other cells
     - 131,172
     - 5.94 mW
     - 7.13 mW
   * - Instance table (leakage 0.14 mW)
     - 138,199
     - 62.61 mW
     - 77.28 mW

The macro's Liberty charges 13.8 pJ on every edge of ``clk0`` and of ``clk1``, whatever the selects are, so
the 35.5 mW was clock-pin power alone, half of it on port 1, which the design never uses. Port 0 was selected
on 12.6% of the workload's cycles in the point buffer, 48.4% in the model banks and 1.4% and 11.3% in the two
index macros. Four unit gates covered the flip-flops, and the registers' own groups were held by
multiplexers on a clock that never stopped: the registers unit alone had 761 flip-flops drawing 2.84 mW.

Builds
------

Each step was built to GDS and taken through sign-off's ``power`` and ``slack`` checks at both grades, each
with its own output folder.

S1
    The SRAM wrapper holds ``clk1`` low and clocks port 0 through a gate enabled by the macro's select, and a
    second gate loads its read data register only in the cycle after a read. The macros fell from 35.5 to
    5.3 mW and the total from 126.6 to 94.0 mW. The layout's worst setup path at 10 ns was a solver path at
    +0.153 ns, logic-bound: the ECO stage stopped at +0.145 ns with every further step marked as costing more
    than it gained.

S2
    The registers unit's configuration, pose and result groups and the accumulator's two sum groups got their
    own gates. The first attempt stopped in the clock tree stage, because the groups' enables took the core
    reset and the reset tree accepts reset pins alone (review row PR-1). A flip-flop set by the reset now
    holds those gates open during reset and one cycle after. Flip-flops fell from 10.9 to 7.9 mW and clock
    buffers from 8.2 to 6.5 mW. A full sign-off at 80 MHz on S2 failed the electrical check on port 1 address
    pins (the tie net runs round each macro to them, and they now read up to 0.30 ns) and DRC on one met3
    hole (m3.7 at 1,561.02, 522.78 um).

S3
    The product-sum gate opens only in a product slot, since the accept flag that it took holds from one
    pair to the next (PR-4), and detailed placement sets each SRAM port 0 gate in the row slot facing the
    macro's clock pin and every other gate at the centroid of its loads. The flow's extraction gives +1.03 ns
    to the worst gate enable at 10 ns (the lane 1 and index 0 macro gates), and sign-off's worst path at
    10 ns ends at the register read select, +0.599 ns. A full sign-off of the same layout (rebuilt from
    95b55af with the same final DEF) passed every check, but the project's floorplan check failed: the routed
    cells took 46.9% of the free core, over a point from the outline's 45%. The global route's repair had
    added 16,800 um2 (release 1.3: 7,900), most of it in passes that chased one endpoint below the stage's
    margin.

S4a, S4b
    Aiming the stages up to the detailed route at 10.75 and 11 ns in place of 10.5 ns gave 46.4% with
    +0.244 ns at 10 ns, and 46.0% with -0.046 ns. A later aim takes area out of every stage, but the ECO
    stage cannot win back the register read select at 10 ns.

S5a, S5b, S5c, S6a
    After its setup repair, a stage gives spare slack back as area with ``repair_timing -recover_power``,
    keeping its own margin. At the global route alone (S5a, 10.5 ns) the routed cells took 46.5% with
    +0.396 ns at 10 ns, at 10.75 ns (S5b) 46.3% with +0.275 ns, at the clock tree and the global route (S5c,
    10.5 ns) 45.99% with +0.295 ns, and at detailed placement too (S6a) 46.1%. S5c is the only build that
    meets the outline, and it is kept.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 12 12

   * - Build
     - Power 80 MHz
     - Power 100 MHz
     - Setup 12.5 ns
     - Setup 10 ns
     - Hold
     - Overflow
   * - Release 1.3
     - 126.6 mW
     - 141.3 mW
     - +2.847 ns
     - +0.347 ns
     - +0.096 ns
     - 1,155
   * - S1
     - 94.0 mW
     - 100.3 mW
     - +2.653 ns
     - +0.153 ns
     - +0.093 ns
     - 1,345
   * - S2
     - 89.0 mW
     - 94.1 mW
     - +2.840 ns
     - +0.340 ns
     - +0.103 ns
     - not kept
   * - S3
     - 89.3 mW
     - 94.5 mW
     - +3.099 ns
     - +0.599 ns
     - +0.080 ns
     - 721
   * - S4a, 10.75 ns aim
     - 89.8 mW
     - 95.1 mW
     - +2.744 ns
     - +0.244 ns
     - +0.097 ns
     - not read
   * - S4b, 11 ns aim
     - 89.7 mW
     - 94.9 mW
     - +2.454 ns
     - -0.046 ns
     - +0.091 ns
     - not read
   * - S5a
     - 89.2 mW
     - 94.3 mW
     - +2.896 ns
     - +0.396 ns
     - +0.084 ns
     - not read
   * - S5b
     - 89.8 mW
     - 95.0 mW
     - +2.775 ns
     - +0.275 ns
     - +0.096 ns
     - not read
   * - S5c
     - 88.9 mW
     - 94.0 mW
     - +2.795 ns
     - +0.295 ns
     - +0.080 ns
     - not read

Power is sign-off's ``power_mw`` at tt on the workload, and setup and hold are sign-off's at ss and ff.
Overflow counts the gcells over the adjusted capacity at the global route. S2's database was rebuilt as S3
before its overflow was read. Routed utilization, by the project's floorplan check: S3 46.9%, S4a 46.38%,
S4b 45.99%, S5a 46.48%, S5b 46.33%, S5c 45.99%, S6a 46.06%; release 1.3 had 45.82%.

Every build from S4a on varies by a few tenths of a point and a few tenths of a nanosecond with any change
upstream, because placement moves. The design sits at the outline's upper edge at the 10.5 ns aim, as release
1.3 did, and the 100 MHz grade's worst path, the register read select, is one whose long nets the flow's
extraction reads about 0.28 ns more optimistic than sign-off (run *100 MHz grade*), so the ECO stage does not
see it miss. The setup target of +0.30 ns at 10 ns and the outline's 46% were not met together in these
attempts.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Class, S3
     - 80 MHz
     - 100 MHz
     - Release 1.3, 80
     - Release 1.3, 100
   * - SRAM macros, from their Liberty
     - 5.29 mW
     - 6.33 mW
     - 35.52 mW
     - 44.37 mW
   * - Flip-flops
     - 7.68 mW
     - 9.23 mW
     - 11.65 mW
     - 14.17 mW
   * - Clock buffers and inverters
     - 6.56 mW
     - 7.95 mW
     - 9.46 mW
     - 11.58 mW
   * - Clock gates
     - 0.10 mW
     - 0.13 mW
     - 0.02 mW
     - 0.02 mW
   * - Other cells
     - 5.70 mW
     - 6.84 mW
     - 5.94 mW
     - 7.13 mW
   * - Design's own share
     - 25.3 mW
     - 30.5 mW
     - 62.6 mW
     - 77.3 mW

Clock gates and their enables
-----------------------------

Of 5,696 flip-flops, 397 stay ungated (284 on ``core_clk`` and 113 on ``fabric_clk``), so 93.0% sit behind a
gate. A gate draws about 4 uW at 80 MHz, as much as two flip-flops that never stop, and a group needs at least
32 flip-flops for its own gate. The duty below is the share of the workload's core clock edges that each gate
passes, from the toggle rate of its output in S3's activity at 80 MHz (two edges a cycle).

.. list-table::
   :header-rows: 1
   :widths: 40 14 14

   * - Gate
     - Flip-flops
     - Clock passed
   * - Solver
     - 1,843
     - 6.5%
   * - Transform and search
     - 1,389
     - 67.4%
   * - Intake
     - 592
     - 71.7%
   * - Configuration, pose, result
     - 220, 240, 295
     - 0.031%, 0.047%, 0.014%
   * - Accumulator unit, pair sums, product sums
     - 72, 147, 261
     - 67.4%, 12.0%, 48.0%
   * - SRAM port 0 (point buffer, banks, index 0, index 1)
     - macro
     - 12.6%, 48.4%, 1.4%, 11.3%
   * - SRAM read data (same order)
     - 32 (16 for z)
     - 12.0%, 48.1%, 1.1%, 11.0%

The unit gates of the intake, the transform and search and the accumulator pass two thirds of the edges, since
those units have work through every iteration. Their registers are pipeline stages that load on most of those
edges, so no finer group there holds its value for most cycles. The product sums load in four slots of every
taken pair, on 48% of all edges, which only just meets the rule of a group that holds most of the time.

Clock structure
---------------

The tree is the stock builder's, with the gates placed by the flow. The clock report's new tree line and its
insertion figures, at ss, for the final databases (insertion and skew are the same at both grades, since it
is one layout):

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 14 12 24 12

   * - Build
     - Gates
     - Levels mean / max
     - Buffers and inverters
     - Driving one pin
     - Insertion ss min / mean / max
     - Skew ss
   * - Release 1.3
     - 4
     - 12.6 / 13
     - 651
     - 61
     - 4.98 / 5.11 / 5.37 ns
     - 0.390 ns
   * - S1
     - 20
     - 13.5 / 16
     - 460
     - 48
     - 4.74 / 4.87 / 5.02 ns
     - 0.280 ns
   * - S2
     - 25
     - 12.2 / 15
     - 477
     - 76
     - 4.51 / 4.69 / 4.89 ns
     - 0.386 ns
   * - S3
     - 25
     - 13.0 / 15
     - 439
     - 49
     - 4.92 / 5.07 / 5.17 ns
     - 0.251 ns

Release 1.4 is S5c's layout, whose tree is S3's (the recovery comes after the tree is built): 13.0 / 15
levels, 439 buffers and inverters, 49 driving one pin, insertion 4.97 / 5.14 / 5.23 ns and skew 0.256 ns at
ss, 1.86 ns and 0.130 ns at ff. Its clock network (buffers, inverters and gates) draws 6.65 mW at 80 MHz and
8.06 mW at 100 MHz, against 9.48 and 11.60 mW on release 1.3.

Placing the gates at their loads took S3's tree to fewer buffers, fewer single-pin ones and less skew than
S2, and gave the 100 MHz grade +0.26 ns more, so it was kept. It did not give fewer levels or less insertion.
The insertion is set by the branches behind the search and solver gates, whose registers span 2.4 and 1.6 mm
of the strip: the search gate's clock pin leads its last register by 2.4 ns, and the rest of the tree waits
for those branches. Copies of the unit gates, which would shorten them, were tried for the 100 MHz grade (run
*100 MHz grade*, build B10) and cost 0.27 ns there, so they were not tried again. The clock network's power
fell from 9.48 to 6.66 mW at 80 MHz (buffers, inverters and gates) through the gating alone.

Not done or not checked
-----------------------

- A tie cell for each macro's port 1 pins was not made. Those pins share the synthesized tie net, which
  repair buffers, and are listed as macro pins with their slew.
- The read data register's gating is checked by ``make sram-wrapper`` against a free-clock macro on random
  traffic, not by a proof, and not inside the sign-off's bench, which may not reach into the design.
- Fewer levels and less insertion were not reached (see above).
- Setup at 10 ns on release 1.4 is +0.295 ns, 5 ps under the +0.30 ns aim, set by the register read select.
  Four attempts (S4a, S4b, S5a, S5b) and S6a traded it against the outline's utilization, and none met both.
