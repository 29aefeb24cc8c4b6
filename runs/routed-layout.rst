Routed layout
=============

The stages after placement were brought up over eight builds of the full design, each from the placed
database, 4 threads, about 4 minutes from placement to GDS. Figures are from the flow's own extraction at
the slow corner; utilization is as the specification defines it.

.. list-table::
   :header-rows: 1
   :widths: 8 44 14 10 24

   * - Build
     - Change
     - Setup WNS
     - Hold
     - Outcome
   * - R1
     - read-data capture flip-flops fixed at the SRAM data pins
     - +1.75 (placed)
     - n/a
     - capture slack +3.60 to +4.79 ns (estimate, typical SRAM view)
   * - R2
     - clock tree, plain per-layer wire RC
     - -1.18
     - +0.10
     - estimates 1.7 ns optimistic against extraction
   * - R3
     - wires estimated from the kit's extraction rules from the tree on
     - +0.24
     - +0.11
     - sign-off func ss -0.21 ns; antenna diodes at 2.4 ns slew
   * - R4
     - the rules in every stage, slew margin 50% in repair
     - +0.45
     - +0.11
     - func timing passes at sign-off
   * - R5
     - a buf_4 at each SRAM write-data pin
     - +0.24
     - +0.09
     - only SRAM slews and shift-mode scan ports fail
   * - R6
     - chains start and end at the west edge, repair on extracted wires after routing
     - +0.21
     - +0.10
     - 45.5%
   * - R7
     - chains along height slices, 16 lockup latches
     - +1.19
     - +0.10
     - shift ss -0.91 ns on scan_in
   * - R8
     - scan_in and scan_out take the shift budget in the layout SDC, so that hold repair puts no delay cell
       ahead of a chain's first flip-flop
     - +0.05
     - +0.06
     - sign-off below

Sign-off of R8 (``signoff run --only timing,layout,decks`` on a copy of the project with the scripts of commit
5a413e9):

.. code-block:: none

   PASS  grid, macros, placement, antenna, parasitics, corners, constrained, clocks, exceptions, sdc,
         power, ir, routing, lvs
   FAIL  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 76 pins over; worst u_search.g_lane[3].u_bank.u_macro/addr1[1] 0.1265 ns (at most 0.04)
   FAIL  slack        47 of 48 items passed
           fail setup/func/ss_100C_1v60: -0.041288 ns, u_bridge.reg_addr_q[4]$_DFFE_PP_/Q to u_bridge.rdata_q[6]$_DFFE_PP_/D
   FAIL  drc          3 of 4 items passed
           fail rule/npc.2: 4 markers
   figures: cell_area_um2=3.9694e+05 power_mw=126.11 setup_slack_ns=-0.041288 hold_slack_ns=0.078156

Hold, the shift mode, routing, antennas, LVS, power and IR drop pass. The clock tree has 4.02 ns of mean
insertion and 0.33 ns of skew at ss, with the gated branches within 0.08 ns of the mean.

Open after this run:

- One func setup endpoint at ss misses by 0.041 ns. The next step is an ECO on the routed database.
- The SRAM address pins stay over the macro's 0.04 ns slew limit with a buf_16 at each pin, and the tied
  port-1 address pins face the die edge with long tie wires. They need a tie cell beside each macro and then
  listing as macro pins with their measured slew.
- Four npc.2 markers, which padding around the tie cells did not remove.
- Global routing has no overflow against the real capacity, but about 10,000 gcell edges exceed the capacity
  left after the layer adjustments.
