100 MHz grade
=============

The grade signs off the same layout at a 10 ns core period at ss (1.60 V, 100 C), with the specification's
0.4 ns setup uncertainty, 5% OCV, port budgets and hold at ss and ff. A track at the largest ITER_LIMIT of 31
takes 88,079 cycles from the frame's last transfer to its result, and the interrupt pin rises 88,084 cycles
after that transfer (``make perf-limit`` on the RTL): 1.101 ms at 80 MHz, outside the guidance loop's 1 ms,
and 0.881 ms at 100 MHz. The build must stay within the floorplan check's one point of the outline's 45%.

Trial at 10 ns
--------------

Build T10 is release 1.2's flow with the layout constraints at 10 ns. It reached the global route with
+0.177 ns of setup in the flow's estimate, after repair had reached +0.618 ns: the design was routed again
after repair, and 797 gcells were then over their adjusted capacity, 560 of them at the band's west mouth
(x 200 to 400 um), where no cell was crowded (18 to 31% of the rows there).

.. image:: images/congestion_t10.png

The placer had drawn the transform into the logic column, and 679 nets crossed the column's east edge,
where the router counts 706 tracks across the 220 um of band between the point buffer macros. The first
band straps of each net (x 280 and 340 um) kept their via stacks, which close met3 tracks at every rail, and
the overflow stood in their two columns.

The late paths at the global route, by register (291 ends under 1 ns of slack):

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 8 8 8 8

   * - End
     - Start
     - Slack
     - Logic
     - Buffers
     - Wire (best)
     - Skew
   * - ``u_solver.file_q``
     - ``u_solver.wb_shift_q``
     - 0.398
     - 4.57
     - 1.01
     - 2.15 (0.69)
     - -0.17
   * - ``u_solver.a_q``
     - ``u_solver.col_q``
     - 0.437
     - 4.61
     - 1.20
     - 2.06 (0.12)
     - -0.23
   * - ``u_transform.acc1_q``
     - ``u_transform.low_b_q``
     - 0.479
     - 5.44
     - 0.77
     - 1.43 (0.25)
     - -0.24
   * - ``u_bridge.rdata_q``
     - ``u_bridge.reg_addr_q``
     - 0.520
     - 2.62
     - 3.83
     - 1.40 (0.03)
     - -0.04
   * - ``u_search.g_dist[0].d_d2_q``
     - ``u_search.g_dist[0].c_dist_z_q``
     - 0.684
     - 6.97
     - 0
     - 0.70 (0.04)
     - -0.09
   * - ``u_intake.s2_b_low_q``
     - ``u_regs.focal_q``
     - 0.788
     - 6.46
     - 0
     - 0.67 (0.03)
     - -0.35

Times in ns. Three classes stand out. Wire: the solver's register file spreads over 2.2 mm, and the
register read select runs 5.2 mm of nets for a 104 um span, most of it through rebuffers. Logic: the search
distance, transform, intake and accumulator arithmetic takes 5.4 to 7.0 ns of cells. Clock: paths between
units lose 0.2 to 0.45 ns to skew and OCV on a tree of 4.4 to 5.7 ns, whose unit gates sit mid-strip.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 10 40 14 12 12 12

   * - Build
     - Change against T10
     - Global route WNS
     - Overflow
     - Routed WNS
     - Routed use
   * - T10
     - none
     - +0.177
     - 797
     -
     -
   * - R2A
     - routability flag of global placement, copies of clock gates
     - -0.277
     - 1,390
     -
     -
   * - R2B
     - synthesis at high effort
     - -0.112
     - 3,163
     -
     -
   * - R2C
     - layout repair at high effort
     - -0.011
     - 931
     -
     -
   * - A10
     - kept band straps start at the third of each net
     - +0.516
     - 291
     - +0.485
     - 48.7%
   * - B10
     - A10 with copies of clock gates
     - +0.331
     - 265
     -
     -
   * - U1
     - A10 without repair inside global placement
     - +0.223
     - 2,535
     - +0.391
     - 48.4%
   * - U2
     - A10, synthesis margin 0.5 ns
     - -0.768
     - 1,947
     - +0.560
     - 47.9%
   * - U3
     - U2 without repair inside global placement
     - +0.409
     - 3,923
     - +0.486
     - 47.0%
   * - V105
     - U2 aimed at 10.5 ns
     - +0.422
     - 1,155
     - +0.576
     - 45.8%
   * - V110
     - U2 aimed at 11 ns
     - +0.485
     - 1,348
     - +0.594
     - 45.4%

WNS in ns at the period that the build aims at. The U and V builds also keep the stacks of the band's last
strap of each net (design review GR-3). Overflow counts gcells over their adjusted capacity at the end
of the global route. U2's global route reported one end at -0.768 ns that the detailed route met.

The placement attempts did not hold. The placer's routability mode was already on, so the flag changed
nothing. Regions for the units' registers close their rows to every other cell, so the logic that follows a
register cannot join it. Drawing each unit's registers and the logic that feeds them into their span of the
band after a first placement, and placing again from there, was undone by the second placement: the
transform went back into the logic column, and 814 nets crossed the mouth. Copies of the clock gates (three
made) and higher synthesis or repair effort gave no gain at the global route, and none is kept.

Moving the kept straps (A10) cleared the mouth: its overflow fell from 560 to 136 gcells, and the design met
10 ns at sign-off with +0.597 ns of setup (+3.097 ns at 12.5 ns).

.. image:: images/congestion_a10.png

The routed cells of A10 took 48.7% of the rows. Against a 12.5 ns build, synthesis had built faster adders at
10 ns (1,444 ripple full adders became 672, and 21,000 um2 of cells more), and layout repair added 10,000 um2
more. A synthesis margin of 0.5 ns in place of 1.0 ns, justified by A10's placement meeting its own margin
with 0.45 ns to spare, gave back 9,300 um2 (U2). Leaving out the repair inside global placement gave back
little and raised the overflow to 2,535 gcells (U1: 48.4%). Spending spare slack for area after the global
route's repair gave back 6,500 um2 on A10 (estimated, not kept). None of these brings a 10 ns build within a
point of 45%.

The earlier stages therefore aim at 10.5 ns (V105, 45.8%), and the ECO stage reads the grade's own 10 ns
constraints. With the ECO at its former margins of 0.2 and 0 ns, sign-off at 10 ns gave +0.034 ns: the
register read select, ``u_bridge.reg_addr_q[3]`` to ``u_bridge.rdata_q[4]``, which the flow's extraction
read at +0.31 ns. sign-off's extraction gave its three long nets 10 to 15% more capacitance (0.161, 0.153 and
0.249 pF against 0.141, 0.140 and 0.227 pF). The ECO now repairs to 0.5 and then 0.3 ns at 10 ns, which
resized 202 cells and gave +0.347 ns at sign-off, with 45.82% of the rows used.

.. code-block:: none

   V105, ECO at 0.2 and 0 ns:  period_ns=10 setup_slack_ns=0.033888 hold_slack_ns=0.096458
   V105, ECO at 0.5 and 0.3 ns: period_ns=10 setup_slack_ns=0.34654 hold_slack_ns=0.096458

Build R13A is the committed flow from an empty build folder. Its final DEF equals V105's with the new ECO,
and it is the layout of release 1.3 (run *Release 1.3*).

.. image:: images/congestion_release_1_3.png

The mouth stays clear on R13A (11 gcells). The overflow now stands at x 1,200 to 1,600 um, where the
accumulator and the solver's register file share the band under the voxel index column (1,155 gcells, none
over the tracks), and the design routed with no violation.

Not done
--------

The register read select was left as it is: the RTL change that would balance it (a one-hot select
registered with the address) was not made, since the grade met 10 ns without it. The clock tree's insertion
(4.4 to 5.7 ns at ss) was not cut; a clock entry mid-strip gained 0.05 ns at 12.5 ns before (run *Core clock
entry point*).
