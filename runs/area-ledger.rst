Area ledger
===========

Release 1.4 routes 428,920 um2 of cells, 45.99% of the free core as the floorplan check measures it, 111 um2
under its bound of 46.00%. Release 2.0 adds the track budget, the read select and seven spare clusters, and
the plan was to pay for them with area that the flow gives back once the read select no longer set the 10 ns
slack (NR-1). The review of the change found that the select frees about 0.05 ns there, not 0.54 ns (RV2-3),
so the ledger was to be measured, not planned.

The first release 2.0 build missed the bound by far more than the additions, and the cause lay in placement,
not in the new cells:

.. code-block:: none

   build  netlist                              routed util.  cell area   global route overflow
   1.4    release 1.4                          45.99%        428,920     752 tracks
   S1     release 1.4 with spare cells         46.73%        435,810     1,115 tracks
   R1     release 2.0, no spare cells          48.25%        450,049     7,579 tracks
   R6     release 2.0 with spare cells         48.46%        451,977     8,089 tracks
   2.0    the release build (A3)               48.90%        456,080     7,141 tracks

Synthesis of the release 2.0 RTL gives 1,469 um2 more than release 1.4's (324,549 against 323,080 um2), and
the spare cells take 3,433 um2. The rest of the 23,057 um2 that R6 holds over release 1.4 comes from repair
and the clock tree:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - Cells
     - Release 1.4
     - R6
     - Difference
   * - Logic
     - 195,555
     - 198,304
     - +2,749
   * - Flip-flops
     - 157,569
     - 160,161
     - +2,592
   * - Inverters
     - 30,464
     - 35,433
     - +4,969
   * - Clock tree
     - 12,005
     - 15,571
     - +3,566
   * - Buffers
     - 11,915
     - 14,858
     - +2,943
   * - Hold buffers
     - 692
     - 3,401
     - +2,709
   * - Spare cells
     - 0
     - 3,433
     - +3,433
   * - Taps, SRAM drivers and ties, reset tree, clock gates
     - 20,719
     - 20,816
     - +97
   * - Total
     - 428,920
     - 451,977
     - +23,057

From an empty start the placer draws a different arrangement for the release 2.0 netlist. On release 1.4 the
solver's flip-flops lay 777 in the logic column and 1,066 in the band beside it, and the register block and
the transform in the band. On R1 and R6 the register block's read select, its pose registers and with them
the transform are drawn into the logic column, and all 1,843 of the solver's flip-flops go into the band
under the first two macro columns. The solver's register file then fills the band, where only 219.5 um of
height carries every wire along the strip: the global route overflows by 7,579 to 8,089 tracks, repair buffers
the detours, the clock tree's leaves serve about 10 flip-flops each instead of about 20 (708 buffers against
439), and hold repair on the scan paths between the spread leaves adds 650 buffers.

Attempts
--------

Each was built to GDS, or to the global route where that failed, on its own copy of the tree.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Build
     - Change and reason
     - Result
   * - R3, E3
     - Placement draw 7, which gave release 1.4's arrangement on this netlist (solver 605 flip-flops in the
       logic column and 1,060 beside it, register block and transform in the band).
     - Global route fails: 726 nets must cross the band at x 1,511 um, where the router counts 720 tracks.
       Routability-driven placement (E2) gave the same placement.
   * - R4
     - Repair gives slack beyond each stage's target back for area (``set_opt_config -spend_slack``), since
       detailed placement aimed at 1.0 ns and ended at 1.55 ns with 2% more area.
     - 6,000 um2 less at detailed placement, all taken back at the clock tree and global route: 47.75%,
       and the ECO stage's 10 ns slack fell from +0.804 to +0.329 ns (R5 without it: 47.89%).
   * - U1, U2
     - Units start from boxes of the floorplan (release 1.4's arrangement) and the placer goes on from there.
     - Wire length 2.56 million um against 2.35 million from an empty start; global route fails, 896 nets
       across x 1,000 um against 623 tracks.
   * - X1
     - No register spreading in timing-driven placement.
     - The same placement as R6.
   * - X2
     - Clock leaves of 20 sinks, as release 1.4's tree had.
     - 738 clock buffers against 708; leaves are bounded by slew on the spread flip-flops.
   * - F1
     - The read select register held at the register block's place in the band during global placement,
       in case its 48 nets drew the register block west.
     - The same arrangement (all 318 of the transform's flip-flops in the logic column, 18 of the solver's);
       stopped after placement.

The release build keeps R6's arrangement. Its clock tree and global route repair keep 0.8 ns of setup
margin in place of 0.5 ns, for the 100 MHz grade's setup goal (*Release 2.0*), which costs 0.44 points over R6:
456,080 um2, 48.90%, 27,160 um2 over release 1.4 and 2.9 points over the floorplan check's bound. The routed
bound stays open. Release 2.0's figures are in *Release 2.0*, and the ledger's measured column in the
specification takes them.
