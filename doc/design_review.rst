Kearney-ICP design review
=========================

The plan of the block was reviewed against its requirements before design work started, again when a
second set of cases was raised against the plan, a third time against the first full sign-off (CR rows), a
fourth time against release 1.0 (RR rows), a fifth time against the plan as changed for the 100 MHz grade
and the band's rail connections (GR rows), a sixth time against the clock gating of release 1.4 (PR
rows), and a seventh time against the plan of release 1.5's track cycle budget, made as an ECO on release
1.4's layout (EC rows from the review of the plan, RV rows from a second review of the ECO plan by working
its cases), and an eighth time against the plan of release 2.0, which lays the block out again with the
budget in the RTL (NR rows from the review of the plan, RV2 rows from a second review of the specification
change by working its cases before the RTL was written), and a ninth time against the plan of release 2.1,
which moves the logic column to the middle of the strip (LC rows). Each finding below is a failing case worked through the
plan, the fix that the specification now carries, and the test or run that covers it. Bench runs are named by
their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With every AHB input registered, a NONSEQ read is first seen in its data phase, so ``ahb_hreadyout``
       cannot depend on it: the read completes with stale data, an IDLE gets a wait state, and a two-cycle
       ERROR is impossible.
     - serious
     - Control port inputs reach the ``ahb_hreadyout`` and ``ahb_hresp`` flip-flops through the
       address-phase decode. Outputs stay registered.
     - ``protocol`` (IDLE zero-wait OKAY, read straight after IDLE, wait states, two-cycle ERROR) and the
       bench's protocol assertions in every run; port timing in ``func``
   * - DR-2
     - ``fabric_rst_n`` released through a synchronizer keeps the slave in reset for two cycles after the
       master leaves it, so the master's first write completes OKAY and is lost.
     - serious
     - The fabric logic takes ``fabric_rst_n`` directly as a clocked input. The integration notes require
       ``ahb_hsel`` low while it is asserted.
     - ``fabric_reset`` (reset in mid-traffic, access in the first cycle after release), assertion that no
       transfer completes in reset
   * - DR-3
     - 240 lines programmed and line 200 lost: the next frame's first line is taken as line 239, two frames
       are spliced and the next frame is lost too.
     - serious
     - ``depth_sof`` always restarts the counters. An early ``depth_sof`` discards the partial frame and sets
       ``EVENTS.SHORT_FRAME``. Lines past the last are dropped until the next ``depth_sof``. After a core
       reset the intake waits for ``depth_sof``.
     - ``frames`` (lost line, early ``depth_sof``, long frame), ``core_reset`` (reset mid-frame)
   * - DR-4
     - Six pairs along a 100-unit line with 1 unit of scatter give a pivot of about 8 against 7,000. It is
       positive, the increment is about 0.4 rad, and ``R`` ends about 8% off orthonormal.
     - serious
     - Each pivot is compared with ``PIVOT_FLOOR`` times ``N``, and each increment component with
       ``STEP_MAX``. Either stops the track with an error status and the pose unchanged.
     - ``pivot`` (near-collinear case, fewer than six pairs), ``gate`` (step case)
   * - DR-5
     - A chain ordered by placement changes clock after a synchronizer's first stage, so the lockup latch
       loads that stage in ``func`` and the crossings check fails.
     - serious
     - Synchronizer stages are stitched consecutively. A chain changes clock or ends only after a last stage
       or an ordinary flip-flop. Lockup latches are allowed latches.
     - The floorplan and scan check on the stitched netlist, and sign-off crossings in both modes
   * - DR-6
     - The plan's gate tested ``d2 N > K sum(d2)``, a multiple of the RMS residual. With residuals
       {1, 1, 1, 1, 1, 1, 1, 8} and a multiple of 3, the requirement drops d = 6 and 8 (limit 5.6) and the
       plan kept both (limit 8.9).
     - serious
     - A pipelined integer square root gives ``d`` after the merge. ``S`` is the sum of ``d``, and the gate
       drops ``16 d N > K S`` with ``K`` in Q4.4.
     - ``gate`` (skewed residual case, against the model)
   * - DR-7
     - The kit's cells slow about two times from tt to ss, and the SRAM has only a typical view. The read
       arrival of 6.9 ns rests on that view with a 10% derate.
     - serious
     - Sign-off uses the typical view with its 10% derate. The design is held to read data at about 7.3 ns,
       captures it beside the macro with no logic, and keeps cycles 11 to 14 of the search spare.
     - Placed timing of every SRAM capture path, reported as an estimate in the run records
   * - DR-8
     - The SRAM address and mask pins allow 0.04 ns of slew. At ss, buf_12 gives 0.043 ns into 7.5 fF, so
       ordinary repair leaves about 100 pins failing.
     - serious
     - A strong driver is placed at each such pin by the flow. Only pins still over the limit are listed as
       macro pins, each with its measured slew.
     - Sign-off electrical check at ss
   * - DR-9
     - At 5 or 6 lanes a fifth macro column makes the strip about 4.1 mm long at 22 to 26% utilization, and
       6 lanes need nine transform products in four cycles from two multipliers.
     - serious
     - ``LANES`` is 4, giving the eight SRAMs of the requirements. The RTL takes 4 to 6. The first synthesis
       count corrects the planned size.
     - First synthesis cell count in the run records
   * - DR-10
     - Neighbours lie along both long edges and sky130 has no metal above met5, so the grid is fed only at
       its west and east ends. Straps of 1.6 um at 150 um pitch drop about 2.3% mid-strip on met5 alone.
     - serious
     - The supply pins are the met5 strap ends at the west and east edges, and they are the sources of the
       drop analysis. Met5 carries at least 50 um per net across the height. The 2% is split as 1% along
       met5 and 1% below it.
     - Sign-off IR drop with those sources, and the grid's own report
   * - DR-11
     - Equal ``d2`` are common with integer coordinates, and a voxel with ``COUNT`` 0 makes every lane tie.
       A strict one-hot select then picks nothing and yields a false pair with ``d2`` = 0.
     - minor
     - Ties go to the running nearest, then to the lower lane. The running nearest carries a valid bit, and a
       point with no candidate reaches the gate as no correspondence.
     - ``ties`` (equidistant candidates, empty voxel, invalid candidates)
   * - SR-1
     - The next frame arrives 0.3 ms into a 0.75 ms track. Its ``depth_sof`` restarts the intake, which
       overwrites the point buffer from address 0, so later iterations match a mixture of two frames, and the
       writes collide with the tracker's reads. No error is reported.
     - serious
     - ``depth_ready`` is low from the end of a tracked frame until the track ends. At most one pixel is
       taken before it falls, and it is held and processed after the track.
     - ``workload`` (second frame sent during the first frame's track)
   * - SR-2
     - A one-cycle fabric reset while the core serves read A clears ``req``. The master starts read B at
       once, and the core's late acknowledge of A is taken for B, which returns A's data with OKAY.
     - serious
     - The crossing has a flush handshake after either reset. The fabric half holds bridged accesses in wait
       states until the core half confirms that it has finished the old access and dropped ``ack``.
     - ``fabric_reset`` (one-cycle reset during a read, read B at once)
   * - SR-3
     - Firmware is delayed between the words of a pose, and the next frame's track rewrites the pose in the
       meantime. Every read returns OKAY, but the assembled pose belongs to no iteration.
     - serious
     - The finished pose and status are copied to ``RESULT_*`` registers in one cycle at the end of each
       track, with ``RESULT_TRACK``. Firmware reads it before and after the words and repeats on a change.
     - ``protocol`` (result read across a track's end)
   * - SR-4
     - A point transforms to x = 1,030, outside the 0 to 1,023 grid. Cut to 10 bits it becomes x = 6, finds
       a candidate at distance 1 on the far side of the model and pulls the pose.
     - serious
     - The transform keeps every integer bit of the grid coordinate and flags a point outside 0 to 1,023,
       which then has no correspondence.
     - ``ties`` (points at -1 and 1,024 on each axis)
   * - CR-1
     - The RC correlation compared the global route's estimate with extraction of the final design, which two
       repairs had resized and buffered since, so the wire delays and WNS of two netlists were compared.
     - serious
     - The detailed route stage routes the global route's netlist unrepaired, and every repair on extracted
       wires is in the ECO stage. Requirement 6 compares the estimate with extraction of that detailed route.
     - ``make rc-correlation``; run *RC correlation on one netlist*
   * - CR-2
     - The global route ended about 12,000 gcell edges over its adjusted capacity, so the router could not
       follow its guides.
     - serious
     - Layer adjustments from the router's measured demand inside gcells, and met4 straps at 120 um, whose
       via stacks held most of the rest. 1,416 edges remain over the adjusted capacity, none over the tracks.
     - ``make route-demand``, ``make congestion-map``; run *RC correlation on one netlist*
   * - CR-3
     - Long nets change layers between guides and routes, and met1 and met2 have seven times the resistance
       of met3 and met4, so a long net's estimate can be several times its extracted delay.
     - serious
     - Not fixed. Layer agreement is reported per long net. Routing without timing or with the long nets
       first did not raise it. Requirement 6 stays pending with its figures.
     - ``make rc-correlation`` (layer agreement); run *RC correlation on one netlist*
   * - CR-4
     - Hold repair shrank the scan input port buffers (buf_12 to buf_1), which cost 0.93 ns of setup in shift.
     - serious
     - Hold repair holds every input port buffer at its size and adds delay behind it.
     - sign-off slack in shift mode; run *RC correlation on one netlist*
   * - CR-5
     - The stage margin headroom moved between builds that differed only in fitted factors (clock tree loss
       0.486 ns on one, -0.001 ns on another), and the global route's 0.2 ns was below a measured loss of
       0.473 ns.
     - serious
     - The clock tree and global route margins are 0.5 ns, from the largest loss measured over five builds.
     - ``make stage-margins``; run *RC correlation on one netlist*
   * - CR-6
     - Four mutants survived. The solver stall added 37 cycles a solve within the 380-cycle limit, since the
       specification gave no exact solver cycle count, and three others were said to change no port without
       a proof.
     - minor
     - The specification gives the solve length exactly, the model computes the performance registers, and
       the bench compares them to the cycle, which catches the stall. The solver start and bridge
       acknowledge mutants are proved to change no port by model checking. The iteration-limit compare
       mutant is not proved and stays a survivor.
     - ``ties``, ``workload``, ``make perf-cases``, ``make mutant-formal``; run *Mutant proofs and the
       solver's cycle count*
   * - CR-7
     - The core_reset run swept one phase of the two clocks and did not flag an OKAY returned before the core
       could have answered.
     - minor
     - Both reset runs also run with the fabric clock shifted by 60% of the core period, the fabric reset
       is swept over a bridged write, and an OKAY before the earliest answer of the crossing fails the run.
       The bench's alignment started every transfer a cycle late, which is fixed.
     - ``core_reset`` and ``fabric_reset`` at two phases
   * - CR-8
     - The core clock enters at the west end and has 4.76 ns of insertion delay at ss, 38% of the period.
     - minor
     - Measured and left as is: in a macro channel the pin gained 0.05 ns of setup for 43% more hold buffers,
       since the delay comes from the unit clock gates' wide subtrees.
     - run *Core clock entry point*
   * - RR-1
     - The router gives a long net other layers than its guides (median agreement 0.78 on release 1.0),
       even when the net is routed first and without timing (5,283 nets given, all found, 0.79), so the
       global route's estimate of a 1 mm net on met1 meets a routed met3 wire.
     - serious
     - Every net with a pin span of 125 um or more gets a layer range before the global route, the upper
       (met3, met4) by slack and length and the lower (met1, met2) for the rest, within each range's share of
       the tracks across every cut. Agreement 0.96, median error 18.6%, 95th percentile 48.4%. Requirement 6
       still misses, from the router's track changes, and stands in ``signoff/pending``.
     - ``make rc-correlation``; run *Layer plan for long nets*
   * - RR-2
     - The global route of release 1.0 leaves 1,416 gcell edges over their adjusted capacity, two thirds of
       them at the met4 straps, whose via stacks close a met3 track at every rail of the central band.
     - minor
     - In the band only every fourth strap of each net keeps its stacks (rails fed every 480 um, under 4 mV).
       653 edges are left: the kept straps' columns, and x 1,380 to 1,950 um, where about 680 nets cross the
       200 um band between the accumulator and the solver.
     - ``make congestion-map``, sign-off grid and IR drop; run *Layer plan for long nets*
   * - RR-3
     - The timing models carry a setup arc from ``core_rst_n`` to ``core_clk`` that credits its maximum delay
       with the clock tree's insertion, 4.1 ns optimistic at ss.
     - serious
     - The release is synchronized inside, so the models carry no arc for it and the integration notes give
       what the top must meet. The model check fails any arc on an asynchronous port and any port bounded by
       a maximum delay alone.
     - ``make views``, ``make views-cases``
   * - RR-4
     - The mutant of bit 3 in the iteration-cycle maximum (``PERF_ITER``) survives unproved.
     - minor
     - No port input reaches it: every iteration but a track's last has the same length, and the last is at
       least 11 cycles shorter. Proved harmless in the control unit with the pass and solve timing that the
       bench checks in every run on the RTL. Tracks stopping at iteration limits 7, 8, 9, 15 and 16 are new
       bench cases.
     - ``limits``, ``make perf-timing``, ``make mutant-formal``; run *Mutant proofs and the solver's cycle
       count*
   * - RR-5
     - The synchronized core reset reaches its far pins through up to 18 slew-repair buffers in series, 6.4
       ns at ss, a repair result and no designed distribution.
     - minor
     - A five-level buffer tree from the scan bypass, built after the clock trees and kept from repair,
       reported beside the clock report.
     - ``make reset-cases``, the reset report of each stage; release 1.1 sign-off recovery and removal
   * - RR-6
     - The README gave the size as 76,000 cells planned, which is only the limits' ceiling.
     - minor
     - The README states the specification's planned 32,342 cells with the ceiling beside it.
     - README
   * - RR-7
     - The global route's estimate took per-layer values from one entry of each rules table and missed
       requirement 6 by 18.6% median and 48.4% 95th percentile error and a -0.434 ns WNS gap on release 1.1.
     - serious
     - Estimates after the global route foretell extraction from the PDK's rules, the slow corner's for
       setup and the fast corner's for hold, with each metal's R and C scaled by a fit to release 1.1. The
       95th percentile still misses, set by long nets that the layer plan leaves without a range and by the
       router's track changes, and stays pending.
     - ``make rc-correlation``; run *Forecast of extraction*
   * - RR-8
     - The router laid its own contact half over a cell's contact under a li1 pin that the platform's LEF
       leaves out, six ct.1_b edges on build H6, which only sign-off's DRC found.
     - serious
     - The technology set-up adds the cells' contacts under li1-only ports to its copy of the cell LEF as
       obstructions. H6's placement routed again with them passes sign-off's DRC.
     - sign-off DRC; run *Contacts under li1 pins*
   * - RR-9
     - The flow, the technology set-up and the Makefile named the SRAM macro, so a block with other
       memories had to change shared scripts.
     - minor
     - The macros come from ``design.json``, their views are found in the kit by name and the stages find
       the instances by query. The release 1.1 layout rebuilt from the changed flow gave the same final DEF.
     - ``make tech-cases``, ``make floorplan-cases``; final DEF comparison
   * - GR-1
     - At 10 ns the falling edge comes at 5.0 ns. With the SRAM's access doubled for ss, as the plan holds the
       design to, a characterization of this macro that gives about 2.4 ns of clock-to-read-data puts read
       data at 9.9 ns, past the capture edge, and its doubled minimum period (10.3 ns) past the period.
     - serious
     - No change. The installed kit's view, which sign-off judges, gives 0.38 to 0.53 ns of clock to read
       data and a 1.956 ns minimum period, so read data comes at about 6.1 ns with the access doubled, and
       every capture path meets 10 ns. Paths and figures through the SRAM rest on its typical-only view and
       are estimates, at 100 MHz as at 80.
     - 100 MHz grade sign-off, slack and pulse width; run *100 MHz grade*
   * - GR-2
     - Rows in the channels between macro columns (x 946 to 986, 1,689 to 1,729 and 2,432 to 2,472 um) have
       no strap of one or both nets, so a repair buffer placed there under the soft blockage would have no
       supply.
     - minor
     - No change. Cells do land there (187 antenna, tie and repair cells on release 1.3). Every stage's grid
       check fails an instance that the grid does not reach, and it passes, as do sign-off's grid and IR
       checks.
     - The grid check of every stage; sign-off grid and IR drop
   * - GR-3
     - With the kept stacks moved off the west mouth, the last VPWR strap that keeps its stacks stands 245 um
       from the band's east end, which is then fed from one side: 3.9 mV at 0.5 uA/um, over the 3.7 mV that
       the rails are designed to.
     - minor
     - The last band strap of each net keeps its stacks as well.
     - Sign-off IR drop at 100 MHz; run *Release 1.3*
   * - GR-4
     - Moving the kept stacks east of the mouth still closes the same met3 tracks for every net that runs
       past them, so only nets that end before x 520 um gain.
     - minor
     - Measured: the mouth carries every net between the logic column and the band, and its overflow fell from
       560 to 136 gcells (797 to 291 in all) at 10 ns, with the kept columns further east no worse.
     - ``make congestion-map``; run *100 MHz grade*
   * - GR-5
     - ITER_LIMIT 31 takes 88,079 cycles from the frame's end, 1.10 ms at 80 MHz, outside the guidance
       loop's 1 ms.
     - minor
     - The specification and integration notes give the limit per grade: at most 28 iterations fit in 1 ms at
       80 MHz (79,556 cycles), and all 31 at 100 MHz (0.881 ms).
     - ``make perf-limit`` (measured 88,084 cycles to ``irq_pose_done``, listed in ``signoff/pending`` for
       the testbench's own latency check)
   * - PR-1
     - The register groups' gate enables took the synchronized core reset (``write_en | ~rst_n``), so the
       reset net reached logic pins. The reset tree drives reset pins alone and stops the clock tree stage
       on any other load (build S2's first attempt stopped there).
     - serious
     - A flip-flop reset by the core reset holds the three gates open during reset and one cycle after, and
       each register block keeps its own write condition, so that the extra open cycle writes nothing.
     - The reset tree of every stage; bench ``+test=core_reset`` and ``+test=protocol``; X check
   * - PR-2
     - Port 1's clock held low leaves eight macro clock pins unclocked, which the timer lists and which a
       clean constraint check must not hide.
     - serious
     - The flow's constraint check passes an unclocked register pin only when its net traces back to a tie
       cell through buffers and inverters, and names the drivers of any other. Sign-off's constraint and
       clock checks pass with the pins tied (build S2). The clock was not given to port 1, which would cost
       about 5 mW.
     - ``make floorplan-cases`` (a port 1 clock fed from a data net fails on that pin); sign-off
       ``constrained`` and ``clocks``
   * - PR-3
     - At 10 ns the SRAM select reached lanes 2 and 3 with +0.755 and +0.789 ns (release 1.3). The port 0
       gate samples the select one gate delay (0.35 ns at ss) ahead of the macro's clock pin, with a latch
       setup of 0.31 to 0.55 ns against 0.10 ns at ``csb0``, which leaves -0.06 to +0.21 ns.
     - serious at 100 MHz
     - The gate takes the select ahead of the strong pin driver, and the flow places the gate in the row
       slot facing the macro's clock pin. On build S3 at 10 ns the worst gate enable has +1.03 ns (the
       flow's timer on the final database) and sign-off's worst setup path, +0.599 ns, ends at the register
       read select.
     - Sign-off setup at ss in the 100 MHz grade; the clock report's gate lines
   * - PR-4
     - The accumulator's accept flag holds from one pair to the next, so the product-sum gate opened on 67%
       of the accumulator's clock edges instead of in the four product slots.
     - minor
     - The gate's enable also takes a product slot, as every write behind it already did. Product clock
       edges fell from 1.07e8 to 7.67e7 a second (builds S2 and S3).
     - Bench; equivalence; the sign-off's workload activity
   * - PR-5
     - The read data flip-flops were the worst hold endpoints at ff (+0.100 ns) and now sit behind a gate,
       which moves their capture about 0.1 ns later unless the tree absorbs it.
     - minor
     - The tree balances the gate branches. Hold at sign-off is +0.080 ns on build S3 (release 1.3:
       +0.096 ns).
     - Sign-off hold at ff in both modes
   * - PR-6
     - The specification still put the SRAM clock pins on the register tree and counted 5,756 flip-flops,
       where its own table adds to 5,696.
     - minor
     - Corrected.
     - None
   * - EC-1
     - Release 1.4 routes at 45.99% against the floorplan check's 46.00%, about 93 um2 of room. 21 scan
       flip-flops with reset add 657 um2 and the logic takes the ECO to about 46.1%.
     - serious
     - The ECO gives back at least the area that it adds by sizing base gates down in place where the
       10 ns slack allows, and the floorplan check runs on the ECO's routed database.
     - ``make eco-check-floorplan-routed``; the area table of run record *Track cycle budget ECO*
   * - EC-2
     - 512 points, ``ITER_LIMIT`` 20, budget 5,680: a check that predicts from the longest iteration so far
       lets iteration 2 run and the track ends at 5,690, 10 cycles late.
     - minor
     - The next iteration is taken as long as the one just ended, up to the next first point, which is
       fixed in cycles after the check.
     - ``limits +budget`` (budgets at and one cycle under the end of 2- and 20-iteration tracks);
       the model's self-checks
   * - EC-3
     - The 10 ns worst path is the register read select (+0.295 ns); one more gate level on it costs about
       0.43 ns at ss.
     - serious
     - The budget fields are decoded apart from the select, and the patch keeps release 1.4's load of the
       read data as a named net. The ECO stage folds the new term into the select's last base gate, on an
       input with at least 1 ns of slack or a pair of them, so the select gets no deeper. Bit 9, where
       ``RESULT_STATUS.BUDGET`` shares the term, keeps the patch's own gates after the select, on a path
       with 1.3 ns of slack. A first ECO with the term in a gate after the select read +0.008 ns.
     - Sign-off setup at ss in the 100 MHz grade on the ECO's database: +0.136 ns, against the ECO's goal
       of +0.25 ns (open)
   * - RV-1
     - The protocol run lists 0x007C as unmapped and expects a two-cycle ERROR, which the patched design
       answers OKAY.
     - serious
     - The test patch moves the unmapped probe to 0x0058 and tests 0x007C as a register. The interface
       says 0x007C is new in release 1.5.
     - ``protocol +budget``
   * - RV-2
     - The stop is decided one cycle before ``result_we``, while the result gate is closed, so a BUDGET flag
       behind that gate never loads.
     - serious
     - The flag is a core_clk flip-flop in control, like its other result flags; the copy in the register
       block loads behind the result gate at ``result_we``. Every new flip-flop and its clock branch is listed
       in the ECO's frozen exceptions.
     - ``limits +budget`` and ``converge +budget`` on the RTL and the netlists (gatesim); sign-off ``frozen``
   * - RV-3
     - A write to 0x007C opens the configuration clock gate only if its enable changes too, and no existing
       flip-flop's next state changes with it, so a patch of flip-flop cones alone leaves the new register
       unwritable.
     - serious
     - The ECO compares clock gate enables as well as flip-flops, and replaces the configuration gate's
       enable cone.
     - ``protocol +budget`` on the final netlist (gatesim); sign-off ``equiv``
   * - RV-4
     - The read data bits 13, 5 and 1 have 0.30 to 0.41 ns at 10 ns, and a new synthesis of their cone would
       replace the routed and repaired select with cells at synthesis sizes.
     - serious
     - As EC-3: release 1.4's load of the read data stays as a kept net, which equals the routed
       database's, so the ECO cuts there and adds only the new term.
     - Sign-off setup at ss in the 100 MHz grade
   * - RV-5
     - Locked base cells leave no room to upsize in place, so ordinary repair would move cells.
     - serious
     - Base cells are held during repair, which sizes new cells and buffers only the patch's nets. Base
       gates are sized at their own origin: down to cells no wider, and up only where the row has free
       sites to the right.
     - ``cells_moved`` goal and sign-off ``frozen`` placement
   * - RV-6
     - A budget compare of a 20-bit sum in the stop logic is several levels too deep for the path into
       ``iter_start_q`` (+0.927 ns at 10 ns).
     - serious
     - The compare is registered one cycle ahead (``budget_over_q``), and the check uses the register's
       value of the cycle before it, which the specification says.
     - Sign-off setup at ss in both grades; ``limits +budget``
   * - RV-7
     - The bench has twelve runs already, and the locked pose-latency bound holds on the workload run.
     - serious
     - The workload run is unchanged; the budget cases are phases of five existing runs, after their own
       checks.
     - Sign-off ``bench`` and ``goals`` of the ECO's configuration
   * - RV-8
     - At 100 MHz the workload at ``ITER_LIMIT`` 31 ends at the limit (88,079 cycles), so its budget run
       never makes a budget stop.
     - minor
     - The bench checks the interrupt count against the model's prediction at both grades, and the 80 MHz
       run and ``limits +budget`` make budget stops. The 100 MHz figure is a limit stop, which the
       specification's table says.
     - ``converge +budget`` at both grades; goal ``bench_budget_irq_cycles``
   * - RV-9
     - Wording: the first access after a core reset gets ERROR until ``LINK.CORE_READY``; the "write to a
       tracking parameter while a track runs" row makes a budget write undefined; a write in the check cycle
       has no stated outcome; the plan counted iterations from 1.
     - minor
     - The specification and the interface say the first access answered OKAY reads 0, give
       ``TRACK_BUDGET`` its own row, state that a write in the check cycle counts from the next check, and
       count iterations from 0.
     - ``core_reset +budget``; documents
   * - RV-10
     - The review took the interrupt predictor for integer arithmetic with no fault.
     - minor
     - Not taken: the clock periods are reals, the added half made the core period 12,501 ps, and
       ``make perf-limit`` failed with 88,083 and 88,085 predicted where the design gives 88,084. It passes
       since the fix.
     - ``make perf-limit`` at 12.5 and 10 ns
   * - RV-11
     - An exception for fill cells in the frozen table matches nothing, since the check skips fill and taps,
       and an unmatched exception fails.
     - minor
     - The frozen table lists no fill.
     - Sign-off ``frozen``
   * - RV-12
     - The model had no budget, so budget cases had no expected values.
     - minor
     - The model is updated in place (a budget of 0 is release 1.4's behaviour) and generates the budget
       cases.
     - ``make model-check``
   * - NR-1
     - Release 1.4 routes 93 um2 under the utilization bound. The budget logic (about 2,000 um2), a 21-bit
       count (about 500 um2) and seven spare clusters (about 3,000 um2) add 0.59 points, to about 46.6%.
       Giving 0.59 points back costs about 0.44 ns of 10 ns slack and leaves -0.15 ns against the +0.25 ns
       goal.
     - serious
     - An area ledger in the specification, with measured figures. The read select's decode moves ahead of
       its address register. The spare count beyond one cluster in reach of each group is set by the area
       that is left.
     - Floorplan check on the routed release build; the ledger in run *Area ledger*; sign-off setup at
       100 MHz
   * - NR-2
     - A spare flip-flop that is not a scan flip-flop, or one on no chain, fails the floorplan and scan
       check, and a metal-only change that uses it adds an unscanned flip-flop.
     - serious
     - Spare flip-flops are scan flip-flops on the chains, clocked from the core clock with D tied and not
       held. The chains stay within two flip-flops of each other.
     - Floorplan and scan check in CI and on the routed build; ``make scan-shift-final``
   * - NR-3
     - A later register read joined to the read select costs about 0.46 ns at 10 ns, and a metal-only change
       can neither resize nor tap, so it fails the 100 MHz grade.
     - serious
     - A registered one-hot select makes the read data one AND-OR tree behind registers. Release 1.5's kept
       ``rdata_next`` is not carried over.
     - Sign-off setup at ss at 100 MHz; run *Registered read select*
   * - NR-4
     - A clock gate per macro column repeats build B10, which lost 0.185 ns at global route to OCV on the
       unshared clock path, and no recorded tree with this clock pin reached 4.5 ns of insertion.
     - serious
     - The clock structure stays as in release 1.4, with the reason in the specification.
     - None (no change)
   * - NR-5
     - Banks 1 and 3 leave no legal site beside their port 1 pins, so the tie net still runs about 0.5 mm.
     - minor
     - A macro takes its own tie cell where a legal site lies within 50 um of its port 1 pins. The others
       stay listed with their measured slew.
     - Sign-off electrical check; the listed pins in the sign-off configuration
   * - RV2-1
     - The ledger's start used 932,783 um2 of free core, where the floorplan check divides by 932,677 um2,
       so release 1.4 reads 45.99% and leaves 111 um2, not 160.
     - serious
     - The ledger quotes the check's own free area.
     - Floorplan check on the routed release build
   * - RV2-2
     - Items were planned under their library areas: seven clusters take 3,179 um2, not 3,000, and the read
       select's flip-flops alone 1,393 um2, not 1,200, since no decode is removed.
     - serious
     - The ledger plans at library area and fills in the routed figures.
     - Run *Area ledger*
   * - RV2-3
     - The row "given back by the flow" assumed 0.54 ns freed at 10 ns, but 495 endpoints outside the bridge
       sit under 0.835 ns and the worst is at +0.346 ns, so the select frees about 0.05 ns.
     - serious
     - The row is measured on the release build, not planned.
     - Run *Area ledger*; sign-off setup at 100 MHz
   * - RV2-4
     - One cluster cannot build an 8-bit register with its read terms: it had four a22o_1 and no flip-flop
       for the register's select bit.
     - minor
     - A cluster holds eight a21o_1, one to join each read data bit to the read data's OR. The ninth
       multiplexer for the select bit's load enable did not fit the placed utilization bound (45.05% on
       build T2), so the enable takes a nor2, an inverter and an a21o, and one cluster serves a register of
       up to 7 bits with its read term.
     - Spare mix in the specification; floorplan and scan check
   * - RV2-5
     - Every macro already has a tie within 4 um of ``addr1[7:8]``, and ``addr1[0:1]`` in columns 1 to 3 lie
       94.7 um from any row, so a rule per macro lists the wrong pins.
     - serious
     - The rule is per pin: a pin takes its own tie cell where a legal site lies within 50 um, and the
       others stay listed with their measured slew.
     - Sign-off electrical check at both grades
   * - RV2-6
     - "The count against TRACK_BUDGET alone" drops the rule that a budget of 0 means no budget.
     - minor
     - The specification says the compare is made only when the budget is not 0.
     - Every bench run's own test, which runs with ``TRACK_BUDGET`` at its reset value 0
   * - RV2-7
     - A saturation at 2^17 can never act, since the longest track takes the count to 90,926, so its logic
       is dead and no bench covers it.
     - minor
     - A 17-bit count without saturation, with the bound in the specification.
     - Coverage in sign-off
   * - RV2-8
     - All spare flip-flops are on the core clock, and one moved to the fabric clock would sit in a core
       chain with no lockup latch.
     - minor
     - Not taken in release 2.0: every spare flip-flop is on ``core_clk``. A change in the fabric domain
       takes flip-flops from the spare cells only with a new clock net and a lockup latch, which a
       metal-only change cannot add, and is listed as open.
     - None
   * - LC-1
     - The bound is 0.46 x 932,677 = 429,031 um2. Release 1.4's flow added 105,840 um2 to its 323,080 um2
       netlist at 752 tracks of overflow. The release 2.0 netlist (+1,469 um2) and the spare cells (3,354 um2)
       at release 1.4's growth route in 433,743 um2, 46.51%, which is release 2.0 less all 22,337 um2 of its
       overflow cost; with the 0.8 ns margins (4,103 um2) it is 46.95%. A placement change alone cannot close
       the bound.
     - serious
     - The west and east macro columns sit flush with the core edges, which adds 17,062 um2 of rows (free
       core 949,739 um2, the same cells at 45.67%). The 0.8 ns margins are set again from the new layout's
       paths. The area ledger starts from 433,743 um2 with planned and measured columns.
     - The floorplan check on the routed release build (its flush-column rule and its utilization); the
       area ledger in the specification and the run record *Release 2.1*
   * - LC-2
     - The run record *Core clock entry point* put the core clock pin at x 1,709 um, where the column now
       goes: 5.04 ns mean insertion against 4.93, 806 hold buffers against 658, and -0.057 ns of global-route
       setup against +0.224. The unit gates set the insertion, and the search gate's registers (transform,
       index, lanes) stay on both sides of the column, so a plan that credits the centre entry with shorter
       insertion, less OCV or fewer hold buffers fails on this case, with 0.058 ns over the 100 MHz goal.
     - serious
     - The move is credited with no clock saving. Insertion, the worst paths' OCV cost and the hold buffers
       are measured on every layout against release 2.0. The 4.5 ns insertion bound is withdrawn.
     - The clock report and the hold buffer count of every layout in the run records *Logic column layouts*
       and *Release 2.1*; sign-off setup at 100 MHz
   * - LC-3
     - The point buffer macros in R0 and MX put their port 0 side pins (``clk0``, ``csb0``, ``web0``,
       ``addr0[2..8]``, met3) on their west edge, which with the column at the core edge faces only the
       halo. The drivers and the port 0 clock gate would stand 50 to 195 um away, and ``csb0`` and ``web0``,
       which meet 0.04 ns only with a driver at the pin, join the listed pins.
     - minor
     - The point buffer macros are mirrored (MY north, R180 south) so that port 0's side pins face the
       channel, and the floorplan check's orientation rule follows the settings' orientation of each column.
     - Sign-off electrical check at ss; the floorplan check's macro orientation and its bad input
       ``south_macro_in_r0`` (make check-floorplan-cases)
