Registered read select
======================

On release 1.4 the worst path at 10 ns was the register read select, from the bridge's held address
``u_bridge.reg_addr_q`` through the register block's address decode and read multiplexer to
``u_bridge.rdata_q``: +0.295 ns at ss at sign-off, with nine logic levels and four repair buffers. Release
1.5's ECO joined the budget's read term to it without a new level and still fell to +0.136 ns, and a later
register read would cost about 0.46 ns there (NR-3). Release 2.0 decodes the address as the core half takes a
request, from the fabric half's held address, into a registered one-hot select of 48 register bits with four
access flags (52 flip-flops). The read data is then an AND-OR of each register's value with its select bit.

.. code-block:: none

   release 1.4, sign-off at 10 ns, ss (u_bridge.reg_addr_q[6] to u_bridge.rdata_q[13])
     sdfxtp_4 Q, inv_12, nor3_1, clkinv_4, nand2b_2, o22ai_1, buf_4, a211o_2, nor4_1, o2bb2a_1,
     buf_2, inv_2, inv_6, o21ai_1                              8.99 ns from clock pin to D, +0.295 ns

   build R1, sign-off at 10 ns, ss (u_regs.read_select_q[42] to u_bridge.rdata_q[14])
     sdfxtp_4 Q, buf_4, a22o_1, a221oi_1, inv_2, clkinv_16, o21ai_1, a221oi_1, inv_1, clkinv_2,
     inv_8, inv_8, nand4_2, or4b_4, a22o_1                       8.63 ns from clock pin to D, +0.248 ns

The select path has seven logic levels where it had nine, but it is not shorter by as much, since its
delay is in the wires: the register values lie in the band, up to 1 mm from the bridge in the logic column,
and the path's repair inverters drive 220 to 470 fF. On R5 the worst read path started at the index table's
capture register beside its macro in the second column (+0.201 ns at sign-off), and the flow's own
extraction read that path 0.241 ns more optimistic than sign-off's. Of the 92 endpoints under 0.5 ns at
sign-off, only three differ from the flow by more than 0.1 ns, two of them read data bits. The ECO stage now
repairs the read data register's paths with 0.25 ns more in hand (``flow/eco.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Sign-off at 10 ns, ss
     - Release 1.4
     - Release 1.5 (ECO)
     - Release 2.0 build R6
     - Release 2.0
   * - Worst read data path
     - +0.295 ns
     - +0.136 ns
     - +0.427 ns
     - +0.467 ns (index table capture register)
   * - Worst path from the read select
     - (no select register)
     - (no select register)
     - not read
     - +0.648 ns
   * - Worst path of the block
     - +0.295 ns (read select)
     - +0.136 ns (read select)
     - +0.321 ns (solver)
     - +0.308 ns (search lane 1's read register)
   * - Logic levels, select to read data
     - 9
     - 9
     - 7
     - 6, with 7 repair inverters and buffers

A register added later takes one more select flip-flop, loaded like the others, and one more AND term on
each of its bits, which joins the OR with slack in hand (+0.427 ns on R6, +0.648 ns from the select on the
release). The release's paths are listed in *Release 2.0*.
