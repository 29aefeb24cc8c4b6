Placement at the measured outline
=================================

``make detail`` at commit fb29173 sized the core from the synthesized area: 3,157.4 x 1,052.6 um, a logic
column of 224.6 um and a band of 219.6 um. Floorplan to detailed placement took 57 s with 4 threads.

.. code-block:: none

   floorplan: synthesized 312497 um2, planned 390622 um2, core 3157.4 x 1052.6 um, logic column 225.0 um, band 219.6 um
   core_clk   setup WNS    1.888 ns  TNS     0.000 ns  endpoints 17035
   fabric_clk setup WNS    5.274 ns  TNS     0.000 ns  endpoints 369
   worst hold slack -0.165 ns
   utilization_pct: 41.84
   chains: 711/711/711/711/711/711/711/711
   check_floorplan: PASS

Setup is met in both clocks with ideal clocks, 5% derates and the stage's 0.3 ns margin, so the RTL needs no
change for timing at this stage. ``signoff run --early`` on the placed DEF passed lock, sdc, constrained,
exceptions and the tap rule.

Open after this run:

- The 72 SRAM address pins read 0.074 to 0.080 ns of slew against the macro's 0.04 ns limit, even with a
  buf_16 at each pin. They will be listed as macro pins with their measured slew once routed.
- The SRAM read-data capture flip-flops were not placed beside their macros. Repair put two inverters on the
  worst capture path (``u_voxel_index.u_ram_1``, dout0[21] at 7.87 ns, +3.5 ns of slack on the typical
  view, an estimate). The flow must place the capture flip-flops at the macro's data pins.
- Hold is not repaired before the clock tree. The worst endpoint is a removal check on ``fabric_rst_n``.
- Nothing after placement was run: no clock tree, routing, extraction or RC correlation.
