Layer plan for long nets
========================

Release 1.0 left requirement 6 at 30.9% median and 125.2% 95th percentile wire delay error, and the record
*RC correlation on one netlist* traced it to the layers of long nets: the median long net had 0.78 of its
length on the same layers in its guides and in its routed wires. This record covers the fourth attempt,
which gives long nets a layer range before the global route, and the work on the global route's overflow
that went with it. Builds H1 and H2 start from the clock tree database of release 1.0; H3 and later rebuild
from synthesis. All ran with 4 threads.

Where the router leaves its guides
----------------------------------

Build C of the earlier record had given the detailed router its long nets first and without timing, an
option that the router describes as keeping such nets to their guides' layers, and agreement fell from 0.80
to 0.76. Its net list was not kept, so H1 repeated it on the release 1.0 global route: every one of the 5,283
nets whose global route is over 200 um was given first, without timing, and all 5,283 names were found in
the database. Agreement stayed at 0.79. Two of the least agreeing nets, read straight from the databases
(guide boxes from the global route's database, wire segments from the routed DEF):

.. code-block:: none

   net6236  guides: met1 731.4-959.1 um along y 607.2-614.1, met1 and met2 in the two pin gcells
            wires:  met3 733.5-957.95 um at y 612.3-613.5, met2 and met1 only at the two pins
   _15347_  guides: met1 338.1-614.1 um along y 469.2-476.1, met2 down to y 462.3 at the far pin
            wires:  met3 339.7-609.7 um at y 469.6-471.4, met4 jogs, met2 at the pins

Both were in the list. The agreement measure reads the same lengths that the databases hold, and the list
was complete, so the router itself leaves the guides' layers with that option. A layer range, which the
global route, the detailed route and repair all keep to, is what holds the layers.

The plan
--------

The global route stage gives each net with a pin span of 125 um or more a layer range: the upper one
(met3 horizontal, met4 vertical) by slack and then length, the lower one (met1, met2) for the rest, each
within its share of the tracks across every 10 um cut, and none where neither has a track free. The shares
and the threshold are derived in the flow reference (section Layer plan). After the detailed route, 0 to 16
of about 4,100 planned nets leave their range.

Band rail connections
---------------------

With the plan in, the congestion map of H2 still showed overflow in columns at the met4 straps, and 683 of
the 1,074 overflowed edges in the report lay within a gcell of a strap: each strap's via stack closes a met3
track at every rail. The band's rails need few feeds (3.7 mV at most with one every 480 um), so in the band
only every fourth strap of each net keeps its stacks. H3 has that change. Sign-off's grid and IR checks
passed on H3 with 0.52% (9.39 mV) on VPWR, against 0.48% on release 1.0. The kept straps' columns still
overflowed (231 of the 532 edges in H5's report lay within a gcell of a strap), so in H6 the kept stacks are
staggered: each rail still reaches every fourth strap of its net, but the choice moves by one strap from
one rail to the next, and no strap column keeps more than a quarter of its stacks. The strap columns then
left the congestion map, and the first global route of H6 overflowed on 470 edges against H5's 691, but
after repair the last one still overflowed on 639 edges against 653, all around x 1,380 to 1,950 um. H6's
sign-off also failed DRC (ct.1_b, six mcon shapes of 0.295 um against 0.17 um in the logic column): the
router had put a contact over a cell's own contact on the same pin, which its own check does not report.
The staggering was therefore not kept, and release 1.1 is H5.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 22 10 14

   * - Build
     - Change
     - Overflow edges
     - Median, 95th, WNS gap
     - Layer agreement
     - Flow setup, global route / routed
   * - 1.0
     - release 1.0
     - 1,416
     - 30.9%, 125.2%, -0.312 ns
     - 0.78
     - +0.894 / +1.206
   * - H1
     - 1.0's global route, long nets routed first without timing
     - 1,416
     - 29.2%, 136.6%, +0.041 ns
     - 0.79
     - not read
   * - H2
     - layer plan on 1.0's clock tree
     - 1,358
     - 18.2%, 49.8%, -0.274 ns
     - 0.96
     - +1.024 / +1.298
   * - H2 fit
     - factors fitted to H2's pair, as the fit foretells them
     - 1,358
     - 13.4%, 48.1%, -0.110 ns
     - 0.96
     - not built
   * - H3
     - H2 with the band rail connections, from synthesis
     - 856
     - 19.5%, 50.2%, -0.278 ns
     - 0.96
     - +0.651 / +0.929
   * - H3 fit
     - H3's global route estimated with H2's factors
     - 856
     - 14.9%, 56.5%, -0.113 ns
     - 0.96
     - not built
   * - H4
     - H3 built with H2's factors
     - 1,840
     - 16.6%, 65.5%, -0.245 ns
     - 0.94
     - +0.108 / +0.353
   * - H5
     - H3 with the planned reset tree (commit fb11ecf, release 1.1)
     - 653
     - 18.6%, 48.4%, -0.434 ns
     - 0.96
     - +0.962 / +1.396
   * - H6
     - H5 with the rail stacks staggered (commit 7e06c43, not kept)
     - 639
     - 17.7%, 48.5%, -0.406 ns
     - 0.96
     - +0.646 / +1.051

The fit to H2's pair moved met3's resistance by 1.38 and met2's capacitance by 0.31. On the builds that it
was not fitted on, it brought the median closer to the limit but the 95th percentile further from it (H3,
H4), and on H4 an endpoint lost 0.463 ns from the global route to extraction against the stage's 0.5 ns
margin. Its higher resistance also made repair at the global route buffer more, and the route after it
overflowed on 1,840 edges, with 394 planned nets outside their range. It was not adopted, and the earlier
factors stay. H4's worst setup paths at the global route and
after routing were the reset distribution of that time (a chain of 16 repair buffers from the scan bypass),
which the planned reset tree has since replaced.

Why the error stays above the limits
------------------------------------

With the layers agreed, the error of a net no longer depends on which layer it got, but on how the detailed
router walks it. Among nets with 0.95 or more agreement on H2, the median error is still 17.9% and the 95th
percentile 41.8%. The router changes tracks along a long net with short jogs on the layer above or below, so
a net that the global route lays as one met3 run with two vias comes out with dozens of them. net8473
(H1, 795 um of met3 and met4) has 44 via3 cuts in its wires, 150 of its 367 ohm of extracted resistance, and
its delay is twice the estimate. On H2, nets with no via on met2 to met4 come out 19% slower than their
estimate at the median, those with 24 to 52 such vias per mm 20% slower, and those in between 2% slower,
with a 95th percentile of 37% to 58% in every group. No factor per layer takes that spread back.

Result
------

Requirement 6 is still not met, after its fourth attempt. Its best figures, on the release 1.1 clean
rebuild, are in the README and ``signoff/pending``, with the measured cause above. No further attempt is
made. The plan raised layer agreement from 0.78 to 0.96 and took the median error from 30.9% to about 18%
and the 95th percentile from 125% to about 50%.

The overflow that is left lies in the central band (congestion map of release 1.1 below). Part of it
stands in the columns of the straps that keep their rail stacks, every 240 um along the band, where each
stack closes a met3 track at every rail. The rest, and the worst, lies between x 1,380 and 1,950 um, under
the east half of the index column and the west end of the first bank column. About 680 nets cross the 200 um high band at x 1,500 um, which offers about 600 horizontal tracks
after the rails and the adjustments. The solver's register file (1,843 flip-flops, the largest unit) and
the pose registers lie spread along the band between the accumulator at its east end and the solver's
datapath in the logic column, so the accumulator's 16 sums of 32 bits and the pose cross it whatever the
layers. A fence that held the solver's flip-flops in the band under the first bank column, beside the
accumulator, was tried on H6's floorplan: setup at ss after global placement fell from +1.492 to -4.713 ns
(TNS -15.2 ns), since the solver's logic and its paths to the registers and the control unit then spanned
the strip, and it was taken no further. Narrowing the sums is an RTL change and was not tried.

.. image:: images/congestion_release_1_1.png

Not checked
-----------

H1, H2 and H4 were not signed off. H3 was signed off for the grid and IR drop only. H5 is the release 1.1
build. H6 was signed off in full and failed DRC alone, as above. The router's contact over a cell's contact
depends on the placement, and no check of the flow finds it before sign-off, so any rebuild with another
placement can meet it.
