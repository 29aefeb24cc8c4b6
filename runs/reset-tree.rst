Core reset tree
===============

On release 1.0 the synchronized core reset was left to repair. Placement buffered it for slew like any other
net, with 79 buffers after detailed placement strung in chains up to 17 deep, and sign-off's worst reset
recovery path at ss reached ``u_control.s_prev_q[14]`` through about 18 of them, 6.4 ns after the bypass. It
met (+4.73 ns), but it was a repair result and not a designed distribution.

The clock tree stage now removes those buffers and builds the net again from the scan bypass behind the
reset synchronizer as a five-level tree of plain buffers, each placed at its loads' centroid, sized for
0.4 ns of slew at ss and kept from repair (flow reference, section Reset tree). Its report is written beside
the clock report at the clock tree, global route and final stages, and ``make reset-cases`` shows it
refusing the placed database, which has no tree yet:

.. code-block:: none

   FLOW-FAIL: the synchronized core reset has no tree: 79 of 79 buffers below _30880_ are repair's

Before and after
----------------

Both builds below have the same synthesized netlist and detailed placement (release 1.0's, rebuilt); the
after build differs only by the tree. Sign-off figures are from ``signoff run --only slack`` on each.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Repair's buffers
     - Planned tree
   * - Reset insertion delay at the final stage, ss (min / mean / max)
     - 1.44 / 4.19 / 6.37 ns
     - 3.49 / 3.62 / 3.82 ns
   * - Reset spread at the final stage
     - 4.93 ns
     - 0.33 ns
   * - Reset recovery slack, clock tree / global route / final (flow)
     - +2.760 / +2.267 / +1.985 ns
     - +4.931 / +4.859 / +4.469 ns
   * - Reset removal slack, clock tree / global route / final (flow)
     - +0.161 / +0.265 / +0.259 ns
     - +0.803 / +0.746 / +0.899 ns
   * - Sign-off recovery at ss, func / shift
     - +4.731 / +5.710 ns
     - +7.185 / +8.195 ns
   * - Setup WNS at ss, clock tree / global route / final (flow)
     - +1.378 / +0.894 / +1.206 ns
     - +1.528 / +0.817 / +1.274 ns
   * - Sign-off setup at ss, func / shift
     - +1.292 / +4.192 ns
     - +1.445 / +3.825 ns
   * - Cells without fill and taps at the final stage
     - 39,424
     - 39,161

The core clock tree was unchanged at the clock tree stage (mean insertion 4.785 against 4.783 ns). The
leaf size of 28 was chosen among 20, 24 and 28, which gave trees within 0.15 ns of each other; the final
setup slack of those builds (+1.578, +0.852 and +1.274 ns) moved with repair, not with the tree, and a leaf
of 20 ended with 2,154 more cells. That choice rests partly on the outcome of those builds.

On release 1.1, with the layer plan and the band's rail connections, the tree has 1,114 pins at depth 5,
and the final stage reports the reset's insertion and recovery in ``build/reports/9_final_reset.rpt`` (run
*Release 1.1*).

Weaknesses
----------

The root's drop from the bypass at the north edge into the band is the tree's slowest net (0.99 ns of slew
on extraction at ss in the after build, against the 1.5 ns limit). Built before the clock trees, the tree led
the clock tree builder to a core clock tree 1.6 ns later at ss, so it is built after them. Sign-off's worst
removal paths are on ``fabric_rst_n``, so the tree's own removal slack is read from the flow's report only.
