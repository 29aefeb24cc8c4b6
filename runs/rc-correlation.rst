RC correlation
==============

Requirements 6 and 7 were measured on two routed builds (the 06:35 and 06:55 builds of *Routed layout*,
R3 and R5) with ``make rc-correlation rc-fit stage-margins``. Both miss.

Requirement 6, nets over 200 um, wire delay at global route against extraction of the routed design:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Estimate at global route
     - Median error
     - 95th percentile
     - WNS gap
   * - the flow's rules-based estimate
     - 36%
     - 202%
     - -0.91 to -0.96 ns
   * - generated per-layer RC
     - 44%
     - 81%
     - -0.24 to +0.22 ns
   * - fitted per-layer RC
     - 31%
     - 116 to 118%
     - -0.20 to -0.24 ns

The limits are 10%, 25% and 0.3 ns. The fit does not carry from one build to the other (a WNS gap of
-1.08 ns with the other build's factors). The causes found:

- The global route detours around the macro columns. Its length is 1.20 times the routed length at the median
  and 1.76 times at the 95th percentile; one net is 2,801 um in the global route and 653 um routed.
- The technology set-up takes wire resistance from the capacitance tables of the extraction rules, which hold
  half the extractor's value (met1 0.83 against 1.66 ohm/um), and its wire capacitance assumes a free track on
  each side (met1 0.146 against 0.24 fF/um).
- The flow's own extraction has no via resistance, so its wire resistance is 0.60 times sign-off's.

Requirement 7, endpoints under 1 ns of slack at a stage against extraction of the final design:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Stage
     - Margin
     - Worst loss
     - Result
   * - global placement
     - 0.5 ns
     - 0.43 to 0.77 ns
     - fails on the later build
   * - detailed placement
     - 0.3 ns
     - -0.46 to 1.13 ns
     - fails on the later build
   * - clock tree
     - 0.2 ns
     - 0.60 to 0.70 ns
     - fails
   * - global route
     - 0.1 ns
     - 0.18 to 0.26 ns
     - fails
   * - detailed route
     - 0.2 ns
     - 0.155 to 0.173 ns
     - passes

Synthesis has no database and is not checked. Next: correct the resistance table and add via resistance at
the source, cut the global route's detours, and fit again.
