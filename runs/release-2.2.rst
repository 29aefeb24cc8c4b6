Release 2.2
===========

Release 2.2 times the scan chains' crossings between the two clocks in the shift mode, and lays release
2.1's netlist out again under the mended constraints. The RTL, the netlist, the floorplan and the pins are
release 2.1's.

The fault
---------

The crossing exceptions of the constraints (``set_max_delay`` of one functional core period with
``-ignore_clock_latency`` and ``set_false_path -hold`` between ``core_clk`` and ``fabric_clk``) applied in
every mode. In the shift mode both clock ports take one tester clock, so the places where a chain passes
between the clocks are synchronous paths: each lockup latch into the next flip-flop's scan input, and each
scan port against the other clock's reference. No mode checked their hold, and the layout constraints,
which source the same file, hid them from hold repair too.

The mended constraints keep the func mode's exceptions. In shift and in the layout a hold false path stays
only into the register and clock gate pins that shift leaves unused (every pin but the scan inputs), where
the functional crossings end. Shift bounds those paths as func does and times the chain's crossings on the
tester's period. The layout bounds every crossing as before and holds a lockup latch's handoff one capture
period earlier than its functional clocks would put it.

Release 2.1's layout, rebuilt from commit b5cdac5, signed off with the mended constraints (``--only slack``
at 80 MHz) fails hold in shift at 8 endpoints, each a scan input into its chain's first flip-flop, clocked
by ``core_clk``, against the fabric clock's reference:

.. code-block:: none

   FAIL  slack        45 of 48 items passed, 118 s
           fail hold/shift/ss_100C_1v60: -2.252 ns (at least 0), scan_in[4] to u_intake.pt_y_q[8]$_DFF_P_/SCD; 8 of 11959 endpoints miss, by 15.01 ns in all
           fail hold/shift/tt_025C_1v80: -1.287 ns (at least 0), scan_in[4] to u_intake.pt_y_q[8]$_DFF_P_/SCD; 8 of 11959 endpoints miss, by 8.732 ns in all
           fail hold/shift/ff_n40C_1v95: -0.86124 ns (at least 0), scan_in[4] to u_intake.pt_y_q[8]$_DFF_P_/SCD; 8 of 11959 endpoints miss, by 5.85 ns in all

The fabric tree inserts about 1.0 ns at ss and 0.38 ns at ff, and the core tree about 4.0 and 1.4 ns, so a
bit that the tester changes at the documented 0 ns after the fabric reference reaches a core flip-flop
before its edge. The lockup handoffs hold by more than 22 ns in shift, since each latch opens half a shift
period after the capture edge.

Builds
------

Each build ran from synthesis, 4 layout threads. Synthesis, the floorplan and, in S1, the placement are
those of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Build
     - Change
     - Outcome
   * - S1
     - the mended exceptions; the layout keeps the scan ports' 5 ns shift budget at its 10.5 ns period
     - stopped in the detailed route: the scan inputs' hold padding left their setup at +0.367 ns against
       the clock tree's 0.8 ns margin, hold repair gave up part of the padding (hold +0.002 ns against its
       0.1 ns margin), and the global route ended with 1,872 um2 more cell area and -0.470 ns against
       release 2.1's -0.257 ns
   * - S2
     - the layout's scan ports keep their functional budget, a fifth of 10.5 ns
     - routed 45.57%; sign-off +2.097 ns at 80 MHz and +0.097 ns at 100 MHz, both on a scan input's
       crossing into its first flip-flop (goals +2.5 and +0.25 ns), and +0.242 ns on the solver at 100 MHz
   * - S3
     - the layout and the ECO stage hold the scan ports to 2.5 ns, the 80 MHz grade's budget
     - routed 45.94%; sign-off +2.701 ns at 80 MHz, +0.371 ns at 100 MHz; everything but DRC passes at
       80 MHz (clean rebuild of commit 19e37ce)
   * - S4
     - the final stage fills the routed metal's holes below the PDK's minimum area
     - S3's layout with one met3 patch; the release

In S2 the global route's padding of narrowly met hold endpoints took each scan input's path up to its
setup margin. Padding sized for hold at ff costs about 3.5 times as much at ss, where the func mode times
the scan inputs as crossings of the functional bound with a budget of a fifth of the period, so the 80 MHz
goal of +2.5 ns binds them 0.5 ns harder than the 100 MHz goal of +0.25 ns. S3 holds the ports to the
larger grade budget, and the padding then stops short of both goals.

S3's sign-off at 80 MHz failed DRC alone:

.. code-block:: none

   FAIL  drc          3 of 4 items passed, 808 s
           fail rule/m3.7: 1 of 'm3.7 : min. m3 holes area : 0.2um²' at (1888.20, 564.60) in kearney_icp

The router closed net ``net8059``'s met3 round a hole of 0.098 um2 with a patch of its own, which its
check passes. ``scripts/metal_holes.py`` reads the ECO stage's DEF with KLayout, finds the holes of met1 to
met4 under the PDK's minimum areas (rules m1.7 to m4.7), names the one net round each, and the final stage
fills each hole with that net's metal as a ``DRCFILL`` shape. On S3 it finds that hole alone.

Sign-off
--------

Release 2.2 was built from a fresh clone of commit cca4e7e with an empty build folder, beside the
specification's locked limits and bench. ``make gds`` rebuilt every stage from the technology set-up to GDS
(4 layout threads) in 14.5 minutes, and its final DEF equals the working build's byte for byte.
``signoff run signoff/kearney_icp.toml --record`` signed it off at 80 MHz (12.8 minutes), and ``signoff run
signoff/kearney_icp.toml -D grade=100 --record`` at the 100 MHz grade (12.1 minutes):

.. code-block:: none

   PASS  slack        setup/func/ss_100C_1v60  2.7011 ns, scan_in[3] to u_intake.s4_y_low_q[32]$_DFF_P_/SCD
                      setup/func/tt +5.0180, ff +5.1419; hold ff +0.092065 ns; setup/shift/ss +6.2779 ns
   PASS  ir           drop/VPWR 0.34378 % (6.19 mV), drop/VGND 0.32883 % (5.92 mV)
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   figures: power_mw=89.09 period_ns=12.5 setup_slack_ns=2.7011 hold_slack_ns=0.092065 timed_endpoints=26555
            exceptions=10 excepted_endpoints=3052 max_delays_ns=12.5 cell_area_um2=4.2059e+05
   SIGNOFF PASS kearney_icp-80: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  slack        setup/func/ss_100C_1v60  0.37115 ns, u_regs.cx_q[0]$_DFFE_PP0P_/Q to u_intake.s1_du_q[8]$_DFF_P_/D
                      setup/func/tt +3.1680, ff +3.6794; hold ff +0.092065 ns; setup/shift/ss +3.7779 ns
   PASS  ir           drop/VPWR 0.40567 % (7.3 mV), drop/VGND 0.39072 % (7.03 mV)
   figures: power_mw=94.208 period_ns=10 setup_slack_ns=0.37115 hold_slack_ns=0.092065 exceptions=10
            excepted_endpoints=3052 max_delays_ns=10
   SIGNOFF PASS kearney_icp-100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The exceptions rose from 8 to 10 and the endpoints that they cover fell from 3,116 to 3,052, since the hold
false paths between the clocks now name the pins that shift leaves unused. The sign-off's shift reports
(``timing/shift/CORNER/sta.tsv``) give every chain crossing its hold slack. At 80 MHz, worst of each kind:

.. code-block:: none

   corner  crossing                                                          hold slack
   ss      scan_in[2] to u_intake.s4_y_low_q[27]$_DFF_P_/SCD (fabric reference)    +1.552 ns
   ss      u_intake.s4_depth_q[14]$_DFF_P_/Q to scan_out[1] (fabric reference)     +4.144 ns
   ss      scan_lockup_15/Q to u_bridge.reg_wdata_q[28]$_DFFE_PP_/SCD              +22.899 ns
   ff      scan_in[5] to u_intake.pt_y_q[10]$_DFF_P_/SCD (fabric reference)        +0.408 ns
   ff      u_intake.s4_depth_q[14]$_DFF_P_/Q to scan_out[1] (fabric reference)     +1.422 ns
   ff      scan_lockup_15/Q to u_bridge.reg_wdata_q[28]$_DFFE_PP_/SCD              +24.173 ns

The release runs, with the release bars, on the same build, each in its own output folder:

.. code-block:: none

   signoff run signoff/kearney_icp.toml --release --out .../release80                     (13.9 minutes)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kearney_icp-80: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/kearney_icp.toml -D grade=100 --release --out .../release100      (12.4 minutes)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kearney_icp-100: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run``) passes on a clean clone of commit c93302b.

``make chain-crossings-final`` lists the same 32 crossings on the flow's own extraction in both grades'
shift modes and the layout constraints, and finds a hold check on each.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Hold in shift, scan inputs against the fabric reference, ss / ff
     - not checked (-2.252 / -0.861 ns once checked)
     - +1.552 / +0.408 ns
   * - Routed utilization (floorplan check, bound 46.00%)
     - 45.98% (436,724 um2)
     - 45.94% (436,277 um2)
   * - Global route overflow (first global route)
     - 2,780 tracks
     - 3,116 tracks
   * - Clock tree at ss (make clock-measures, final)
     - 10.9 levels, 4.01 ns
     - 10.7 levels (13 at most), 3.98 ns (3.82 to 4.12 ns)
   * - OCV cost of the 100 worst setup endpoints, mean / most
     - 0.520 / 0.761 ns
     - 0.586 / 0.758 ns
   * - Hold buffers
     - 164 (764 um2)
     - 209 (1,057 um2)
   * - Stage margins, worst loss at the clock tree / global route
     - none under 1 ns / 0.367 ns
     - 0.351 / 0.225 ns
   * - Setup gap, global route against extraction (requirement 6, 0.3 ns)
     - +0.003 ns
     - -0.021 ns
   * - Wire delay error, median / 95th percentile (requirement 6, 10% / 25%)
     - 13.3% / 40.3%
     - 12.8% / 40.0%
   * - Setup at ss, 80 MHz (goal +2.5 ns)
     - +2.985 ns
     - +2.701 ns (a scan input's crossing)
   * - Setup at ss, 100 MHz (goal +0.25 ns)
     - +0.485 ns
     - +0.371 ns
   * - Power, 80 / 100 MHz (goals 95 / 102 mW)
     - 88.91 / 94.00 mW
     - 89.09 / 94.21 mW
   * - Static drop on VPWR, 80 / 100 MHz
     - 0.38% / 0.46%
     - 0.34% / 0.41%

The project's own checks on the release build pass: the X check, the final shift simulation (8 chains of
731/731/731/731/731/731/731/730 flip-flops, 16 lockup latches, no mismatch), the floorplan and scan check
placed (43.14%) and routed (45.94%, the farthest unit 254 um from a spare cluster), the clock report, the
chain crossings on the routed design, the clock measurements, the pin table against the DEF, stage margins
and the views with their bad inputs. The RC correlation fails on its wire delay limits (pending row
``rc_correlation``), its setup gap passing. ``make perf-limit``, on the RTL, gives 88,084 cycles at 12.5
and 10 ns, as for release 2.1.

What stays open
---------------

- The global route overflow of 3,116 tracks is over release 1.4's 752 and release 2.1's 2,780; the hot
  spots are the logic column's mouths, as before.
- Requirement 6's wire delay errors (12.8% median, 40.0% 95th percentile) miss; its setup gap is met.
- The scan inputs' padding is sized for hold at ff and sets the 80 MHz figure, +2.701 ns against +2.5 ns,
  through the func mode's timing of the unused scan inputs.
- A change of ``scan_en`` or ``scan_mode`` between the modes is timed by no mode. The core tree's mean
  arrival lies 3.03 ns after the fabric tree's at ss and 1.07 ns after it at ff (sign-off's clock arrival
  figures at 80 MHz).
