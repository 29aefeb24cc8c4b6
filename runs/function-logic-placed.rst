Function and logic sign-off on the placed netlist
=================================================

The sign-off command was run in parts on the sources and on the netlist of ``build/4_detail.def`` (the run
*Placement at the measured outline*), at commit ad7eeda for the configuration. Nothing after placement
exists, so the placed netlist stood in for the final one.

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        13 of 13 items passed, 29 s
   PASS  mutants      2 of 2 items passed, 149 s
   PASS  coverage     3 of 3 items passed, 26 s
   PASS  gatesim      18 of 18 items passed, 125 s
   PASS  size         2 of 2 items passed, 8 s
           note: the design has 32324 of the 76000 cells planned
   PASS  structure    7 of 7 items passed, 13 s
   PASS  crossings    7 of 7 items passed, 22 s
           note: mode shift only shifts scan chains, and was not searched

Coverage is 100% of lines and 99.3% of branches. The first structure and crossings run failed on the
lockup latch, the unread ``ahb_htrans[0]`` and 121 unlisted crossings. The configuration now allows the
lockup latch and the BUSY bit with their reasons, and lists the crossing's synchronized levels, the held
address, data and answer qualified by them, and the two reset crossings.

The first mutants run caught 24 of 30 mutants, below the bar of 26. The survivors showed that the bench did
not check the performance counters against each other, that an access during the crossing's reset
handshake gets ERROR, or the ``scan_mode`` reset bypass. With those checks it catches 26 of 30 and 20 of 20
in control logic. The four survivors are two inside the solver's sequencing, bit 3 of the ``PERF_ITER``
maximum comparison, and a lost reset on the crossing's ``ack_q``. They were first taken as weaknesses of
the bench. A later study (run *Sign-off closure*, section Surviving mutants) found that three of them change
no port, and that the fourth adds 37 cycles to each solve, within the specification's limit.

Not run: equivalence (the flow's own proof passes, see CI), timing, layout and decks, which need the routed
design.
