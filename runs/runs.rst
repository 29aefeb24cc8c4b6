Runs
====

Each row is one build of the full design. Setup figures are worst negative slack (positive when met) and
total negative slack in ns, at the slow corner with ideal clocks before the clock tree. Hold before the clock
tree is not repaired and is shown for reference. Area is the synthesized standard-cell area, or the utilization as the specification defines it once placed.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 16 10 10 8 14 12

   * - Run
     - Stage
     - Setup WNS core / fabric
     - TNS core / fabric
     - Hold WNS
     - Overflow
     - DRC
     - Cell area um2
     - Commit
   * - `Synthesis cell count`_
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 312,497
     - fb29173
   * - `Placement at the estimated outline`_
     - detailed placement
     - +1.211 / +5.249
     - 0 / 0
     - -0.317
     - not run
     - not run
     - utilization 28.9%
     - before fb29173
   * - `Placement at the measured outline`_
     - detailed placement
     - +1.888 / +5.274
     - 0 / 0
     - -0.165
     - not run
     - not run
     - utilization 41.8%
     - fb29173
   * - `Function and logic sign-off on the placed netlist`_
     - detailed placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ad7eeda
   * - `Routed layout`_
     - GDS
     - -0.041 / +4.3 (sign-off, ss)
     - -0.041 / 0
     - +0.078
     - none against real capacity
     - 4 (npc.2)
     - 396,940 (44.6%)
     - 5a413e9
   * - `RC correlation`_
     - GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5a413e9
   * - `Sign-off closure`_ B2
     - GDS
     - -0.187 (shift, sign-off)
     - -0.437 / 0
     - +0.082
     - not read
     - 0
     - n/a
     - before 92b42b1
   * - `Sign-off closure`_ B3
     - GDS
     - +0.189 (sign-off, ss)
     - 0 / 0
     - +0.103
     - not read
     - 0
     - n/a
     - 92b42b1
   * - `Sign-off closure`_ B4
     - GDS
     - +0.477 (sign-off, ss)
     - 0 / 0
     - +0.103
     - not read
     - not run
     - 419,753 (45.4%)
     - before f7beda9
   * - `Sign-off closure`_ B5
     - GDS, whole sign-off
     - +0.049 / +3.89 (sign-off ss / flow)
     - 0 / 0
     - +0.094
     - 7,753 gcell edges over the adjusted capacity
     - 0
     - 417,113 (44.7%)
     - f7beda9
   * - `RC fit and stage margins`_ R10
     - GDS
     - +0.078 (sign-off ss)
     - 0 / 0
     - +0.103
     - about 12,000 gcell edges over the adjusted capacity
     - not run
     - n/a
     - before 9bc10c7
   * - `Sign-off closure`_ B6
     - GDS, SIGNOFF PASS
     - +0.754 / +3.64 (sign-off ss / flow)
     - 0 / 0
     - +0.103
     - 11,754 gcell edges over the adjusted capacity, none over the tracks
     - 0
     - 427,394 (45.8%)
     - edf938a
   * - `RC correlation on one netlist`_ A
     - GDS
     - +0.751 (flow, detailed route)
     - 0 / 0
     - +0.100
     - 12,505 gcell edges over the adjusted capacity
     - 0
     - n/a
     - 6bc5791
   * - `RC correlation on one netlist`_ D
     - detailed route
     - +0.280 (flow)
     - 0 / 0
     - +0.075
     - 2,853
     - 0
     - n/a
     - 6bc5791 with measured adjustments
   * - `RC correlation on one netlist`_ F
     - GDS
     - +1.255 (sign-off ss)
     - 0 / 0
     - +0.102
     - 1,335
     - 0
     - n/a
     - D with met4 straps at 120 um
   * - `RC correlation on one netlist`_ G
     - GDS
     - +1.206 (flow)
     - 0 / 0
     - +0.105
     - 1,416
     - 0
     - n/a
     - 120fbca
   * - `Core clock entry point`_ channel 1
     - GDS
     - +0.804 (sign-off ss)
     - 0 / 0
     - +0.104
     - not read
     - 0
     - n/a
     - edf938a with the pin moved
   * - `Release 1.0`_
     - GDS, SIGNOFF PASS (release bars)
     - +1.292 / +3.27 (sign-off ss / flow)
     - 0 / 0
     - +0.102
     - 1,416 gcell edges over the adjusted capacity, none over the tracks
     - 0
     - 409,881 (45.6%)
     - 000d5e8
   * - `Layer plan for long nets`_ H2
     - detailed route
     - +1.298 / +3.23 (flow)
     - 0 / 0
     - +0.107
     - 1,358 gcell edges
     - not read
     - not read
     - 3a58aef's flow on release 1.0's clock tree
   * - `Layer plan for long nets`_ H3
     - GDS
     - +0.929 / +3.21 (flow)
     - 0 / 0
     - +0.106
     - 856 gcell edges
     - 0 (router)
     - not read
     - ed4d021
   * - `Layer plan for long nets`_ H6
     - GDS, SIGNOFF FAIL (drc, ct.1_b)
     - +1.024 / +2.91 (sign-off ss / flow)
     - 0 / 0
     - +0.096
     - 639 gcell edges
     - 6
     - 420,160
     - 7e06c43
   * - `Release 1.1`_ (H5)
     - GDS, SIGNOFF PASS (release bars)
     - +1.314 / +3.19 (sign-off ss / flow)
     - 0 / 0
     - +0.096
     - 653 gcell edges over the adjusted capacity, none over the tracks
     - 0
     - 413,410 (45.9%)
     - fb11ecf
   * - `Contacts under li1 pins`_ H6, routed again
     - GDS, sign-off DRC only
     - +1.093 / - (flow)
     - 0 / -
     - -
     - H6's global route
     - 0 (sign-off DRC PASS)
     - -
     - 7e06c43 and a script
   * - `Forecast of extraction`_ R12A
     - GDS
     - +1.275 / +2.984 (flow)
     - 0 / 0
     - +0.103
     - 550 gcell edges
     - 0 (router)
     - 422,973 (45.4%)
     - 4ccd065
   * - `Forecast of extraction`_ R12B
     - GDS
     - +1.086 / +2.972 (flow, route)
     - 0 / 0
     - -
     - 1,466 in the report
     - 0 (router)
     - -
     - margins 0.4 and 0.35 ns
   * - `Release 1.2`_
     - GDS, SIGNOFF PASS (release bars)
     - +1.357 / +2.98 (sign-off ss / flow)
     - 0 / 0
     - +0.099
     - 550 gcell edges over the adjusted capacity, none over the tracks
     - 0
     - 422,973 (45.4%)
     - 4ccd065
   * - `100 MHz grade`_ (T10)
     - global route, 10 ns
     - +0.177 / +4.60 (flow)
     - 0 / 0
     - +0.112
     - 797 gcells, 560 at the band's west mouth
     - n/a
     - n/a
     - 066ff14 with the layout constraints at 10 ns
   * - `100 MHz grade`_ (A10)
     - GDS, signoff --only timing
     - +0.597 at 10 ns, +3.097 at 12.5 ns (sign-off)
     - 0 / 0
     - +0.0995
     - 291 gcells
     - 0
     - 453,859 (48.7%)
     - 9c5431e with the kept band straps moved
   * - `100 MHz grade`_ (V105)
     - GDS, signoff --only slack
     - +0.034 at 10 ns (sign-off), ECO at 0.2 and 0 ns; +0.347 with the ECO at 0.5 and 0.3 ns
     - 0 / 0
     - +0.096
     - 1,155 gcells
     - 0
     - 45.82% routed
     - d033b59 with the flow of 14581af
   * - `100 MHz grade`_ (R13A)
     - GDS, full sign-off at 10 ns
     - +0.347 at 10 ns (sign-off); +0.576 at 10.5 ns (flow, before the ECO)
     - 0 / 0
     - +0.096
     - 1,155 gcells
     - 0
     - 412,287 sign-off cell area (45.82%)
     - 14581af
   * - `Release 1.3`_
     - GDS, SIGNOFF PASS at 80 and 100 MHz (release bars)
     - +2.847 at 12.5 ns, +0.347 at 10 ns (sign-off ss)
     - 0 / 0
     - +0.096
     - 1,155 gcells over the adjusted capacity, none over the tracks
     - 0
     - 412,287 (45.82%)
     - ee054b2
   * - `Power recovery`_ (S1)
     - GDS, signoff --only power,slack at both grades
     - +2.653 at 12.5 ns, +0.153 at 10 ns (sign-off ss); 94.0 and 100.3 mW
     - 0 / 0
     - +0.093
     - 1,345 gcells
     - not run
     - n/a
     - 913dfc8 with the constraint check as of e55350d
   * - `Power recovery`_ (S2)
     - GDS, signoff --only power,slack at both grades; full sign-off at 80 MHz
     - +2.840 at 12.5 ns, +0.340 at 10 ns; 89.0 and 94.1 mW
     - 0 / 0
     - +0.103
     - not kept
     - 1 (m3.7)
     - 425,240 sign-off cell area
     - 7e71006
   * - `Power recovery`_ (S3)
     - GDS, signoff --only power,slack at both grades, electrical and DRC at 80 MHz
     - +3.099 at 12.5 ns, +0.599 at 10 ns; 89.3 and 94.5 mW
     - 0 / 0
     - +0.080
     - 721 gcells
     - 0
     - n/a
     - 1b778ed (the same final DEF as 95b55af)
   * - `Power recovery`_ (S4a)
     - GDS, signoff --only power,slack at both grades
     - +2.744 at 12.5 ns, +0.244 at 10 ns; stages aimed at 10.75 ns
     - 0 / 0
     - +0.097
     - not read
     - not run
     - 46.38% routed
     - ab0b428 with a 10.75 ns aim
   * - `Power recovery`_ (S4b)
     - GDS, signoff --only power,slack at both grades
     - +2.454 at 12.5 ns, -0.046 at 10 ns; stages aimed at 11 ns
     - 0 / 0
     - +0.091
     - not read
     - not run
     - 45.99% routed
     - ab0b428 with an 11 ns aim
   * - `Power recovery`_ (S5a)
     - GDS, signoff --only power,slack at both grades
     - +2.896 at 12.5 ns, +0.396 at 10 ns; recovery at the global route
     - 0 / 0
     - +0.084
     - not read
     - not run
     - 46.48% routed
     - ab0b428 with the global route's recovery
   * - `Power recovery`_ (S5b)
     - GDS, signoff --only power,slack at both grades
     - +2.775 at 12.5 ns, +0.275 at 10 ns; as S5a, aimed at 10.75 ns
     - 0 / 0
     - +0.096
     - not read
     - not run
     - 46.33% routed
     - ab0b428 with S5a's recovery and a 10.75 ns aim
   * - `Power recovery`_ (S5c)
     - GDS, signoff --only power,slack at both grades
     - +2.795 at 12.5 ns, +0.295 at 10 ns; recovery at the clock tree and the global route
     - 0 / 0
     - +0.080
     - not read
     - not run
     - 45.99% routed
     - 00d4e9b
   * - `Power recovery`_ (S6a)
     - GDS, floorplan check
     - +0.901 at 10.5 ns (flow); S5c with recovery at detailed placement too
     - 0 / 0
     - n/a
     - not read
     - not run
     - 46.06% routed
     - 00d4e9b with recovery at detailed placement
   * - `Release 1.4`_
     - GDS, SIGNOFF PASS at 80 and 100 MHz (release bars)
     - +2.795 at 12.5 ns, +0.295 at 10 ns (sign-off ss); 88.9 and 94.0 mW
     - 0 / 0
     - +0.080
     - 600 gcells over the adjusted capacity, none over the tracks
     - 0
     - 413,826 (45.99%)
     - 00d4e9b

   * - `Track cycle budget ECO`_ (E1)
     - ECO stage, repair
     - repair 0.45 ns short of its 0.5 ns aim at 10 ns (flow)
     - not read
     - not read
     - not read
     - 0
     - +7,071 um2 net
     - working tree before 73c0cc6
   * - `Track cycle budget ECO`_ (E2)
     - ECO stage, repair
     - repair 3.5 ns short of its aim at 10 ns (flow)
     - not read
     - not read
     - not read
     - 0
     - +6,265 um2 net
     - working tree before 73c0cc6
   * - `Track cycle budget ECO`_ (E3)
     - ECO stage, detailed route
     - not timed
     - n/a
     - n/a
     - n/a
     - 2,667 (router)
     - n/a
     - working tree before 73c0cc6
   * - `Track cycle budget ECO`_ (E4)
     - ECO stage, GDS
     - repair met at 10 ns (flow)
     - 0 / 0
     - not read
     - not read
     - 0
     - -2,370 um2 net, 75 cells moved
     - working tree before 73c0cc6
   * - `Track cycle budget ECO`_ (E5)
     - ECO GDS, sign-off at 80 MHz
     - +2.249 at 12.5 ns (sign-off ss)
     - 0 / 0
     - not read
     - not read
     - not read
     - -250 um2 net
     - working tree before 73c0cc6
   * - `Track cycle budget ECO`_ (E6)
     - ECO GDS, sign-off at 80 MHz
     - +2.494 at 12.5 ns (sign-off ss)
     - 0 / 0
     - +0.069
     - not read
     - 1 (m3.7)
     - -239 um2 net, 45.97%
     - 73c0cc6
   * - `Track cycle budget ECO`_ (E7)
     - ECO GDS, slack, clocks, electrical
     - +2.075 at 12.5 ns (sign-off ss)
     - 0 / 0
     - not read
     - not read
     - not run
     - -43 um2 net
     - working tree after 73c0cc6
   * - `Track cycle budget ECO`_ (E8)
     - ECO GDS, sign-off at 80 MHz
     - +2.508 at 12.5 ns (sign-off ss)
     - 0 / 0
     - +0.070
     - not read
     - 0
     - +1,005 um2 net, 46.11%
     - 952b4ea
   * - `Track cycle budget ECO`_ (E9)
     - ECO GDS, slack, clocks, electrical
     - +2.495 at 12.5 ns (sign-off ss)
     - 0 / 0
     - not read
     - not read
     - not run
     - +602 um2 net, 46.06%
     - working tree after 952b4ea
   * - `Track cycle budget ECO`_ (E13)
     - ECO GDS, slack, electrical, frozen at 100 MHz
     - +0.129 at 10 ns (sign-off ss)
     - 0 / 0
     - +0.068
     - not read
     - not run
     - -83 um2 net, 45.99%
     - working tree after 09c0fb5
   * - `Track cycle budget ECO`_ (E16)
     - ECO GDS, ten checks at 100 MHz
     - +0.170 at 10 ns (flow, slow corner)
     - 0 / 0
     - not read
     - not read
     - 0
     - -81 um2 net, 45.99%
     - working tree after 09c0fb5
   * - `Track cycle budget ECO`_ (E20)
     - ECO GDS, ten checks at 100 MHz
     - +0.136 at 10 ns (sign-off ss)
     - 0 / 0
     - +0.068
     - not read
     - 0
     - -175 um2 net, 45.98%
     - 01cf405
   * - `Release 1.5`_ (first run, E8)
     - base SIGNOFF PASS at 80 and 100 MHz; ECO SIGNOFF FAIL (electrical, goals) at both
     - base +2.795, ECO +2.508 at 12.5 ns (sign-off ss), +0.295 and +0.008 at 10 ns
     - 0 / 0
     - +0.080 / +0.070
     - not read
     - 0
     - 413,826 (45.99%) / 414,930 (46.11%)
     - 952b4ea
   * - `Release 1.5`_ (E20)
     - base SIGNOFF PASS at 80 and 100 MHz; ECO: every check passes, its goals miss (cells added; setup
       at 100 MHz)
     - base +2.795, ECO +2.636 at 12.5 ns (sign-off ss), +0.295 and +0.136 at 10 ns
     - 0 / 0
     - +0.080 / +0.068
     - not read
     - 0
     - 413,826 (45.99%) / 413,753 (45.98%)
     - fbab7b6
   * - `Area ledger`_ (R1)
     - GDS, release 2.0 netlist without spare cells
     - +0.248 at 10 ns (sign-off ss)
     - not read
     - not read
     - 7,579 tracks
     - 0
     - 48.25% routed
     - working tree before e0b400d
   * - `Area ledger`_ (R6)
     - GDS, with spare cells and a tie cell a macro
     - +0.321 at 10 ns (sign-off ss); antenna fails on the macros' tie nets
     - not read
     - not read
     - 8,089 tracks
     - 0
     - 48.46% routed
     - working tree before 5ca4c3e
   * - `Release 2.0`_ (V2)
     - ECO stage with three repair rounds
     - electrical fails: 2.16 ns of slew at ``rebuffer135/A`` (flow's extraction)
     - not read
     - not read
     - not read
     - 0
     - not read
     - working tree after 47f0020
   * - `Release 2.0`_ (C3)
     - ECO stage with the electrical close-out
     - +2.610 at 12.5 ns, +0.110 at 10 ns (sign-off ss); electrical, antenna, routing pass
     - 0 / 0
     - +0.101
     - 7,538 tracks
     - 0
     - 48.28% routed
     - f01516f
   * - `Release 2.0`_ (A3)
     - clock tree and global route repair with 0.8 ns
     - +2.808 at 12.5 ns, +0.308 at 10 ns (sign-off ss); electrical, antenna, routing pass
     - 0 / 0
     - +0.098
     - 7,141 tracks
     - 0
     - 48.90% routed
     - e779e07
   * - `Release 2.0`_
     - GDS, SIGNOFF PASS at 80 and 100 MHz (release bars); own checks fail on routed utilization and
       requirement 6
     - +2.808 at 12.5 ns, +0.308 at 10 ns (sign-off ss); 91.3 and 96.9 mW
     - 0 / 0
     - +0.098
     - 7,141 tracks
     - 0
     - 440,985 (48.90%)
     - 05d1ded
   * - `Release 2.0`_ (rebuilt)
     - GDS on another machine, release runs at 80 and 100 MHz: SIGNOFF PASS, record 19 of 19 at each
     - +2.808 at 12.5 ns, +0.308 at 10 ns (sign-off ss); 91.3 and 96.9 mW
     - 0 / 0
     - +0.098
     - not read
     - 0
     - 440,985
     - c8341ec
   * - `Logic column layouts`_ (A)
     - logic column at the centre, the column alone as the logic region
     - global route stops on congestion (159% at the column's band height)
     - n/a
     - n/a
     - stopped
     - n/a
     - n/a
     - working tree before 15fb0cb
   * - `Logic column layouts`_ (E, F)
     - logic region 700 um into the east band, density 0.55; F with routability-driven placement, the same
     - +0.809 at 10.5 ns (flow, final); +0.403 at 10 ns (sign-off ss, F)
     - 0 / 0
     - n/a
     - 2,749 tracks
     - n/a
     - 46.28% routed
     - working tree before 15fb0cb
   * - `Logic column layouts`_ (G)
     - E with 0.5 ns margins at the clock tree and global route; stage margins fail at the clock tree
     - +0.465 at 10 ns (sign-off ss)
     - 0 / 0
     - n/a
     - 2,949 tracks
     - n/a
     - 46.18% routed
     - 15fb0cb
   * - `Logic column layouts`_ (I)
     - G with the layout aiming at 10.6 ns
     - -0.218 at 10 ns (sign-off ss): the 100 MHz goal fails
     - n/a
     - n/a
     - 3,062 tracks
     - n/a
     - 45.77% routed
     - working tree after 1bc4a6e
   * - `Release 2.1`_ (J)
     - clean clone, the clock tree at 0.8 ns and the global route at 0.5 ns; SIGNOFF PASS at 80 and 100 MHz, release runs record 19 of 19 at each
     - +2.985 at 12.5 ns, +0.485 at 10 ns (sign-off ss); 88.9 and 94.0 mW
     - 0 / 0
     - +0.094
     - 2,780 tracks
     - 0
     - 45.98% routed
     - 0d55ee4
   * - `Release 2.2`_ (release 2.1 rebuilt)
     - release 2.1's layout under the mended shift constraints (``--only slack``)
     - +2.985 at 12.5 ns (sign-off ss); hold in shift -2.252 at ss, -0.861 at ff on the scan inputs
     - 0 / 0
     - -2.252
     - 2,780 tracks
     - n/a
     - 45.98% routed
     - b5cdac5 with a169f52's constraints
   * - `Release 2.2`_ (S1)
     - the mended exceptions, the scan ports' 5 ns budget in the layout; stopped in the detailed route
     - -0.470 at 10.5 ns (flow, global route)
     - n/a
     - +0.002 (flow, clock tree)
     - 2,949 tracks
     - n/a
     - 1,872 um2 over release 2.1 at the global route
     - a169f52
   * - `Release 2.2`_ (S2)
     - the scan ports' functional budget in the layout
     - +2.097 at 12.5 ns, +0.097 at 10 ns (sign-off ss): both goals fail on the scan inputs
     - 0 / 0
     - +0.094
     - 2,874 tracks
     - n/a
     - 45.57% routed
     - working tree after a169f52
   * - `Release 2.2`_ (S3)
     - the scan ports' 2.5 ns budget in the layout and the ECO stage; sign-off at 80 MHz fails DRC alone (m3.7)
     - +2.701 at 12.5 ns, +0.371 at 10 ns (sign-off ss); 89.1 mW
     - 0 / 0
     - +0.092
     - 3,116 tracks
     - 1 (sign-off)
     - 45.94% routed
     - 19e37ce
   * - `Release 2.2`_ (S4)
     - clean clone, S3 with its metal hole filled; SIGNOFF PASS at 80 and 100 MHz, release runs record 19 of 19 at each
     - +2.701 at 12.5 ns, +0.371 at 10 ns (sign-off ss); 89.1 and 94.2 mW
     - 0 / 0
     - +0.092
     - 3,116 tracks
     - 0
     - 45.94% routed
     - cca4e7e

.. _Synthesis cell count: synthesis-cell-count.rst
.. _Placement at the estimated outline: placement-estimated-outline.rst
.. _Placement at the measured outline: placement-measured-outline.rst
.. _Function and logic sign-off on the placed netlist: function-logic-placed.rst
.. _Routed layout: routed-layout.rst
.. _RC correlation: rc-correlation.rst
.. _Sign-off closure: signoff-closure.rst
.. _RC fit and stage margins: rc-fit-stage-margins.rst
.. _RC correlation on one netlist: rc-same-netlist-overflow.rst
.. _Core clock entry point: clock-entry.rst
.. _Release 1.0: release-1.0.rst
.. _Layer plan for long nets: layer-plan.rst
.. _Release 1.1: release-1.1.rst
.. _Forecast of extraction: forecast.rst
.. _Contacts under li1 pins: cell-contacts.rst
.. _Release 1.2: release-1.2.rst
.. _100 MHz grade: speed-grade.rst
.. _Release 1.3: release-1.3.rst
.. _Power recovery: power-recovery.rst
.. _Release 1.4: release-1.4.rst
.. _Track cycle budget ECO: track-budget-eco.rst
.. _Release 1.5: release-1.5.rst
.. _Area ledger: area-ledger.rst
.. _Release 2.0: release-2.0.rst
.. _Logic column layouts: logic-column-layouts.rst
.. _Release 2.1: release-2.1.rst
.. _Release 2.2: release-2.2.rst
.. _Spare cells and port 1 ties: spare-cells.rst
.. _Registered read select: registered-read-select.rst
