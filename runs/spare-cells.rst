Spare cells and port 1 ties
===========================

Release 1.4 had no spare cells, so no later change could be made in metal alone, and the SRAMs' unused port
1 pins shared the tie net that synthesis made, which repair buffered round the macros. The spare cell script
and the port 1 ties were first built on release 1.4's RTL (build S1), so that their own effect could be read
against release 1.4's layout before the RTL changed.

Cause and change
----------------

The spare flip-flops must be scan flip-flops on the chains, since a metal-only change that used an unscanned
one would add an unscanned flip-flop, and the floorplan and scan check fails a flip-flop that is not a scan
flip-flop or is on no chain (NR-2). The clusters are therefore placed in the global placement stage, after
placement and before the chains are stitched, and their flip-flops are left free so that the clock tree
builder takes them as sinks. The gates are held from repair. Each cluster is set FIRM in free sites around
its anchor, counting only fixed cells, macros and blockages as taken: when the cells that global placement
had left were counted too, a cluster spread over 53 to 168 um, and legalization moved those cells out of a
compact cluster instead. On S1 each cluster is about 30 x 30 um and its centre lies within 0.92 um of its
anchor, and none of its cells moved or changed master between placement and the final stage.

The port 1 pins take a tie cell of their own where a free row slot lies within 50 um of their mean
position (NR-5, RV2-5). On S1 six macros have one, 42.3 to 44.8 um from the pins. Banks 1 and 3, whose east
gap to the core edge equals the halo, have none and keep the shared net. 83 buffers that repair had put on the
shared net were left without loads and removed.

.. code-block:: none

   spare cells: 7 clusters, 63 flip-flops, 140 gates, 7 tie cells, 3,117.99 um2     (S1, first mix)
   check_floorplan: u_ahb_slave has no spare cluster within 300 um, the nearest is 546 um away
                                                        (bad input: cluster 2 moved into the band)
   check_floorplan: spare gate spare_0_nand2_0 has unconnected inputs B   (bad input: one input opened)

Port 1 pin slew at ss, the worst pin of each macro, from the flow's extraction of the final database:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Macro
     - Release 1.4
     - S1
     - Tie
   * - ``u_ram_xy``, ``u_ram_z``
     - 0.003, 0.007 ns
     - 0.022, 0.022 ns
     - own
   * - ``u_ram_0``, ``u_ram_1``
     - 0.007, 0.007 ns
     - 0.019, 0.021 ns
     - own
   * - banks 0 and 2
     - 0.014, 0.013 ns
     - 0.021, 0.021 ns
     - own
   * - banks 1 and 3
     - 0.036, 0.027 ns
     - 0.037, 0.028 ns
     - shared

The flow's timer does not show the 0.28 ns that the sign-off configuration's reason gives for the shared net,
since on release 1.4 repair had already given most port 1 pins a buffered copy of the tie close by. A tie for
each macro reaches its pins over about 330 um of wire round the macro, so the flow reads slightly more slew
on those six, all under the macro's 0.04 ns pin limit. The sign-off still lists every port 1 address pin,
since sign-off's extraction of these nets is what the limit is held to.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.4
     - S1 (release 1.4's RTL)
     - Release 2.0 build R6
   * - Spare clusters, flip-flops, gates
     - none
     - 7, 63, 140
     - 7, 63, 182
   * - Spare area
     - 0
     - 3,118 um2
     - 3,433 um2
   * - Routed utilization (floorplan check)
     - 45.99%
     - 46.73%
     - 48.46%
   * - Scan chains
     - 713 + 7 x 712
     - 8 x 720
     - 7 x 731 + 730
   * - Clock tree cells, levels (mean / max)
     - 439, 13.0 / 15
     - 652, 15.1 / 18
     - 708 core clock buffers
   * - Global route overflow
     - 752 tracks
     - 1,115 tracks
     - 8,089 tracks
   * - ``scan_en`` to ``SCE`` at the ECO stage's 10 ns
     - +0.733 ns
     - +0.359 ns
     -

On S1 only 0.36 of the 0.74 points of utilization are the spare cells. The rest is the clock tree, which the
builder made with more, smaller leaves on the moved placement (on the same placement with the spare clocks
disconnected it still built 661 cells), and repair. ``scan_en`` reaches 63 more ``SCE`` pins across the
strip, which makes its net the worst endpoint of the ECO stage's 10 ns on S1. Sign-off holds ``scan_en``
at 0 in the functional mode, so that path is timed only in the shift mode. The reach is measured Manhattan
from each cluster's centre to the flip-flop centroid of each unit in the logic column and each band segment;
on S1 the farthest is ``u_regs`` at 237 um. The figures of release 2.0 are in *Release 2.0*.

Not done: every spare flip-flop is on ``core_clk``, so a change in the fabric domain cannot use them
(RV2-8). A metal-only change has not been tried on the layout.
