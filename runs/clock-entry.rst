Core clock entry point
======================

The core clock has 4.76 ns of insertion delay at ss on B6 (38% of the period), since it enters at the west
end of the north edge and its tree spans the 3.2 mm strip. This run measured what that costs and tried the
pin in a macro channel nearer the registers. The measurements used B6's final database with the flow's
extraction at ss in func (scan held at 0, common path pessimism removed), which reads worst setup as +0.684
ns where sign-off reads +0.754 ns.

Cost on B6
----------

Over the 100 worst core_clk setup endpoints, the launch and capture clock paths split after 3.39 ns of
common path on average. Their non-common parts average 1.28 ns (launch) and 1.27 ns (capture), at most 3.7
ns, so the 5% on-chip variation costs 0.128 ns on average and 0.367 ns at most. In 93 of the 100 paths the
split lies below a unit clock gate: the gates sit at x = 930 to 1,120 um, and the search gate alone drives
1,389 registers from x = 167 to 3,166 um, so the subtree under each gate adds 1.7 to 2.8 ns. The trunk from
the pin is common to both ends of almost every path.

The core clock tree has 761 buffers (241 clkbuf_16, 441 clkbuf_8, 79 clkbuf_4) and 117,145 um of routed
wire. In sign-off's power report (tt) the clock network takes 10.75 mW of the block's 128.54 mW (8.4%), or
37% of the standard cells' 29.02 mW.

Trial
-----

The pin was placed in the first macro channel (x = 966 um), the channel nearest the core registers'
centroid (x = 1,264 um), and, as a second trial, in the next (x = 1,709 um). The fabric clock stayed, since
its registers sit beside its pin. Each build ran from the floorplan to GDS.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - B6 (logic column)
     - Channel 1 (x 966)
     - Channel 2 (x 1,709)
   * - Global route core insertion, ss (min / mean / max)
     - 4.85 / 4.93 / 5.09
     - 4.49 / 4.60 / 4.75
     - 4.92 / 5.04 / 5.19
   * - Global route setup WNS
     - +0.224
     - +0.355
     - -0.057
   * - Hold buffers, final
     - 658
     - 943
     - 806
   * - Clock buffers, clock wire
     - 761, 117,145 um
     - 707, 112,806 um
     - 644, 113,940 um
   * - Clock power at ss, own run
     - 6.86 mW
     - 6.07 mW
     - 6.59 mW
   * - Worst 100 paths: OCV cost mean / max
     - 0.128 / 0.367
     - 0.180 / 0.387
     - 0.142 / 0.383
   * - Sign-off setup / hold (func, ss / ff)
     - +0.754 / +0.103
     - +0.804 / +0.104
     - not run
   * - Sign-off core latency / skew
     - 4.76 / 0.348
     - 4.36 / 0.291
     - not run

Times are in ns. Sign-off of channel 1 ran slack, electrical and clocks only, and all passed; core port skew
was 0.074 ns (limit 0.5). The clock power of the own run uses the timer's default activity, so only the
comparison between builds means anything.

Result
------

The pin stays at the logic column. In the first channel it saves 0.4 ns of insertion, 54 clock buffers and
about 12% of clock power, and gains 0.05 ns of setup, which is within the spread that a placement change
alone gives here (0.46 ns between the two channels). The OCV cost rose, since the tree then splits nearer
its root (common part 2.51 ns), and hold buffers rose by 43%. The insertion delay comes from the unit clock
gates, which each drive registers up to 2 mm away; splitting the search and accumulator gates by region
would shorten it, but that changes the clock gating of the frozen RTL and was not done. The chip's clock
tree must allow for the block's 4.76 ns latency at ss, as the integration notes state in their section on clocks and resets.

The measurement scripts were run outside the project and are not kept.
