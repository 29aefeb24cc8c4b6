Track cycle budget ECO
======================

Release 1.5 adds the track cycle budget (``TRACK_BUDGET``, ``RESULT_STATUS.BUDGET``) to release 1.4 as a
functional ECO on its routed database. The RTL and flow of release 1.4 are unchanged and still rebuild that
database; ``eco/rtl.patch`` and ``eco/tb.patch`` are applied to a copy of the tree, the patched RTL is
synthesized with the same script, ``eco/cones.py`` finds what changed between that netlist and the final one,
and ``eco/eco.tcl`` brings it into the database. The builds below ran on the release 1.4 database of the main
build folder, 4 layout threads, and were judged with the flow's own reports and, for builds E5 to E9, with the sign-off
command on the ECO's configuration at 80 MHz (whole runs for E5, E6 and E8, slack, clocks and electrical
alone for E7 and E9). Build E8 is release 1.5's.

Cone of the patch
-----------------

Both netlists are simulated on the same random values of every register, port and macro output (32,768
patterns; half of them hold each bus small or large, since uniform values never decode an address). A
register or clock gate whose next state differs is changed; its cone is taken from the patched netlist down
to nets whose values equal a base net's (or its inverse). With uniform patterns alone the read data and error
registers and the configuration gate's enable looked unchanged: a read of 0x007C is one pattern in 16,384.

The first RTL patch kept the release 1.4 select (``select_rdata``) as a named net and ORed the budget fields
after it. No net of the routed database equals that select, because synthesis and repair merged it with the
load of the read data register, so the cone ran down into the table read data at the search lanes: 229
cells, spread over 2 mm. The patch now keeps release 1.4's whole next state of the read data register
(``rdata_next``), which is exactly the routed register's D net, and joins the budget fields after it. The
cone is then 181 gates with 20 new flip-flops, 36 changed registers and the configuration gate's enable, cut
at 134 base nets (8 through a new inverter), and sweeps 38 base gates.

.. code-block:: none

   registers changed: 36   (17 read data bits, err_q, 17 control registers, u_regs.u_cg_config)
   registers added: 20     (TRACK_BUDGET 17, two BUDGET flags, budget_over_q)
   cone cells brought in: 181
   cone inputs taken from base nets: 134, 8 of them through a new inverter

Placement, repair and area
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - Build
     - Change
     - Cells added
     - Moved
     - Net area, um2
     - Result
   * - E1
     - new cells at the mean of their neighbours, repair at 0.5 ns
     - 992
     - 7
     - +7,071
     - setup repair ends 0.45 ns short of its aim at 10 ns; cells strung along 1 mm wires
   * - E2
     - new gates at the mean of their loads only
     - 939
     - 7
     - +6,265
     - 3.5 ns short of the aim on the budget compare
   * - E3
     - each connected group of new cells at one place
     - (not routed)
     -
     -
     - 2,667 router violations left; abandoned
   * - E4
     - the placer spreads the new cells from the mean, base cells locked; repair at 0.3 ns; area
       recovery by the resizer
     - 646
     - 75
     - -2,370
     - the resizer keeps a cell's centre, so wider and narrower swaps moved 75 base cells and overlapped
       9; replaced by the project's own down-sizing
   * - E5
     - own down-sizing at 1.5 ns of slack; setup repair by sizing first at 0.2 ns
     - 521
     - 0
     - -250
     - sign-off at 80 MHz: setup +2.249 ns, clock slew on a new flip-flop 225 ps at tt, 1,722 slew
       violations from down-sized drivers, 80 clock nets left without wires
   * - E6
     - full repair at 0.3 ns; new flip-flops at their clock leaf; down-sizing at 0.4 ns that keeps the slew
       and load limits; clock-path buffers held
     - 658
     - 0
     - -239
     - sign-off at 80 MHz: equiv, frozen, power, IR, LVS pass; setup +2.494 ns, 23 slew and 6 load
       misses, clock slew 157.5 ps at tt on 58 pins, one m3.7 hole
   * - E7
     - down-sized gates near the floor sized back up by repair at 0.5 ns, buffers for slew and load, at
       most three new flip-flops a clock leaf
     - 694
     - 0
     - -43
     - the spread flip-flops lengthened the patch's links, repair ended 0.55 ns short, and down-sizing was
       allowed down to that floor: +2.075 ns at 80 MHz; clock check passes
   * - E8
     - as E7 with at most six new flip-flops a leaf, and every path through a down-sized gate kept at
       0.5 ns (release 1.5, commit 952b4ea)
     - 683
     - 0
     - +1,005
     - sign-off at 80 MHz: 28 checks pass; +2.508 ns; 7 slew and 2 load misses; 46.11% routed
   * - E9
     - as E8, no register down-sized, a down-sized gate kept at 0.3 ns or sized one step only, repair of
       slew and load at a 20% margin
     - 816
     - 0
     - +602
     - 3 electrical misses, clock slew 154 ps at tt on 27 pins, +2.495 ns; not taken

The added cells are the patch's 181 gates and 20 flip-flops, 8 inverters and a tie cell, and what repair
adds for the new logic's long links: the patch's sources and sinks lie up to 1.4 mm apart (the solver's done
flag, the control registers, the bridge and the configuration registers), and the new gates come out of
synthesis at the smallest drives. No attempt brought the added cells under the goal of 402, twice the patch's
own 201 cells; the fewest is E5's 521, which missed setup.

Release 1.4's routed utilization was 45.99% against the floorplan check's bound of 46.00%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Area, um2 (the stage's own count)
     - E6
     - E8 (release 1.5)
   * - added by the patch (181 gates, 20 flip-flops, 8 inverters, a tie)
     - 1,948
     - 1,948
   * - added by repair
     - 3,004
     - 3,194
   * - swept
     - 216
     - 216
   * - given back by sizing base gates down
     - 5,155 (2,196 gates)
     - 4,179 (1,805 gates)
   * - net
     - -239
     - +1,005
   * - routed utilization (floorplan check)
     - 45.97%, PASS
     - 46.11%, FAIL

E6 kept only the worst slack at 10 ns while it gave area back, and the sign-off then read the register read
select 0.3 ns lower than before (+2.494 ns at 80 MHz), because the flow reads those paths about 0.28 ns
better than sign-off. E8 keeps 0.5 ns on every path through a down-sized gate, which holds the select
(+2.508 ns) but leaves 1,147 um2 of the needed area ungiven. No build met the area, the setup goals and the
electrical limits together.

Not done
--------

- The patch is not placed or routed by a tool that knows the old cone's places; the new gates go where the
  placer puts them among locked base cells.
- The read select keeps its release 1.4 gates, so its sign-off slack at 10 ns is what release 1.4 gave less
  what down-sizing on its side paths cost.
