Placement at the estimated outline
==================================

The first placement of the full design used the outline derived from the first cell estimate, 580,000 um2 of
cells: a core of 3,349.3 x 1,117.9 um with a logic column of 416.4 um and a band of 284.8 um. Utilization
reached only 28.9% at detailed placement, against the 45% target.

.. code-block:: none

   core_clk   setup WNS    1.211 ns  TNS     0.000 ns  endpoints 17035
   fabric_clk setup WNS    5.249 ns  TNS     0.000 ns  endpoints 369
   worst hold slack -0.317 ns

The worst hold endpoint was the removal check from ``fabric_rst_n`` to the interrupt flip-flop, which the
clock tree stage must repair. Scan formed 8 chains of 711 flip-flops with one lockup latch, and 88 strong
drivers stood at the SRAM inputs.

Decision: the synthesized area is 312,497 um2, about half the estimate, so the floorplan now derives the core
from the measured area times 1.25 for scan, the tree and repair. The run's scripts were those of commit
fb29173 except for that sizing, which came from an override.
