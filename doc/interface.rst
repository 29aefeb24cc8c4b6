Kearney-ICP interface
=====================

Kearney-ICP is seen by the system through three interfaces: a depth stream from the lidar receiver on
``core_clk``, an AHB-Lite slave on ``fabric_clk`` that carries every register and table access, and the
``irq_pose_done`` interrupt. This document gives everything that is visible at the ports and in the
registers, in enough detail to verify the block from it. The arithmetic behind the registers is given in
*Kearney-ICP specification*.

Ports
-----

Every output is driven straight from a flip-flop. Depth stream inputs go straight to a flip-flop. Control
port inputs reach their first flip-flops through the address-phase decode.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 14 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 80 MHz in functional mode
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Asserted asynchronously, released through a two-stage reset synchronizer
   * - ``fabric_clk``
     - in
     - 1
     -
     - Fabric clock, 50 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - ``fabric_clk``
     - AHB-Lite bus reset, active low. Asserted asynchronously, released by the system on a rising edge of
       ``fabric_clk``
   * - ``depth_valid``
     - in
     - 1
     - ``core_clk``
     - A pixel is presented
   * - ``depth_data``
     - in
     - 16
     - ``core_clk``
     - Depth in millimetres, unsigned
   * - ``depth_flags``
     - in
     - 2
     - ``core_clk``
     - Receiver flags. Bit 0 is no return, bit 1 is saturated
   * - ``depth_sof``
     - in
     - 1
     - ``core_clk``
     - First pixel of a frame
   * - ``depth_eol``
     - in
     - 1
     - ``core_clk``
     - Last pixel of a line
   * - ``depth_ready``
     - out
     - 1
     - ``core_clk``
     - The block takes the pixel presented in this cycle
   * - ``ahb_hsel`` ... ``ahb_hwdata``
     - in
     - 1, 16, 2, 1, 3, 1, 32
     - ``fabric_clk``
     - AHB-Lite slave inputs: ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hready``, ``hwdata[31:0]``. ``htrans[0]`` is not read
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - ``fabric_clk``
     - AHB-Lite slave outputs
   * - ``irq_pose_done``
     - out
     - 1
     - ``fabric_clk``
     - Interrupt, active high level: ``EVENTS.POSE_DONE`` and ``IRQ_ENABLE.POSE_DONE``. It follows a write
       that changes either bit within 4 ``fabric_clk`` cycles of the write's OKAY
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Also the test enable of every clock gate. Held at 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode. Selects ``core_rst_n`` in place of the synchronized core reset. Held at 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs, tied low in the RTL and connected when the chains are stitched

Depth stream
------------

A pixel is transferred on a rising edge of ``core_clk`` at which ``depth_valid`` and ``depth_ready`` are both
high. ``depth_data``, ``depth_flags``, ``depth_sof`` and ``depth_eol`` are qualified by ``depth_valid``.
The receiver may hold ``depth_valid`` low between any two pixels. It may also drop ``depth_valid`` before the
pixel is taken, and that pixel is then not transferred.

Pixels are counted by column and line. ``depth_sof`` marks pixel (0, 0) of a frame and always restarts both
counters. ``depth_eol`` marks the last pixel of a line. The next pixel is column 0 of the next line. A frame
ends with the ``depth_eol`` of line ``FRAME.LAST_LINE``. Columns past 1023 are dropped, but their ``depth_eol``
still ends the line.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``depth_sof`` before the frame has ended
     - The partial frame is discarded, ``EVENTS.SHORT_FRAME`` is set, and the pixel starts a new frame
   * - Pixels after the frame has ended and before the next ``depth_sof``
     - Transferred and dropped
   * - Pixels after a core reset, or after ``CTRL.INTAKE_EN`` is set, before the first ``depth_sof``
     - Transferred and dropped
   * - More than 512 points in a frame
     - The first 512 are kept, the rest are dropped, ``EVENTS.OVERFLOW`` is set
   * - A frame ends while ``CTRL.TRACK_EN`` is set
     - Tracking starts. ``depth_ready`` is low at every rising edge from the second after the transfer that
       ended the frame until the track has ended, so at most one more pixel is transferred. It is held and
       processed as the first pixel after the track, and a ``depth_sof`` on it starts the next frame as
       usual. ``depth_ready`` rises on the first edge after the edge that writes the result registers,
       unless the held pixel ends a tracked frame
   * - A frame ends while ``CTRL.TRACK_EN`` is clear
     - The frame is kept in the point buffer, and the next frame overwrites it
   * - ``CTRL.INTAKE_EN`` clear
     - ``depth_ready`` is high and every pixel is dropped. Clearing it abandons a frame in progress with no
       event, and any pixel held for the next frame. Cleared during a track, it raises ``depth_ready`` on the
       ``core_clk`` edge after the one that writes ``CTRL``, and set again during the same track, it lowers
       ``depth_ready`` in the same way until the track ends
   * - ``core_rst_n`` asserted
     - ``depth_ready`` is low from the assertion until the second ``core_clk`` rising edge after the reset
       synchronizer releases the core logic, or after the release of ``core_rst_n`` itself while
       ``scan_mode`` is 1

Otherwise ``depth_ready`` is high.

A pixel is valid when ``depth_flags`` is 0, ``depth_data[15]`` is 0, and ``DEPTH.MIN`` <= ``depth_data`` <=
``DEPTH.MAX``. Valid pixels on the sampling grid (``STRIDE``) become points, numbered from 0 in the order of
transfer.

Control port
------------

The slave implements AHB-Lite with 32-bit word transfers. A transfer is taken in an address phase in which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY transfers, and cycles without
``ahb_hsel``, get a zero-wait OKAY response. ``ahb_hrdata`` is 0 in every cycle except the one in which a
read completes with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Response
   * - Local register (``ID``, ``LINK``)
     - No wait state, OKAY. Read data in the first data-phase cycle
   * - Core register or table, core side ready
     - Wait states (``ahb_hreadyout`` low, ``ahb_hresp`` low) while the access crosses to ``core_clk`` and
       back, then OKAY with read data, or a two-cycle ERROR where the table below says so. At most 12 wait
       states in functional mode with the core side ready
   * - Core register or table while ``LINK.CORE_READY`` is low
     - Two-cycle ERROR, no effect. The exception is the crossing's reset handshake that follows a reset of
       the fabric side itself, during which the access waits (section Resets)
   * - ``ahb_hsize`` other than word (2), or ``ahb_haddr[1:0]`` not 0
     - Two-cycle ERROR, no effect
   * - An address that the register map does not name
     - Two-cycle ERROR, no effect
   * - Write to a table, or to a pose register (``POSE_*``), while ``STATUS.BUSY`` is set
     - Two-cycle ERROR, no effect
   * - Read of a table while ``STATUS.BUSY`` is set
     - Two-cycle ERROR
   * - Write to a read-only register
     - OKAY, no effect

A two-cycle ERROR drives ``ahb_hreadyout`` low and ``ahb_hresp`` high in the first cycle, and both high in
the second. Accesses complete in order. A write takes effect in the core before its OKAY response, so a
read after a write to the same address returns the written value.

Register map
------------

Offsets are within the block's 64 KiB window. Reserved bits read 0 and are ignored on write. ``TRACK_BUDGET``
(0x007C) and ``RESULT_STATUS.BUDGET`` are new in release 1.5. Release 1.4 does not name 0x007C and answers
it with a two-cycle ERROR. Release 2.0 keeps release 1.5's map, and every access, register and interrupt
behaves as in release 1.5, to the cycle. Reset values
are those after a reset of the domain that holds the register (``ID`` and ``LINK`` are fabric side, all
others core side).

.. list-table::
   :header-rows: 1
   :widths: 9 16 6 16 53

   * - Offset
     - Name
     - Type
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4B494350
     - Block identifier
   * - 0x0004
     - ``LINK``
     - RO
     - 0x00000002
     - [0] ``CORE_READY``: the core side is out of reset and the crossing is idle-synchronized. After
       ``core_rst_n`` is asserted it reads 1 until the reset has crossed, through two synchronizer stages and
       the link state, and clears within 4 ``fabric_clk`` cycles.
       [1] ``FLUSH``: the reset handshake of the crossing is in progress. The handshake starts with the
       fabric reset, so ``FLUSH`` reads 1 after it. It clears within 3 ``fabric_clk`` cycles if the core side
       is in reset
   * - 0x0010
     - ``CTRL``
     - RW
     - 0
     - [0] ``INTAKE_EN``: take frames. [1] ``TRACK_EN``: track each frame that ends
   * - 0x0014
     - ``STATUS``
     - RO
     - 0
     - [0] ``BUSY``: a track is running. It is set at most 12 ``core_clk`` cycles after the transfer
       that ends a tracked frame, counted as for ``PERF_TRACK``, and clears on the edge that writes the
       result registers. [1] ``IN_FRAME``: the intake is inside a frame.
       [12:8] ``ITERATION``: index of the running iteration, or of the last iteration run while no track
       runs. It steps on the edge that ends the solve, so it reads the next iteration's index from that
       iteration's first cycle. [25:16] ``POINTS``: points of the last frame that ended (0 to 512).
       ``IN_FRAME``, ``POINTS`` and the events ``SHORT_FRAME`` and ``OVERFLOW`` reflect a pixel within 8
       ``core_clk`` cycles of its transfer (``IN_FRAME`` after 1, the events after 2, ``POINTS`` after 6),
       or of its processing if it was held
   * - 0x0018
     - ``EVENTS``
     - W1C
     - 0
     - [0] ``POSE_DONE``: a track has ended. [1] ``SHORT_FRAME``: a frame was cut by ``depth_sof``.
       [2] ``OVERFLOW``: a frame had more than 512 points
   * - 0x001C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] ``POSE_DONE``
   * - 0x0020
     - ``TRACK_COUNT``
     - RO
     - 0
     - [15:0] Number of tracks ended since reset, modulo 65536
   * - 0x0024
     - ``PERF_POINT``
     - RO
     - 0
     - [7:0] Longest interval, in ``core_clk`` cycles, between two points issued to the search in one
       iteration of the last track. ``PERF_POINT``, ``PERF_ITER`` and ``PERF_TRACK`` are written with the
       result registers, and keep the previous track's values while a track runs
   * - 0x0028
     - ``PERF_ITER``
     - RO
     - 0
     - [15:0] Longest iteration of the last track, in ``core_clk`` cycles, from its first point issued to
       the first point of the next iteration, or to the end of the track
   * - 0x002C
     - ``PERF_TRACK``
     - RO
     - 0
     - [19:0] Cycles of ``core_clk`` from the transfer that ended the frame to the end of the last track.
       For a frame ended by a held pixel, counts start when that pixel is processed
   * - 0x0040
     - ``FRAME``
     - RW
     - 0x000000EF
     - [9:0] ``LAST_LINE``: index of the last line of a frame (lines less one)
   * - 0x0044
     - ``STRIDE``
     - RW
     - 0
     - [3:0] ``STEP_U``, [7:4] ``STEP_V``: a pixel is sampled when its column is a multiple of
       ``STEP_U`` + 1 and its line a multiple of ``STEP_V`` + 1
   * - 0x0048
     - ``DEPTH``
     - RW
     - 0x7FFF0001
     - [15:0] ``MIN``, [31:16] ``MAX``: valid depth range in millimetres, inclusive
   * - 0x004C
     - ``CENTER``
     - RW
     - 0
     - [9:0] ``CX``, [25:16] ``CY``: principal point, in pixels
   * - 0x0050
     - ``FOCAL``
     - RW
     - 0
     - [15:0] ``KX``, [31:16] ``KY``: 2^22 divided by the focal length in pixels, unsigned
   * - 0x0060
     - ``ITER_LIMIT``
     - RW
     - 20
     - [4:0] Iterations after which a track stops. 0 runs one iteration
   * - 0x0064
     - ``GATE_FIRST``
     - RW
     - 0x7FF
     - [10:0] Largest residual accepted in the first iteration, in grid units
   * - 0x0068
     - ``GATE_FLOOR``
     - RW
     - 0
     - [10:0] Residual accepted in every iteration, in grid units
   * - 0x006C
     - ``GATE_MULT``
     - RW
     - 0x30
     - [7:0] Multiple of the previous iteration's mean residual, unsigned Q4.4
   * - 0x0070
     - ``PIVOT_FLOOR``
     - RW
     - 0x0001
     - [15:0] Smallest pivot per accepted pair, unsigned Q8.8
   * - 0x0074
     - ``STEP_MAX``
     - RW
     - 0xFFFFFFFF
     - [15:0] ``ROT``, [31:16] ``TRANS``: largest increment component (rotation, translation), in the
       increment's Q.8 units
   * - 0x0078
     - ``STEP_EPS``
     - RW
     - 0x00400040
     - [15:0] ``ROT``, [31:16] ``TRANS``: a track has converged when every increment component is below
       these
   * - 0x007C
     - ``TRACK_BUDGET``
     - RW
     - 0
     - [16:0] Budget of a track in ``core_clk`` cycles, counted as ``PERF_TRACK`` counts. 0 is no budget
   * - 0x0080 to 0x00A0
     - ``POSE_R00`` to ``POSE_R22``
     - RW
     - identity
     - Rotation of the running pose, row-major, at 0x0080 + 4 (3i + j). [15:0] Q2.14, read sign-extended.
       Reset 0x4000 on the diagonal, 0 elsewhere
   * - 0x00A4 to 0x00AC
     - ``POSE_T0`` to ``POSE_T2``
     - RW
     - 0
     - Translation of the running pose, signed Q24.8, grid units
   * - 0x00C0 to 0x00E0
     - ``RESULT_R00`` to ``RESULT_R22``
     - RO
     - identity
     - Rotation of the last track's result, laid out as ``POSE_R``
   * - 0x00E4 to 0x00EC
     - ``RESULT_T0`` to ``RESULT_T2``
     - RO
     - 0
     - Translation of the last track's result
   * - 0x00F0
     - ``RESULT_STATUS``
     - RO
     - 0
     - [1:0] ``STOP``: 0 none yet, 1 converged, 2 iteration limit or budget, 3 error.
       [3:2] ``ERROR``: 0 none, 1 fewer than six pairs, 2 pivot below floor, 3 increment above maximum.
       [8:4] ``ITERATIONS`` run, the failing one included. [9] ``BUDGET``: the track stopped at
       ``TRACK_BUDGET`` (``STOP`` is 2). [25:16] ``PAIRS`` accepted in the last iteration
   * - 0x00F4
     - ``RESULT_RESIDUAL``
     - RO
     - 0
     - [19:0] Sum of the accepted residuals of the last iteration, grid units
   * - 0x00F8
     - ``RESULT_TRACK``
     - RO
     - 0
     - [15:0] Value of ``TRACK_COUNT`` when this result was written
   * - 0x4000 to 0x4FFF
     - Voxel index
     - RW
     - not reset
     - Word w holds entry 2w in [15:0] and entry 2w + 1 in [31:16]
   * - 0x8000 to 0x9FFF
     - Model banks
     - RW
     - not reset
     - Bank k = offset[12:11], row r = offset[10:2]

The running pose is the estimate that the next iteration uses. It is kept from track to track, so that
each track starts from the last result unless firmware writes a new estimate while the tracker is idle.

Result registers are written together, in one ``core_clk`` cycle, when a track ends, and
``TRACK_COUNT`` and ``RESULT_TRACK`` are incremented in that same cycle. Firmware that reads a result reads
``RESULT_TRACK``, then the words it needs, then ``RESULT_TRACK`` again, and repeats the reads if the two
values differ.

Table formats
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Table
     - Bits
     - Field
   * - Voxel index entry
     - [8:0]
     - ``START``: first row of the voxel's candidates in the model banks
   * -
     - [11:9]
     - ``COUNT``: number of candidate rows, 0 to 4. Values 5 to 7 are taken as 4
   * -
     - [15:12]
     - Stored and read back, not used by the search
   * - Model bank word
     - [9:0], [19:10], [29:20]
     - ``X``, ``Y``, ``Z`` of the candidate, grid units
   * -
     - [30]
     - Stored and read back, not used by the search
   * -
     - [31]
     - ``VALID``: the candidate takes part in the search

Row r of entry e is row (``START`` + r) modulo 512 of each bank, for r from 0 to ``COUNT`` - 1, and holds
candidates 4r to 4r + 3 of the voxel in banks 0 to 3.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Table access while a track runs
     - ERROR, no effect. The tracker owns the tables while ``STATUS.BUSY`` is set
   * - Write to ``POSE_*`` while a track runs
     - ERROR, no effect. Reads return the running pose, which can change between two reads
   * - A frame arrives while a track runs
     - Stalled by ``depth_ready`` as stated under Depth stream. No pixel is lost
   * - Write to ``CTRL``, ``FRAME``, ``STRIDE``, ``DEPTH``, ``CENTER`` or ``FOCAL`` inside a frame
     - Takes effect at once. The points of that frame are undefined, so firmware changes them with
       ``CTRL.INTAKE_EN`` clear. A write that changes only ``TRACK_EN`` leaves the points defined, and the
       frame is tracked when ``TRACK_EN`` is set as its last pixel is processed
   * - Write to a tracking parameter while a track runs
     - Takes effect at once. The results of that track are undefined
   * - Write to ``TRACK_BUDGET`` while a track runs
     - Takes effect at the track's next budget check, after the iteration that is running. The results of
       that track are defined (*Kearney-ICP specification*, section Stopping)
   * - Write of 1 to an ``EVENTS`` bit in the cycle in which its event occurs
     - The new event is kept (set wins over clear)
   * - Table or ``POSE_*`` access that reaches the core in the cycle in which a track starts
     - Completes as before the track (``STATUS.BUSY`` is set at the next edge). A pose written so is the
       start of that track. Any later access gets ERROR as above
   * - ``CTRL.TRACK_EN`` cleared while a track runs
     - The track runs to its end. The next frame is not tracked

Resets
------

Each domain can be reset alone. No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - ``core_rst_n`` asserted
     - Core registers, the running pose and the results return to their reset values. Tables and the
       point buffer keep their contents, except a table word whose write is in flight, which is undefined.
       ``depth_ready`` falls. A running track is abandoned with no event. ``irq_pose_done`` falls once the
       cleared event has crossed (at most 3 ``fabric_clk`` cycles)
   * - Bridged access in flight at ``core_rst_n``
     - Completes with a two-cycle ERROR, whose second cycle ends at the latest at the fifth rising edge of
       ``fabric_clk`` after the assertion. An access that the core half had already answered when the reset
       arrived may instead complete normally, with OKAY and its read data; a write answered so has taken
       effect. The core half answers no earlier than the third rising edge of ``core_clk`` after the
       ``fabric_clk`` edge that ends the access's first data-phase cycle, so an access whose reset arrives
       before then completes with ERROR
   * - First access after ``core_rst_n`` is released
     - ERROR until ``LINK.CORE_READY`` is set, which takes at most 2 ``core_clk`` cycles for the reset
       synchronizer and then 12 ``fabric_clk`` cycles for the crossing's reset handshake. Then normal
   * - First pixel after ``core_rst_n`` is released
     - ``depth_ready`` rises; the intake waits for ``depth_sof`` (``CTRL.INTAKE_EN`` is clear after reset)
   * - ``fabric_rst_n`` asserted
     - ``ahb_hreadyout`` is high, ``ahb_hresp`` low, ``ahb_hrdata`` 0 and ``irq_pose_done`` low. The bus
       master keeps ``ahb_hsel`` low. The core runs on: a track in progress ends normally and its result and
       event are kept
   * - Bridged access in flight at ``fabric_rst_n``
     - Abandoned on the fabric side. A write may or may not take effect in the core. A read has no effect
   * - First access after ``fabric_rst_n`` is released
     - A local register answers at once. A bridged access waits (``ahb_hreadyout`` low) until the crossing's
       reset handshake has confirmed that the core side has finished any earlier access, then completes
       normally. With the core side up, ``LINK.CORE_READY`` is set, and the waiting access is taken, within
       12 ``fabric_clk`` cycles of the release at the rated clocks, even with an access of the core half
       still in progress. If the core side is in reset, it ends instead with a two-cycle ERROR, which starts
       at the latest at the third rising edge of ``fabric_clk`` after the release, and later accesses get
       ERROR until ``LINK.CORE_READY`` is set. ``irq_pose_done`` shows the core's pending event again within 3
       ``fabric_clk`` cycles
