RC correlation on one netlist, and the global route's overflow
==============================================================

Requirement 6 was measured against extraction of the final design, which two repairs on extracted wires
(one in the detailed route stage, one in the ECO stage) had resized and buffered after the global route. The
measured wire delay (load arrival minus driver arrival) depends on the driver and the loads, and the final
WNS included the ECO's gain, so the two sides were different designs. The global route also ended about
12,000 gcell edges over its adjusted capacity, which the router cannot follow. Seven builds (A to G) were
made from the clock tree database of one synthesis and floorplan, with 4 threads, and measured with
``make rc-correlation stage-margins``. Builds A, F and G ran the whole flow. B to E reran the global and
detailed route stages alone from A's clock tree.

Changes
-------

The detailed route stage now routes the global route's database as it is, with fill and no repair, and
every repair on extracted wires is in the ECO stage (two rounds, 0.2 ns and then no margin). The RC
correlation and the stage margins read the global route's estimate against extraction of that detailed
route, which has the same netlist and placement. The report against the final design is printed beside it
for information.

The global route's layer adjustments were set by hand (0.45, 0.35, 0.1 and 0.1 on met1 to met4). They now
come from the router's own demand: ``make route-demand`` measures, on a routed build, the share of each
gcell's tracks that wires starting and ending in that gcell use, which the global route cannot see. The
90th percentile over the gcells of B6 is:

.. code-block:: none

   layer   gcells   mean  median    p90   local um  across um  adjustment
   met1     18827  0.087   0.076  0.170     225351     836958  0.20
   met2     19229  0.128   0.115  0.245     254400     623967  0.25
   met3     17621  0.060   0.046  0.130      73331     754859  0.15
   met4     11610  0.055   0.038  0.121      30602     295652  0.15

The congestion map (``make congestion-map``) of build A shows the overflow in the central band between the
macro rows, from the logic column to the third macro column, and almost none under the fourth, where the
lanes' cells sit (grey: macros, yellow to red: one to ten tracks over):

.. image:: images/congestion_before.png

Cell density in the band is lowest (21 to 27%) where the overflow is highest, so the demand is wiring that
passes through the band, not crowded cells. With the measured adjustments the rest of the overflow stood in
columns every 30 um, at the met4 straps: each strap's via stack down to the rails closes met2 and met3
tracks at every rail. The strap pitch went from 60 to 120 um per net. Sign-off's static drop stayed at
0.48% (8.58 mV, build F, ``signoff run --only grid,ir``), against 0.47% before. Build G's map:

.. image:: images/congestion_after.png

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 22 10 10 12

   * - Build
     - Change
     - Overflow edges
     - Median, 95th, WNS gap
     - Layer agreement
     - Global route loss
     - Flow setup at 7_route
   * - A
     - same netlist (route unrepaired, ECO repairs)
     - 12,505
     - 30.2%, 99.4%, -0.692 ns
     - 0.79
     - -0.095
     - +0.751
   * - A fit
     - factors fitted to A's pair
     - 12,505
     - 30.3%, 94.6%, -0.516 ns
     - 0.79
     - not built
     - not built
   * - B
     - A, router without timing
     - 12,505
     - 30.5%, 101.2%, -0.410 ns
     - 0.80
     - not read
     - +0.594
   * - C
     - B, long nets routed first
     - 12,505
     - 31.7%, 84.4%, -0.173 ns
     - 0.76
     - not read
     - +0.357
   * - D
     - A, measured adjustments
     - 2,853
     - 31.9%, 133.6%, -0.180 ns
     - 0.78
     - +0.473
     - +0.280
   * - E
     - D, upper layers kept to their tracks
     - 4,192
     - 30.0%, 100.1%, -1.325 ns
     - 0.78
     - +0.103
     - -0.152
   * - F
     - D, met4 straps at 120 um
     - 1,335
     - 30.8%, 152.7%, -0.975 ns
     - 0.79
     - -0.257
     - +1.146
   * - G
     - F, 0.5 ns at the clock tree and global route
     - 1,416
     - 30.9%, 125.2%, -0.312 ns
     - 0.78
     - -0.259
     - +1.206

Median and 95th percentile are of the absolute wire delay error over nets longer than 200 um (limits 10%
and 25%); the WNS gap is the estimate's worst setup slack minus extraction's (limit 0.3 ns). Layer
agreement is the median share of a long net's length that lies on the same layer in its guides and in its
routed wires. Global route loss is the largest slack that an endpoint under 1 ns at the global route loses
to extraction. Sign-off of F gave setup +1.255 ns and hold +0.102 ns (``--only slack,electrical,
parasitics,grid,ir``, all passed).

Where the router leaves its guides
----------------------------------

The router keeps each net in the gcells of its guides but picks the layers itself. On build A, the long
nets' guides hold 665, 424, 760 and 258 mm of met1 to met4 and the routes 641, 292, 621 and 231 mm, so the
totals by layer are close, but single nets change places:

.. code-block:: none

   least agreement (net, agreement, guide shares, routed shares):
     net5426  0.00  met1:0.00/0.98 met2:0.00/0.02 met3:1.00/0.00
     net6675  0.00  met1:1.00/0.00 met2:0.00/0.01 met3:0.00/0.98 met4:0.00/0.01
     net2496  0.00  met1:0.06/0.00 met2:0.94/0.00 met3:0.00/0.02 met4:0.00/0.98

A net that the global route lays on met1 is routed on met3, and another the other way, with the same
length in the same corridor. net5367 (1,134 um routed) has 1,063 um of met1 guides and 1,071 um of routed
met3, and its estimate (0.236 ns) is six times the extracted delay (0.039 ns). Since met1 and met2 have
seven times the resistance of met3 and met4, the estimate of such a net is off by a factor of several in one
direction or the other. Routing without timing (B) or with the long nets first (C) left the agreement at
0.76 to 0.80, and halving the overflow (D, F, G) did not change it. The fit cannot take this back, since
the factors apply to a layer as a whole: fitted to A's pair, it reached 30.3% and 94.6%.

Result
------

Requirement 6 is not met. Its three attempts were the like-for-like measurement with a new fit (A), the
global route brought to about a tenth of its overflow at the cause (D, F), and the router held to the
guides (B, C). Each left the median error at 30 to 32%, because the router chooses each long net's layers
apart from its guides. The item stays in ``signoff/pending`` with the figures of the final clean rebuild.
Build G's changes (measured adjustments, met4 straps at 120 um, margins of 0.5 ns) were taken into the flow;
the fit of A was not, because it did not improve the median or the WNS gap of the builds that followed. The
global route of G still leaves 1,416 gcell edges over its adjusted capacity, none over the layers' tracks.

Stage margins and their variation
---------------------------------

The loss from the global route to extraction at near-critical endpoints varies from build to build: -0.095
ns on A, +0.473 on D (``u_bridge.rdata_q[22]``, a table read path that runs from the SRAMs to the logic
column on long nets), +0.103 on E, -0.257 on F and -0.259 on G, and +0.081 and +0.129 on B6 and R10. It
follows the same layer choice as above. The clock tree loss of 0.486 ns on R5 cannot be traced to its
paths, which were not kept; on builds A to G no endpoint is under 1 ns at the clock tree. Both margins
were raised from 0.2 to 0.5 ns, which covers the largest measured loss. Build G:

.. code-block:: none

   stage       under missing  over worst loss  margin  verdict  endpoint
   3_place         0       0     0      0.000   1.000  PASS     -
   4_detail        0       0     0      0.000   1.000  PASS     -
   5_cts           0       0     0      0.000   0.500  PASS     -
   6_groute       29       0     0     -0.259   0.500  PASS     u_transform.high_b_q[15]$_DFF_P_/D
   STAGE MARGINS PASS

Scan input buffers
------------------

Hold repair gave input port buffers the smallest size that fixed hold (buf_12 to buf_1 on R7; on B6 two
scan input buffers became dlygate4sd1_1 and the scan_en buffer buf_1), which cost 0.93 ns of shift setup on
R7. Hold repair now runs with the 90 input port buffers held at their size, and adds delay behind them
instead. On build F the scan input buffers kept their placement sizes (clkbuf_4, buf_2) and scan_en's its
buf_6. The scan port paths in shift mode are read in the clean rebuild's sign-off.

Not checked
-----------

Builds B to E were not taken to GDS or sign-off. Build F's sign-off covered slack, electrical, parasitics,
grid and IR drop only.
