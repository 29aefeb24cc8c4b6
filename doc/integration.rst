Kearney-ICP integration notes
=============================

Kearney-ICP sits in the strip between the lidar receiver and the control subsystem. The chip has one of it.
These notes give what the chip around it must provide and what firmware must do.

Physical
--------

The block is a 3:1 strip whose long edges abut its two neighbours. Depth stream pins lie on the south edge,
the control port, interrupt, clocks and resets on the north edge, and the scan ports on the west edge.
Signals use met1 to met4 only. The block's supply pins are the ends of its met5 straps at the west and east
edges, on ``VPWR`` and ``VGND``. The chip's grid joins them there, since nothing can reach the block from
above met5 or across its long edges. The block's share of the static IR-drop budget is 2% per rail, with
8 mW taken for each SRAM macro. The chip's own drop up to those pins comes on top.

Clocks and resets
-----------------

``core_clk`` (80 MHz) and ``fabric_clk`` (50 MHz) are asynchronous and need no phase relation. The system
must release ``fabric_rst_n`` on a rising edge of ``fabric_clk`` with the bus master, and keep ``ahb_hsel`` low
while it is asserted. ``core_rst_n`` may be asserted and released at any time. Each domain can be reset alone
while the other runs, with the outcomes given in *Kearney-ICP interface*, section Resets.

Port timing
-----------

Port delays count from the mean clock arrival at the block's registers. The depth stream has 5.0 ns in and
out on ``core_clk``, and the control port, interrupt and ``fabric_rst_n`` have 9.0 ns on ``fabric_clk``, for a
``sky130_fd_sc_hd__buf_2`` driver and a 10 fF load. In functional mode the scan ports are held or unused. In
shift mode both clock ports take one 20 MHz tester clock, ``scan_en`` and ``scan_mode`` are 1, and the tester
drives ``scan_in`` and samples ``scan_out`` within 5 ns of the shift edge. A chain may start or end in either
clock domain, and the block's constraints time a chain port into the other domain only within the 12.5 ns
crossing bound, so a later tester edge is not covered.

Depth stream
------------

The receiver must tolerate ``depth_ready`` low for the length of a track (up to 0.75 ms with 20 iterations
of 512 points) after each frame that is tracked, and for the core reset. The block loses no pixel that it has
taken. A receiver that cannot stall should send frames no faster than the tracker runs.

Firmware
--------

1. After reset, wait until ``LINK.CORE_READY`` is set.
2. With ``CTRL`` clear, load the voxel index and model banks, and program the intrinsics, frame size,
   stride, depth range, gate and solver parameters, and an initial pose.
3. Set ``IRQ_ENABLE.POSE_DONE``, then ``CTRL.INTAKE_EN`` and ``CTRL.TRACK_EN``.
4. On each interrupt, read ``RESULT_TRACK``, the result words, and ``RESULT_TRACK`` again, and repeat if the
   two differ. Clear ``EVENTS.POSE_DONE`` by writing 1.

The model tables are prepared off line. For each voxel, firmware lists up to 16 model points nearest to the
voxel, nearest first, packed four to a row in banks 0 to 3, and points the voxel's index entry at its first
row. Rows may be shared by voxels. Tables can be changed only while no track runs.

The running pose is kept from track to track. Its rotation is not re-orthonormalized by the block, so
firmware that tracks for long periods can write an orthonormalized estimate between tracks.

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
     - outline, signal pins, the ``VPWR`` and ``VGND`` pins at the met5 strap ends, and obstructions on
       every layer up to met5
   * - Netlist
     - ``kearney_icp.v``
     - the routed netlist without supply connections
   * - Timing models
     - ``kearney_icp_ss.lib``, ``kearney_icp_tt.lib``, ``kearney_icp_ff.lib``
     - one cell ``kearney_icp`` with setup, hold and clock-to-output arcs at the ports, the clock tree
       delays and each clock's minimum period
   * - Parasitics
     - ``kearney_icp_ss.spef``, ``kearney_icp_tt.spef``, ``kearney_icp_ff.spef``
     - the routed wires, extracted
   * - Constraints
     - ``kearney_icp_func.sdc``, ``kearney_icp_shift.sdc``, ``kearney_icp_layout.sdc``
     - the function and shift modes, and the layout constraints from which the timing models are written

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
macro's own delays by 10% each way, against 5% for the cells and wires. Every slack that involves an SRAM pin
is an estimate, and so is each model's minimum period, which includes the paths through the macros. The
design is held to the macro's read data at about 7.3 ns into the 12.5 ns cycle, which allows for a slow
corner access time twice the typical one.

The parasitics are the flow's own extraction with the PDK's OpenRCX rules and the kit's cut resistance of
each corner. Sign-off extracts with the nominal cut resistance at every corner. On the build of the run
*Sign-off closure* (B5), the flow's worst setup slack at ss was +0.065 ns and sign-off's +0.049 ns.

The mode constraints are written as the timer resolved them on the ss parasitics. Each port delay is
referenced to the clock pin of the register nearest to the mean clock arrival of this layout, so they apply
to this netlist only. The layout constraints leave ``scan_en`` and ``scan_mode`` free, so the models hold the
functional and the scan arcs together. They have no driving cells on the inputs, because a driver's delay
would otherwise be counted into every arc of the model and again by the driver at the top.

The setup and hold arcs include the block's on-chip variation derates and no clock uncertainty. The
clock-to-output arcs are written without derates, so that the top's own derating of cell delays applies to
them. The output delay tables are indexed by the total load, which includes the pin capacitance that the
model gives to each output. On these terms the arcs of the sampled ports (``depth_data[0]``,
``depth_valid``, ``depth_ready``, ``ahb_hwdata[0]``, ``ahb_haddr[0]``, ``ahb_hrdata[0]``,
``irq_pose_done``) agree with the netlist's own timing within 6 ps at every corner. The hold arcs are up
to 4 ps less demanding than the netlist.

The inputs need hold times of about 3.0 ns on ``core_clk`` at ss and 1.1 ns at ff, because the block's clock
tree inserts about 4.0 ns and 1.5 ns. The top's tree must allow for the latencies that the models give.
The bounds and hold exceptions of the crossings between ``core_clk`` and ``fabric_clk`` are left out of the
models, and no port arc passes them. ``core_rst_n``, which the block bounds only by a maximum delay, appears
as a setup arc to ``core_clk`` of about 4.2 ns at ss. The top must bound that port itself.
