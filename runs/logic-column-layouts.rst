Logic column layouts
====================

Release 2.1 moves the logic column from the west end to the middle of the strip, between the index column
and the first bank column, with the end columns flush with the core edges and the point buffer mirrored
(specification, section Floorplan). The units are placed by region (*Kearney-ICP layout flow*, section Unit
regions). This record gives the layouts that decided the region boxes, the placement density and the stage
margins, each judged at global route against the rebuild of release 2.0 on the same netlist, and the cut
counts of the chosen layout against the plan.

The netlist is release 2.0's, synthesized with every cell named by its unit: 35,045 cells of the same types
and area as release 2.0's flat synthesis. Every build below ran the committed flow of release 2.1 from
synthesis with the settings that its row names changed, at four threads, in a build folder of its own.
Release 2.0 is the clean rebuild of commit c8341ec (run record *Release 2.0*, section Rebuilt on another
machine), measured with the same scripts. Slack at global route and after routing is at the layout's own
10.5 ns aim unless a row says otherwise; the sign-off slack is ``signoff run ... -D grade=100 --only
slack,electrical`` at 10 ns.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 12 12 26

   * - Build
     - Logic region and placement
     - Global route overflow
     - Global route setup
     - Cells at global route, um2
     - Outcome
   * - 2.0
     - release 2.0: logic column at the west end, no regions
     - 7,141
     - -0.833
     - 455,202
     - routed 456,080 um2 (48.90% of its free core), sign-off +0.308 ns at 10 ns
   * - A
     - the column alone, density 0.85, margins 0.8 ns; its first trial, L1, kept the regions after global
       placement and stopped at the legalizer's check (8,589 cells of no region inside regions, the taps
       among them), left 2.4% of the solver's cells outside its region, and ended chain 7 at the core reset
       synchronizer
     - stopped
     - (0.984 at the tree)
     -
     - the global route stops (GRT-0116): 8% of the die over what detailed routing fills, up to 159% at
       (1,531.8, 634.8) um; the column's west half at band height is full of logic and of the nets that
       enter it from the west band
   * - B
     - the column and 200 um of band on both sides, density 0.70
     - stopped
     - (0.975 at the tree)
     -
     - stops the same way: 6% of the die, up to 160% at (1,435.2, 621.0) um; the west reach box packs logic
       into the band just where the pose and configuration nets cross
   * - C
     - the column and 250 um of the east band, density 0.72
     - 3,112
     - -0.264
     -
     - routes; the worst paths are the pose into the transform
   * - D
     - the column and 450 um of the east band, density 0.65
     - 3,201
     - +0.191
     - 436,683
     - congestion in the column's lower north part and at the west mouth; the pose paths are worst (launch
       behind the register block's pose gate 0.52 ns later than the transform's capture)
   * - E
     - the column and 700 um of the east band, density 0.55, margins 0.8 ns
     - 2,749
     - +0.441
     - 438,493
     - the column's north part clears; what is left gathers at the column's east mouth, where the solver's
       cells on both sides of the edge meet the banks' traffic
   * - F
     - E with ``global_placement -routability_driven``
     - 2,749
     - +0.441
     - 438,493
     - the same layout as E, byte for byte at global route; routed +0.343, final +0.809; 439,573 um2
       routed, 46.28%; sign-off +0.403 ns at 10 ns
   * - G
     - E with the clock tree's and global route's setup margins at 0.5 ns
     - 2,949
     - +0.040
     - 437,146
     - routed +0.147, final +0.866; 438,627 um2 routed, 46.18%; sign-off +0.465 ns at 10 ns
   * - H
     - D's region and density with G's margins
     - 3,154
     - -0.598
     - 435,037
     - 2,100 um2 less than G at global route, but the pose paths miss by 0.6 ns at 10.5 ns (the denser
       placement detours them at the west mouth); stopped at global route
   * - I
     - G with the layout stages aiming at 10.6 ns (synthesis kept at 10.5 ns, the netlist byte for byte)
     - 3,062
     - +0.211 (at 10.6)
     - 435,259
     - routed -0.001, final +0.331 at 10.6 ns; 434,741 um2 routed, 45.77%, within the bound; but sign-off
       reads -0.218 ns at 10 ns, so the 100 MHz goal fails and I is not taken
   * - J
     - G with the clock tree's margin at 0.8 ns again (the global route's stays 0.5 ns): the release build,
       a clean clone of commit 0d55ee4
     - 2,780
     - -0.257
     -
     - routed -0.260, final +0.981; 436,724 um2 routed, 45.98%, within the bound; ``make stage-margins``
       passes (the global route's worst loss 0.367 ns against 0.5 ns); sign-off in run record *Release 2.1*

Reading the builds
------------------

The logic column's units take 229,175 um2 of the column's 311,720 um2 of rows as synthesized, 73.5%, and
scan, the tree and repair grow them by about a tenth, so the column alone (A) is over what the router can
serve where the west band's nets enter it. Letting the logic reach west into the band (B) moves the same
crowding onto the west mouth, where every net between the west band and the rest already crosses 718
tracks. The east band carries less: the plan counts 405 nets at the column's east edge against 606 at its
west edge, and the banks' own traffic is light. From C to E the logic reaches further east at a lower
density, and the overflow falls from 3,112 to 2,749 tracks; the global route's setup rises from -0.264 to
+0.441 ns. Every layout keeps the hot spot at one of the column's mouths, and none comes near release 1.4's
752 tracks: the column's units cannot all live within one mouth's reach of both bands.

The margins of 0.8 ns were set for release 2.0's solver paths in the overflowing band. On E the worst
paths at global route are the pose into the transform, across the west mouth, and sign-off at 10 ns read
+0.403 ns on F, 0.15 ns over the grade's goal. G sets both margins back to release 1.4's 0.5 ns: 1,347 um2
less at global route, 946 um2 less routed, and sign-off reads +0.465 ns, since the ECO stage repairs against
10 ns on the extracted wires either way. H packs the logic closer (D's region) with G's margins for area,
which gives 2,100 um2 more back at global route but detours the pose paths at the west mouth. I spends
G's 0.215 ns of sign-off slack over the 100 MHz goal on area, by aiming the layout stages 0.1 ns later
while synthesis keeps its netlist: the routed utilization comes within the bound (45.77%), but the ECO
stage's repair at 10 ns cannot win back what the earlier stages no longer aimed at, and sign-off misses by
0.218 ns. G itself fails the project's stage margin check: its pose paths lose up to 0.789 ns from the clock
tree to extraction, over that stage's 0.5 ns (14 endpoints). J keeps 0.8 ns at the clock tree and 0.5 ns at
the global route, where the most that any endpoint loses is 0.207 ns on G and 0.367 ns on J. J comes out
smaller than G (436,724 um2 routed, 45.98%, within the floorplan check's bound by 156 um2), although it keeps
more margin at the tree; the builds do not show why (the trees are alike, and the difference lies in the
repair buffers and sizes of the later stages), so the 156 um2 of room is a measurement of this layout, not a
margin to plan with. The release is built as J.

Clock and hold
--------------

``make clock-measures`` (mean insertion of the core clock at ss, the OCV cost of the 100 worst setup
endpoints, and the hold buffers), on the same scripts for both:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Layout
     - Mean insertion at ss
     - OCV cost, mean / most
     - Hold buffers
   * - Release 2.0, global route
     - 5.613 ns
     - 0.575 / 0.831 ns
     - 762 (3,706 um2)
   * - Release 2.0, final
     - 5.857 ns
     - 0.379 / 0.798 ns
     - 777 (3,765 um2)
   * - G, global route
     - 3.884 ns
     - 0.639 / 0.777 ns
     - 161 (749 um2)
   * - G, final
     - 4.003 ns
     - 0.568 / 0.745 ns
     - 164 (761 um2)
   * - J (release 2.1), global route
     - 3.890 ns
     - 0.676 / 0.792 ns
     - 159 (746 um2)
   * - J (release 2.1), final
     - 4.008 ns
     - 0.520 / 0.761 ns
     - 164 (764 um2)

G's and J's trees have 10.9 levels on average and 14 at most (release 2.0: 14.4 and 17). The mean OCV cost of the 100
worst endpoints is higher on G because its worst endpoints are longer data paths (the pose into the
transform's multipliers), whose own delay the 5% derate scales; the most on any one endpoint is lower. The
move is credited with none of this in the plan (design review LC-2): these are measurements.

Cut counts
----------

``make cut-counts`` on G's and J's global routes, against the plan (``make cut-plan``, specification section Cut
plan), each against the 718 tracks across the band and the plan's share of 478:

.. code-block:: none

   cut                        x um     planned   G, global route   J, global route
   under column 0              351.7        10        40                40
   under column 1            1,095.0       455       335               335
   logic column, west edge   1,436.6       606       605               604
   logic column, east edge   1,748.9       405       717               719
   under column 2            2,090.5       405       492               490
   under column 3            2,833.8         0       296               296

The west edge carries what the plan gave it. The east edge carries 312 nets more, of which 378 are the
solver's own nets between its cells in the column and those in the east reach, so the reach that relieves
the column's rows loads its east mouth to its full track count; that is where G's congestion map is hottest.

Placement of the paths that the move lengthens
----------------------------------------------

``make long-paths`` times the index entry into the bank address and the pose into the transform on the
detailed placement at both grades' periods (G, whose detailed placement J shares byte for byte; release
2.0's detailed placement through the same script):

.. code-block:: none

                                        G 12.5 ns   G 10 ns   release 2.0 10 ns
   index entry to the bank address        +5.749     +3.249      +2.111
   pose into the transform                +3.595     +1.095      +0.792
