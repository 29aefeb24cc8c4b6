Track cycle budget ECO
======================

Release 1.5 adds the track cycle budget (``TRACK_BUDGET``, ``RESULT_STATUS.BUDGET``) to release 1.4 as a
functional ECO on its routed database. The RTL and flow of release 1.4 are unchanged and still rebuild that
database; ``eco/rtl.patch`` and ``eco/tb.patch`` are applied to a copy of the tree, the patched RTL is
synthesized with the same script, ``eco/cones.py`` finds what changed between that netlist and the final one,
and ``eco/eco.tcl`` brings it into the database. The builds below ran on the release 1.4 database of the main
build folder, 4 layout threads, and were judged with the flow's own reports and, for builds E5 to E9, with the sign-off
command on the ECO's configuration at 80 MHz (whole runs for E5, E6 and E8, slack, clocks and electrical
alone for E7 and E9). Build E8 was the first release 1.5 run's. The builds E10 to E20 ran on a rebuild of the
same database (its final DEF is release 1.4's), judged by the flow's timing at 10 ns with the slow corner
alone and by the sign-off command at 100 MHz with some checks; build E20 is the release's.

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
   :widths: 40 20 20 20

   * - Area, um2 (the stage's own count)
     - E6
     - E8 (first release 1.5 run)
     - E20 (release 1.5)
   * - added by the patch (181 gates, 20 flip-flops, 8 inverters, a tie; E20: 161 gates, 16 read term
       gates on base inputs)
     - 1,948
     - 1,948
     - 2,027
   * - added by repair (E20: with 39 taps)
     - 3,004
     - 3,194
     - 2,786
   * - swept
     - 216
     - 216
     - 216
   * - given back by sizing base gates down
     - 5,155 (2,196 gates)
     - 4,179 (1,805 gates)
     - 4,772
   * - net
     - -239
     - +1,005
     - -175
   * - routed utilization (floorplan check)
     - 45.97%, PASS
     - 46.11%, FAIL
     - 45.98%, PASS

E6 kept only the worst slack at 10 ns while it gave area back, and the sign-off then read the register read
select 0.3 ns lower than before (+2.494 ns at 80 MHz), because the flow reads those paths about 0.28 ns
better than sign-off. E8 keeps 0.5 ns on every path through a down-sized gate, which holds the select
(+2.508 ns) but leaves 1,147 um2 of the needed area ungiven. No build met the area, the setup goals and the
electrical limits together.

Second round: the read select, taps and checks on the routed wires
--------------------------------------------------------------------

E8's sign-off at 10 ns put the worst path on the read select: ``u_bridge.reg_addr_q[2]`` to
``u_bridge.rdata_q[15]``, ending in the patch's own gate after release 1.4's last one (0.46 ns), which EC-3
said must not happen. Its electrical misses came from registers that down-sizing took to drive 1 (a drive-4
``u_regs.result_iterations_q[3]`` driving 0.107 pF at drive 1) and from new loads on base nets. Most of its
repair buffers were not for the patch's own paths: the patch's address decode and write data hung 0.3 pF
and 1 mm of new wire on small base drivers (``u_bridge.reg_addr_q[15]``: 4.3 ns of slew), and every
configuration register's write path then missed at 10 ns (173 endpoints before repair, 144 of them in
``pose_r_q``).

.. code-block:: none

   E8, flow at 10 ns (slow corner), worst path
     _33258_/Y (o21ai_1)          0.270   13.800   release 1.4's last gate of rdata_next[15]
     eco__32337_/Y (o21bai_4)     0.458   14.258   the patch's gate
     rdata_q[15]/D                        slack +0.105 (sign-off +0.008)

The fixes, each judged at the step where it acts:

- ``eco/cones.py`` finds, for each read data bit, the base gate that drives the register's D net and every
  way to fold the new term into it: an input ``p`` replaced by ``p | T`` or ``p & !T``, alone or in a pair,
  through one new gate each, or the same cell with one input more. The layout step takes an input with at
  least 1 ns of setup slack first, then a pair, then the wider cell where its row has free sites. 16 of
  the 17 bits join on inputs with 1.1 to 3.6 ns of slack; bit 9, where ``RESULT_STATUS.BUDGET`` shares the
  term, keeps the patch's own gates.
- A base net that the patch loads more than 80 um from its driver, on a branch with at least 1 ns of slack,
  is tapped through a buffer beside the driver (37 to 75 nets by build).
- After the detailed route the stage extracts again: down-sized drivers of misses, of slews over 1.3 ns or
  of paths under 0.2 ns get their start masters back, worst paths are sized up in place, changed nets near
  their slew limit are repaired with 15% in hand, and the changed nets are routed again.

.. list-table::
   :header-rows: 1
   :widths: 8 44 10 10 28

   * - Build
     - Change
     - Cells added
     - Net area, um2
     - Result
   * - E10
     - read terms in wider base gates (7 of 15 had room), check on the routed wires
     - 642
     - +1,054
     - flow at 10 ns -0.003 ns, the bits without room
   * - E11
     - taps on every far branch
     - 600
     - +674
     - 69 endpoints under the repair's aim instead of 173; the taps slowed the budget compare
   * - E12
     - taps only on branches with 1 ns of slack
     - 687
     - +357
     - sign-off at 100 MHz +0.097 ns; one register 3% over its slew and load limits
   * - E13
     - read terms on inputs with slack; read select never sized down; restore at 1.4 ns of slew
     - 614
     - -83
     - sign-off at 100 MHz +0.129 ns; electrical and frozen pass; 45.99%
   * - E14
     - repair keeps off the read select's nets, their new loads tapped
     - 466
     - -73
     - flow -0.148 and +0.074 ns: the new wires' coupling added 10 to 20% to the select's long nets; not taken
   * - E15
     - new nets routed at twice the layers' spacing
     - 598
     - +44
     - flow -0.076 ns; not taken
   * - E16
     - pairs of inputs before wider cells (all 16 bits on inputs), worst paths sized up on the routed wires
     - 614
     - -81
     - flow +0.170 ns; sign-off: one register over its limits, clock slew 295 ps at tt on 28 pins (a new
       flip-flop on the configuration gate's own output)
   * - E17
     - the gate's output excluded as a leaf
     - 649
     - -31
     - that flip-flop moved to another leaf and the budget compare with it: flow -0.077 ns; a repair on the
       routed wires changed nothing
   * - E18
     - first repair prices 1% of the period at 20% of area
     - 692
     - -54
     - flow +0.128 ns; sign-off: the same register over its limits, clock slew 151.2 ps at tt
   * - E19
     - down-sizing keeps its output slew under 1.25 ns and 0.25 ns of slack; restore over 1.3 ns
     - 674
     - -131
     - sign-off at 100 MHz: slack and electrical pass; clock slew 150.03 ps at tt on 2 pins (six new
       flip-flops on one leaf)
   * - E20
     - at most five new flip-flops a leaf (commit 01cf405)
     - 663
     - -175
     - flow +0.212 ns; sign-off at 100 MHz: slack (+0.136 ns), electrical, clocks, frozen, DRC, LVS,
       routing, antenna, equivalence and placement pass; 45.98%

The flow now reads the ECO's worst path at 10 ns 0.08 ns better than sign-off (E20: +0.212 against
+0.136 ns), where E8 was 0.1 ns apart. The 100 MHz goal of +0.25 ns is still missed. Two causes stay:
the budget compare (``budget_over_q``: a 21-bit sum of two counters and a compare in one cycle, about 20
gate levels) moves by 0.2 ns with the places of the new flip-flops, and the new wires add coupling to the
select's long nets, so bits that the patch does not touch (``rdata_q[23]``) lose up to 0.3 ns. The added
cells stay over the goal of 402: 200 are the patch's, 37 taps, and most of the rest are repair's buffers on
the patch's links, which E14 cut to 466 at the cost of setup.

Not done
--------

- The patch is not placed or routed by a tool that knows the old cone's places; the new gates go where the
  placer puts them among locked base cells.
- The read select keeps its release 1.4 gates; the read term joins on their inputs with slack. Its sign-off
  slack at 10 ns is what release 1.4 gave less the coupling of the new wires.
- The budget compare is not pipelined further, since that would move the check by a cycle, which the
  specification fixes.
