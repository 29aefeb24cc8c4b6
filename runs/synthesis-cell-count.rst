Synthesis cell count
====================

The first synthesis of the full design, at 12.5 ns on the slow corner with every register kept under its RTL
name, gave 32,342 cells, 5,850 registers and 312,497 um2 of standard cells besides the eight macros. Run
``make synth`` at commit fb29173; the figures are in ``build/reports/1_synth_cells.rpt``.

.. code-block:: none

       32342  2588804.954 cells
   Chip area for module '\kearney_icp': 2588804.954080

The chip area includes the eight macros (8 x 284,536 um2). The estimate was 38,000 cells, so the specification
now plans for 32,342 (section Size) and sizes the outline from the measured area. Earlier syntheses of
intermediate RTL gave 34,953 and 33,071 cells; those RTL versions were not committed.

Synthesis' own timing report, with wires estimated by fan-out and 1.0 ns of margin, showed the search's
squares-and-sum stage and the solver's multiplier halves about 1 ns short. Placement showed both met with
over 1.5 ns to spare, so the RTL was not changed for them.
