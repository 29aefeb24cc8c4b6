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

Timing views
------------

The SRAM macros have a typical timing view only. Every slack that involves an SRAM pin is an estimate. The
design is held to the macro's read data at about 7.3 ns into the 12.5 ns cycle, which allows for a slow
corner access time twice the typical one.
