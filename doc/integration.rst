Kearney-ICP integration notes
=============================

Kearney-ICP sits in the strip between the lidar receiver and the control subsystem. The chip has one of it.
These notes give what the chip around it must provide and what firmware must do. Ports and registers are
given in *Kearney-ICP interface*, and the layout flow in *Kearney-ICP layout flow*. Figures come from the
release that they name (the pin places from release 2.1, which release 2.2 keeps, and the clock latencies
from release 2.2, run record *Release 2.2*), and
otherwise from the sign-off build B6 of the run record *Sign-off closure* (commit edf938a).

Outline and pins
----------------

The block is a 3:1 strip of 3,185.50 x 1,074.40 um with its origin at the south-west corner. Its long edges
abut the neighbours to the north and south. From release 2.1 the logic column stands in the middle of the
strip, from x = 1,436.58 to 1,748.92 um of the die, and the signal pins of the north and south edges lie
within it, clear of the macros' halos: the control port,
the interrupt, clocks and resets on the north edge, the depth stream on the south edge. The scan ports stay
on the west edge. North and south pins are met2 rectangles of 0.14 x 0.485 um at the die edge, west pins met3
rectangles of 0.8 x 0.3 um. Positions are the pin centres in die coordinates, written by
``scripts/pin_table.py`` from the routed DEF of release 2.1 (``make pin-table``; ``make pin-table-check``
compares the table with the DEF). The flow places pins by order of connection, so bits of a bus are not in
order along the edge. Bus positions are
listed from bit 0 upwards.

.. pin table begin (written by scripts/pin_table.py from the routed DEF; do not edit)

.. list-table::
   :header-rows: 1
   :widths: 16 7 8 8 61

   * - Port
     - Dir
     - Edge
     - Layer
     - Position (x on north and south, y on west), um
   * - ``core_clk``
     - input
     - north
     - met2
     - 1517.77
   * - ``core_rst_n``
     - input
     - north
     - met2
     - 1446.93
   * - ``fabric_clk``
     - input
     - north
     - met2
     - 1547.21
   * - ``fabric_rst_n``
     - input
     - north
     - met2
     - 1522.37
   * - ``ahb_haddr[15:0]``
     - input
     - north
     - met2
     - 1508.57, 1509.49, 1490.17, 1487.41, 1481.89, 1476.37, 1474.53, 1482.81, 1475.45, 1483.73, 1480.05,
       1478.21, 1479.13, 1480.97, 1488.33, 1477.29
   * - ``ahb_hrdata[31:0]``
     - output
     - north
     - met2
     - 1514.09, 1516.85, 1518.69, 1614.37, 1610.69, 1607.01, 1561.01, 1616.21, 1611.61, 1612.53, 1530.65,
       1513.17, 1615.29, 1613.45, 1535.25, 1527.89, 1502.13, 1515.93, 1506.73, 1505.81, 1500.29, 1501.21,
       1512.25, 1503.97, 1497.53, 1492.93, 1515.01, 1493.85, 1489.25, 1492.01, 1511.33, 1491.09
   * - ``ahb_hready``
     - input
     - north
     - met2
     - 1496.61
   * - ``ahb_hreadyout``
     - output
     - north
     - met2
     - 1498.45
   * - ``ahb_hresp``
     - output
     - north
     - met2
     - 1504.89
   * - ``ahb_hsel``
     - input
     - north
     - met2
     - 1495.69
   * - ``ahb_hsize[2:0]``
     - input
     - north
     - met2
     - 1510.41, 1503.05, 1507.65
   * - ``ahb_htrans[1:0]``
     - input
     - north
     - met2
     - 1735.81, 1499.37
   * - ``ahb_hwdata[31:0]``
     - input
     - north
     - met2
     - 1458.89, 1467.17, 1465.33, 1485.57, 1470.85, 1469.93, 1471.77, 1472.69, 1486.49, 1473.61, 1447.85,
       1459.81, 1448.77, 1457.97, 1449.69, 1453.37, 1460.73, 1450.61, 1451.53, 1452.45, 1454.29, 1468.09,
       1455.21, 1456.13, 1469.01, 1462.57, 1484.65, 1457.05, 1461.65, 1463.49, 1464.41, 1466.25
   * - ``ahb_hwrite``
     - input
     - north
     - met2
     - 1494.77
   * - ``irq_pose_done``
     - output
     - north
     - met2
     - 1525.13
   * - ``depth_data[15:0]``
     - input
     - south
     - met2
     - 1446.93, 1456.13, 1448.77, 1452.45, 1457.05, 1457.97, 1458.89, 1450.61, 1459.81, 1460.73, 1453.37,
       1449.69, 1447.85, 1454.29, 1455.21, 1451.53
   * - ``depth_eol``
     - input
     - south
     - met2
     - 1461.65
   * - ``depth_flags[1:0]``
     - input
     - south
     - met2
     - 1462.57, 1463.49
   * - ``depth_ready``
     - output
     - south
     - met2
     - 1464.41
   * - ``depth_sof``
     - input
     - south
     - met2
     - 1465.33
   * - ``depth_valid``
     - input
     - south
     - met2
     - 1466.25
   * - ``scan_en``
     - input
     - west
     - met3
     - 511.70
   * - ``scan_in[7:0]``
     - input
     - west
     - met3
     - 11.22, 9.86, 8.50, 7.14, 5.78, 4.42, 3.06, 1.70
   * - ``scan_mode``
     - input
     - west
     - met3
     - 638.18
   * - ``scan_out[7:0]``
     - output
     - west
     - met3
     - 542.98, 541.62, 545.70, 537.54, 544.34, 536.18, 538.90, 540.26

.. pin table end

The LEF abstract is the reference for pin shapes. A change of outline or pin placement changes this table.

Supplies and IR drop
--------------------

``VPWR`` and ``VGND`` are the only supplies. Their pins are the ends of the block's met5 straps at the west and
east edges, each 4 um long and 8 um wide, 26 on each net:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Net
     - x
     - Strap centres y, um
   * - ``VPWR``
     - 0 to 4, 3,181.5 to 3,185.5
     - 30.88 + 80 k, for k = 0 to 12 (30.88 to 990.88)
   * - ``VGND``
     - 0 to 4, 3,181.5 to 3,185.5
     - 70.88 + 80 k, for k = 0 to 12 (70.88 to 1,030.88)

Nothing can reach the block from above met5 or across its long edges, so the chip's grid must join every
strap end at both the west and the east edge, with met5 of at least the strap's 8 um width. A strap fed at one
end only drops four times as much at its far end as one fed at both does at its middle. The straps run the
whole length over the macros, so the block needs no other connection.

The block's share of the static IR-drop budget is 2% per rail, counted from these pins, with 8 mW taken for
each SRAM macro. Sign-off measured 0.41% (7.34 mV) on VPWR and 0.38% (6.80 mV) on VGND at 88.9 mW at 80 MHz,
and 0.48% (8.64 mV) and 0.46% (8.22 mV) at 94.0 mW at 100 MHz, on release 1.4. The chip's own drop up to the
pins comes on top of the block's.

The block draws 88.9 mW at 80 MHz and 94.0 mW at 100 MHz on the sign-off's workload (tables loaded, two frames
tracked, typical corner), of which 64 mW is the 8 mW per SRAM macro that the requirements take. The macros'
Liberty adds 5.3 and 6.3 mW of clock-pin power, which follows how often each macro is selected. The
specification's section Power gives the shares.

Keep-outs
---------

The block uses every routing layer. Signals route on met1 to met4, and met5 carries the supply straps. The
abstract obstructs met1 to met4 over the whole block except at the signal pins, and met5 from y = 26.88 um to
1,034.88 um over the whole length. Top-level wires and cells must therefore stay off the block and go round
it. There is no feedthrough.

Clocks and resets
-----------------

``core_clk`` (80 MHz, or 100 MHz in the block's 100 MHz grade) and ``fabric_clk`` (50 MHz) are
asynchronous and need no phase relation, except in the shift mode, where both take one tester clock (section
Port timing). Both grades are the same layout, and a chip that clocks the block at
100 MHz must hold ``core_rst_n`` and the crossings to the 10 ns bounds below in place of 12.5 ns. Both enter at
the north edge of the logic column, and each has its own tree in the block. The core tree spans the strip. Its
insertion delay is 3.98 ns at ss at the registers' mean (3.82 to 4.12 ns), with 0.30 ns of skew, and 1.42 ns
at ff (1.37 to 1.48 ns), on release 2.2 (the flow's clock report on the final database; release 2.1: 4.01 ns
and 1.45 ns). The fabric tree inserts 1.02 ns at ss and 0.38 ns at ff (release 2.1: 1.03 and
0.39 ns). The timing models give these latencies, and the top's tree must allow for them.

Inside the block 25 latch-based clock gates (``sky130_fd_sc_hd__sdlclkp``) stop ``core_clk`` to the units,
register groups and SRAM macros that have no work, and the fabric logic is not gated. Every gate takes
``scan_en`` as its test enable, so the shift mode clocks every flip-flop and macro on each tester edge, and the
tester needs no other control. The gates leave the ports' timing and the cycle-level behaviour unchanged.

The SRAM wrapper differs from a plain instance of the macro in three ways that matter to anyone who reuses it:

- Port 1 is never used. Its clock is held low, its select high and its address at 0, so the timer lists its
  clock pin as unclocked and its address pins as tied.
- Port 0's clock comes through a gate enabled by the macro's select, so the macro sees a rising edge only at
  the end of a cycle in which it is selected, and its clock-pin energy follows its use.
- The read data register beside the macro loads only in the cycle after a read, and holds the last word read
  in between. A unit that reads it in the cycle after a read gets exactly what a free-running register gave.
  ``make sram-wrapper`` compares the wrapper with a free-clock macro on random traffic.

``core_rst_n`` may be asserted and released at any time, with ``core_clk`` running or stopped. Its
assertion clears the block's two-stage reset synchronizer, which resets the core logic at once, and the core
leaves reset on the second rising edge of ``core_clk`` after the release reaches the synchronizer. Because
the release is synchronized inside, the top owes the port no timing relation to either clock in the func
mode, and the timing models carry no arc for it. The top must still meet the following:

- Each assertion must hold the pin low for at least 3 ns. The synchronizer's ``sky130_fd_sc_hd__sdfrtp_1``
  flip-flops need a low pulse of 0.37 ns on their reset pin at ss with a sharp edge, and 2.6 ns at the
  1.5 ns transition limit that the constraints hold on every pin.
- The pin must be driven without glitches, by a flip-flop or a reset controller for example. A shorter low
  pulse can reset part of the core and leave the rest running.
- In the shift mode the pin must be held high while the clocks run, because ``scan_mode`` takes it past the
  synchronizer to the core flip-flops. A tester that resets the core in that mode stops ``core_clk`` and
  releases ``core_rst_n`` at least 12.5 ns before the next rising edge of ``core_clk`` at the pin. That is the
  maximum delay from the pin to every flip-flop that the block's constraints hold in every mode, and it
  takes no credit for the clock tree's insertion delay.

``fabric_rst_n`` is a clocked input on ``fabric_clk``. The system must release it on a rising edge of
``fabric_clk`` together with the bus master, within the port's 9.0 ns budget, and must keep ``ahb_hsel`` low
while it is asserted. It is asserted asynchronously.

Each domain can be reset alone while the other runs. The outcomes are given in *Kearney-ICP interface*,
section Resets.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's registers, not from the clock pin. An
input budget of 5.0 ns lets the signal arrive at the pin up to 5.0 ns after that arrival, and it must not
change before it (0 ns minimum). An output budget of 5.0 ns leaves the chip 5.0 ns from the pin to the next
edge at its own registers, with the same reference. Inputs are timed for a ``sky130_fd_sc_hd__buf_2`` driver
and outputs for a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 16 16

   * - Ports
     - Clock
     - Mode
     - Input max / min
     - Output max / min
   * - ``depth_*``
     - ``core_clk``
     - func, shift
     - 5.0 / 0 ns
     - 5.0 / 0 ns
   * - ``ahb_*``, ``irq_pose_done``, ``fabric_rst_n``
     - ``fabric_clk``
     - func, shift
     - 9.0 / 0 ns
     - 9.0 / 0 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - both
     - func
     - 2.5 / 0 ns
     - 2.5 / 0 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - both
     - shift
     - 5.0 / 0 ns
     - 5.0 / 0 ns
   * - ``core_rst_n``
     -
     - every mode
     - 12.5 ns maximum delay, no hold
     -

In the func mode ``scan_en`` and ``scan_mode`` are held at 0 and the scan inputs are unused. In the shift mode
both clock ports take one 20 MHz tester clock, ``scan_en`` and ``scan_mode`` are 1, and both resets must be
held high, since ``scan_mode`` takes ``core_rst_n`` past the reset synchronizer straight to the core
flip-flops. The tester drives ``scan_in`` and samples ``scan_out`` within 5 ns of the shift edge. In release 2.2, as in
releases 2.0 and 2.1, seven of the 8 chains hold 731 flip-flops and one holds 730, with 16 lockup latches where the chains change
clock; the 63 spare flip-flops are among them. A
chain may start or end in either clock domain. In the shift mode the two clock ports take one clock, so the
block's constraints time each chain port against both references and each lockup latch into the next
flip-flop as synchronous paths, hold included, at ss and ff. A change of ``scan_en`` or ``scan_mode``
between the modes is timed by neither mode.

Depth stream
------------

The receiver must tolerate ``depth_ready`` low for the length of a track (up to 0.75 ms with 20 iterations
of 512 points at 80 MHz, 0.881 ms with 31 at 100 MHz, and at 80 MHz with 31 either 1.10 ms without a track
budget or under 1 ms with the budget of section Track budget) after each frame that is tracked, and during a
core reset. The block loses no pixel that it
has taken. A receiver that cannot stall should send frames no faster than the tracker runs.

Hand-off views
--------------

The views are written from the final layout by ``make views`` into ``build/views``. The layout is placed
and routed once, and the views of every corner are taken from it.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - Files
     - Content
   * - Layout
     - ``kearney_icp.gds``
     - the routed block merged with the layouts of its cells and SRAM macros
   * - Abstract
     - ``kearney_icp.lef``
     - outline, signal pins, the ``VPWR`` and ``VGND`` pins at the met5 strap ends, met1 to met4 obstructed
       over the whole block, and met5 obstructed over the band of its straps
   * - Netlist
     - ``kearney_icp.v``
     - the routed netlist without supply connections
   * - Timing models
     - ``kearney_icp_ss.lib``, ``kearney_icp_tt.lib``, ``kearney_icp_ff.lib``
     - one cell ``kearney_icp`` with setup, hold and clock-to-output arcs at the ports, no arc at
       ``core_rst_n``, the clock tree delays and each clock's minimum period
   * - Parasitics
     - ``kearney_icp_ss.spef``, ``kearney_icp_tt.spef``, ``kearney_icp_ff.spef``
     - the routed wires, extracted
   * - Constraints
     - ``kearney_icp_func.sdc``, ``kearney_icp_shift.sdc``, ``kearney_icp_layout.sdc``
     - the func and shift modes, and the layout constraints from which the timing models are written

Each corner's timing model and parasitics come from a layout session in which only that corner is loaded.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Corner
     - Cell library
     - SRAM view
     - Extraction rules and cut resistance
   * - ss
     - ``ss_100C_1v60``
     - ``TT_1p8V_25C``
     - max
   * - tt
     - ``tt_025C_1v80``
     - ``TT_1p8V_25C``
     - nom
   * - ff
     - ``ff_n40C_1v95``
     - ``TT_1p8V_25C``
     - min

The SRAM macros have a typical timing view only, which every corner reads. The constraints derate the
macro's own delays by 10% each way, against 5% for the cells and wires. Every figure that involves an SRAM pin
is an estimate, and so is each model's minimum period, which includes the paths through the macros (11.10 ns
for ``core_clk`` at ss on release 1.1). The design is held to the macro's read data at about 7.3 ns into the 12.5 ns cycle,
which allows for a slow corner access time twice the typical one.

The parasitics are the flow's own extraction with the PDK's OpenRCX rules and the kit's cut resistance of
each corner. Sign-off extracts with the nominal cut resistance at every corner. On release 1.1 the flow's worst
setup slack at ss is +1.396 ns and sign-off's +1.314 ns.

The mode constraints are written as the timer resolved them on the ss parasitics. Each port delay is
referenced to the clock pin of the register nearest to the mean clock arrival of this layout, so they apply
to this netlist only. The layout constraints leave ``scan_en`` and ``scan_mode`` free, so the models hold the
functional and the scan arcs together. They have no driving cells on the inputs, because a driver's delay
would otherwise be counted into every arc of the model and again by the driver at the top.

The setup and hold arcs include the block's on-chip variation derates and no clock uncertainty. The
clock-to-output arcs are written without derates, so that the top's own derating of cell delays applies to
them. The output delay tables are indexed by the total load, which includes the pin capacitance that the
model gives to each output.

``make views`` checks each timing model against the block's own timing at its corner, from the routed
netlist with its parasitics: setup and hold at every input, clock to output at every output, and the clock
pins' capacitance, within 10 ps and 0.5 fF. The model and the reference come from the same timer, netlist and
parasitics, so only the model's table interpolation may differ, and 10 ps is a fifth of the hold
uncertainty. The asynchronous ports, which the view scripts list (``core_rst_n`` alone), must have no arc at
all. Any other input with a maximum delay and no port delay fails, and so does an arc of a kind that the
check does not compare, so no port is left reported and unchecked. ``make views`` also checks the abstract
against the GDS: the outline, every pin's name, layer and side, met1 to met4 closed over the whole block,
and met5 obstructed where the straps lie.

The inputs on ``core_clk`` need hold times of about 3.5 ns at ss and 1.3 ns at ff (``depth_data[0]``,
derated), because the block's clock tree inserts about 4.6 ns and 1.7 ns. The top's tree must allow for the
latencies that the models give. The bounds and hold exceptions of the crossings between ``core_clk`` and
``fabric_clk`` are left out of the models, and no port arc passes them.

The models are written with a false path from ``core_rst_n``, so its pin has no arc. The block's constraints
keep their 12.5 ns maximum delay on it, which a setup arc would credit with the clock tree's insertion delay
(4.1 ns too short at ss, 2.3 ns at tt and 1.5 ns at ff). The release is synchronized inside, so a chip
integrator treats the port as asynchronous, and a recovery arc at the pin would only hold the top to a
relation with ``core_clk`` that the design does not need. What the top must meet is given in section Clocks
and resets.

Spare cells
-----------

The layout holds seven clusters of spare cells for a change made in metal alone. Three stand in the middle of
the logic column at one sixth, one half and five sixths of the core height, and one in the central band under
the middle of each macro column, so that every unit's flip-flops in the logic column and every macro column's
band segment have a cluster within 300 um. Each cluster holds:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``sky130_fd_sc_hd__sdfrtp_1``
     - 9
     - eight register bits and a status bit or the register's read select bit
   * - ``sky130_fd_sc_hd__mux2_1``
     - 8
     - load enables of the register bits
   * - ``sky130_fd_sc_hd__a21o_1``
     - 8
     - read terms, each joining one bit to the read data's OR
   * - ``sky130_fd_sc_hd__and4_1``, ``sky130_fd_sc_hd__nor4_1``
     - 1 each
     - decode of a word address
   * - ``sky130_fd_sc_hd__nand2_1``, ``sky130_fd_sc_hd__nor2_1``
     - 2 each
     - enable terms
   * - ``sky130_fd_sc_hd__inv_2``
     - 2
     - a changed reset value, on a flip-flop's D and Q
   * - ``sky130_fd_sc_hd__or2_1``
     - 1
     - a sticky status bit
   * - ``sky130_fd_sc_hd__conb_1``
     - 1
     - the cluster's tie cell

A cluster takes 479 um2. The spare flip-flops are clocked by ``core_clk`` through the clock tree, reset by the
core reset tree and stitched into the scan chains, with D tied low, so they shift and capture like any other
flip-flop. The spare gates have every input tied to the cluster's tie cell and are held from repair. Every
instance name begins with ``spare_`` and names its cluster (``spare_<cluster>_<cell>_<n>``). A metal-only
change finds its cells by that name, moves the inputs that it needs from the tie nets to the functional nets,
connects the outputs, and routes again only the nets that it touched, so no base cell moves. A new register
read joins the registered one-hot read select of *Kearney-ICP specification* with one spare flip-flop for its
select bit, loaded through a ``nor2``, an ``inv_2`` and an ``a21o``, and one ``a21o`` for each data bit, so one
cluster holds a register of up to 7 bits with its read term, or 8 bits without it. The floorplan and scan check reports the clusters and their
reach.

Firmware
--------

1. After a reset of either domain, wait until ``LINK.CORE_READY`` is set before a core register or table is
   accessed. After a core reset, wait 5 ``fabric_clk`` cycles before polling.
2. With ``CTRL`` clear, load the voxel index and model banks, and program the intrinsics, frame size,
   stride, depth range, gate and solver parameters, the track budget, and an initial pose.
3. Set ``IRQ_ENABLE.POSE_DONE``, then ``CTRL.INTAKE_EN`` and ``CTRL.TRACK_EN``.
4. On each interrupt, read ``RESULT_TRACK``, the result words, and ``RESULT_TRACK`` again, and repeat if the
   two differ. Clear ``EVENTS.POSE_DONE`` by writing 1.

The model tables are prepared off line. For each voxel, firmware lists up to 16 model points nearest to the
voxel, nearest first, packed four to a row in banks 0 to 3, and points the voxel's index entry at its first
row. Rows may be shared by voxels. Tables can be read or written only while no track runs. A table or pose
write that gets ERROR has had no effect and can be repeated once ``STATUS.BUSY`` is clear.

A core reset returns every core register to its reset value, so firmware must program the registers and the
pose again afterwards. The tables keep their contents, except a word whose write was in flight at the reset.

Frame geometry, depth range and intrinsics should be changed with ``CTRL.INTAKE_EN`` clear, and tracking
parameters between tracks. The running pose is kept from track to track. Its rotation is not
re-orthonormalized by the block, so firmware that tracks for long periods can write an orthonormalized
estimate between tracks.

Track budget
------------

The guidance loop needs ``irq_pose_done`` within 1 ms of the frame's last transfer. ``TRACK_BUDGET`` bounds
the track's cycle count, and the specification's section Interrupt latency derives the value for each grade
as 1 ms of core cycles less the interrupt's worst-case latency:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Grade
     - 1 ms
     - Latency
     - ``TRACK_BUDGET``
   * - 80 MHz
     - 80,000 cycles
     - 5 cycles
     - 79,995 (0x1387B)
   * - 100 MHz
     - 100,000 cycles
     - 7 cycles
     - 99,993 (0x18699)

With the budget programmed, ``ITER_LIMIT`` can take any value up to 31 at either grade. On the workload's
512-point frames at ``ITER_LIMIT`` 31, the budget ends the track after 28 iterations at 80 MHz, and at
100 MHz the limit ends it after 31 first. The budget is not a timer. It stops a track only between
iterations, and the first iteration always runs, so a track whose first iteration alone is longer than the
budget still runs that iteration.

A track stopped by the budget reports ``RESULT_STATUS.STOP`` = 2 with ``RESULT_STATUS.BUDGET`` set. Its
result is written as at the limit, after fewer iterations than ``ITER_LIMIT`` allows
(``RESULT_STATUS.ITERATIONS`` gives the count). Every other stop clears ``BUDGET``. A write to
``TRACK_BUDGET`` during a track applies from that track's next check. A core reset clears it to 0, which is
no budget, so firmware programs it again with the other registers. A fabric reset leaves it.
