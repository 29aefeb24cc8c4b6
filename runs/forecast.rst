Forecast of extraction
======================

Release 1.1 left requirement 6 at 18.6% median and 48.4% 95th percentile wire delay error and a setup WNS gap
of -0.434 ns, with estimates taken from per-layer values fitted to extraction. The layout tool can instead
foretell extraction from the extraction rules themselves. This record covers that attempt, the fifth and
last on requirement 6. It was first measured on release 1.1's global route and detailed route, with no
rebuild, and then rebuilt as builds R12A and R12B. All runs used 4 threads per layout step.

Release 1.1's pair
------------------

Each line below estimates release 1.1's global route database again and compares it with the extraction of
its detailed route by ``scripts/rc_correlation.py``, on the same 3,865 nets over 200 um.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Estimate
     - Median
     - 95th percentile
     - WNS gap
   * - Per-layer values with release 1.1's factors (the release)
     - 18.6%
     - 48.4%
     - -0.434 ns
   * - Forecast from the PDK's max rules, kit cut resistance
     - 15.3%
     - 45.2%
     - -0.321 ns
   * - Forecast, release 1.1's per-layer values given as fitted
     - 15.5%
     - 44.9%
     - -0.321 ns
   * - Forecast from rules scaled by the fit to this pair
     - 10.6%
     - 46.5%
     - -0.086 ns

The forecast takes little from per-layer values. Raising met1 resistance, met1 capacitance or met3
capacitance by 1.5 in the per-layer values, given before the rules or after them as fitted values, left every
figure the same to four digits, and so did a widenings file (``met1 met2 1.5``, then ``met3 met3 2.0``). The
cuts' resistance is taken: raising it by 1.5 moved the median signed error from -12.3% to -2.7%, and the
difference of the second and third lines is the release's cut factor of 0.98. Scaling the rules themselves
works: all metal resistance by 1.2 gave 12.1%, 52.3% and -0.343 ns, all capacitance by 1.1 gave 12.1%,
48.9% and -0.896 ns. The fit therefore scales a run-time copy of the rules, and ``scripts/rc_fit.py`` dumps
its trials with rules scaled the same way.

The rules hold for every corner at once. With the max rules read, a net's wire capacitance was the same at
the slow and the fast corner (net11018: 0.0440 pF at both, where the per-layer values gave 0.0483 and 0.0391),
and with the min rules 0.0364 pF at both. A per-layer value given for the fast corner alone ended the rules
for both corners. The global route stage therefore repairs setup on the slow corner's rules and switches to
the fast corner's for hold repair. During hold repair the slow corner also sees the min rules, so the setup
slack that hold buffers may take is read optimistically there. The ECO stage repairs both on extraction.

The tail
--------

Two groups pull the figures apart. On release 1.1 with per-layer values, 106 long nets were over-estimated by
more than half. Their guides lay 0.80 on met1 and met2 (median) and their wires 0.28, with a median extracted
delay of 7 ps, so the estimate priced at met1 and met2 resistance, about seven times that of met3 and met4, a
wire that the router laid higher. Of the 106, 61 had no range from the layer plan (span of 125 um or more,
but no free track at every cut in either range's share), 10 spanned under 125 um and were not planned
(net11018, 208 um routed), and 14 were clock nets. The clock nets' error was of another kind: the per-layer
clock values priced the root net clknet_0_core_clk at 0.0573 ns against 0.0182 ns extracted, and the
forecast, which prices clock trunks by their routed layers, gives 0.0180 ns. At the other end, 1,027 nets
were under-estimated by more than a quarter, with a median layer agreement of 0.97, 631 of them in the upper
range. Those keep their layers, and the error is the via pairs of the detailed router's track changes.

The fit raises met3 and met4 resistance by 1.42 and 1.54 for those vias, which brings the median near the
limit, and the over-estimated group rises with it. On R12A, by layer plan group:

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 18 18

   * - Group
     - Nets
     - Median
     - 95th percentile
     - Signed median
   * - Upper range
     - 1,650
     - 11.6%
     - 32.2%
     - -5.0%
   * - Lower range
     - 1,457
     - 9.1%
     - 26.8%
     - -3.4%
   * - No range (no free track)
     - 347
     - 31.6%
     - 143.5%
     - +11.4%
   * - Under 125 um span
     - 165
     - 10.3%
     - 44.1%
     - -0.9%
   * - Clock
     - 167
     - 13.0%
     - 43.1%
     - +7.2%
   * - All
     - 3,786
     - 11.2%
     - 43.4%
     - -3.3%

The 95th percentile is set by the 347 nets that the layer plan leaves without a range, 9% of the long nets,
of which 84 are over-estimated by more than half. The planned ranges come within 2 to 8 points of the limits,
and no single factor serves both groups.

Rebuilds
--------

R12A rebuilt the block from synthesis with the forecast, the fit and the cells' contacts of *Contacts under
li1 pins*. R12B cut the clock tree and global route margins to the loss that R12A measured (0.4 and 0.35 ns).

.. list-table::
   :header-rows: 1
   :widths: 10 30 14 16 14 16

   * - Build
     - Change
     - Flow setup, global route / routed
     - Median, 95th, WNS gap
     - Overflow edges (report)
     - Stage losses within 1.5 ns
   * - 1.1
     - release 1.1
     - +0.962 / +1.396 ns
     - 18.6%, 48.4%, -0.434 ns
     - 653 (532)
     - -0.651 ns at the global route
   * - R12A
     - forecast, fit, cell contacts
     - +1.423 / +1.274 ns
     - 11.2%, 43.4%, +0.149 ns
     - 550 (465)
     - 0.372 ns clock tree, 0.329 ns global route
   * - R12B
     - R12A with margins 0.4 and 0.35 ns
     - +1.081 / +1.086 ns
     - 15.4%, 69.9%, -0.005 ns
     - (1,466)
     - none under 1 ns
   * - R12C
     - R12A again
     - final DEF identical to R12A
     -
     -
     -

Overflow edges are the router's count (GRT-9010), with the congestion report's count in brackets. No
endpoint was under 1 ns of slack at any stage of R12A, so ``make stage-margins`` passes without a loss to
measure, and the losses above are taken over endpoints within 1.5 ns at the stage or on extraction. Repair
also resizes cells that meet timing, for area, down to its margin. With the smaller margins R12B lost 0.34 ns
at the global route and 0.19 ns routed, its overflow tripled and the 95th percentile rose to 69.9%, so the
margins stay at 0.5 ns. R12C, built with them restored, gave R12A's final DEF byte for byte.

Requirement 6 stays open in ``signoff/pending`` with the figures of the release 1.2 clean rebuild. The causes
are those of the two groups above: nets without a range routed on other layers than their guides, and the
router's track changes on nets that keep their layers.
