Release 1.5
===========

Release 1.5 was built from a fresh clone of commit fbab7b6 with an empty build folder, placed beside the
specification's locked limits. It is release 1.4's layout, rebuilt by the unchanged stages, with the track
cycle budget brought in as a functional ECO (run record *Track cycle budget ECO*, build E20). The recipe of
``make signoff`` was run step by step on that build: ``make gds``, the sign-off command on the base with
``--record``, the base's own checks, ``make eco-gds``, the ECO's own checks, and the sign-off command on
the ECO with ``--record``; then both at the 100 MHz grade with ``--record``, and the release runs
(``--release``, own output folders). The sign-off command refuses ``--record`` and ``--release`` in one
run, so each configuration and grade takes two runs. 4 layout threads.

The first ECO sign-off at 80 MHz failed only because the pending list still held the electrical row of the
first release 1.5 run, under which nothing failed any more. The list was corrected (commit 7507b56) and the
clone brought to it; the 100 MHz runs and the release runs then ran on the same build folder. A second
correction (commit 589342f) gave the 100 MHz setup goal's row the key that the command matches; the ECO's
100 MHz ``--record`` run was repeated after it. Neither commit changes an input of the build. Later commits
add only records and documents.

A first release 1.5 run (commit 952b4ea, build E8) had left the ECO failing its electrical check, its own
floorplan check (46.11%) and its goals; the run record *Track cycle budget ECO* keeps it.

The base
--------

``make gds`` rebuilt release 1.4's database in 225 s; its final DEF is that of release 1.4.

.. code-block:: none

   signoff run signoff/kearney_icp.toml --record
   figures: bench_pose_latency_cycles=56833 synth_cells=34885 power_mw=88.949 setup_slack_ns=2.7954
            hold_slack_ns=0.079518
   SIGNOFF PASS kearney_icp-80: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   signoff run signoff/kearney_icp.toml -D grade=100 --record (12 minutes)
   figures: power_mw=94.014 setup_slack_ns=0.2954 hold_slack_ns=0.079518
   SIGNOFF PASS kearney_icp-100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal release 1.4's. The base's own checks on the same build:

.. code-block:: none

   make xcheck, scan-shift-final, check-floorplan, check-floorplan-routed (45.99%), clocks   PASS
   make stage-margins      PASS  worst loss 0.390 ns at 5_cts, 0.175 ns at 6_groute, margins 0.5 ns
   make views              PASS
   make rc-correlation     FAIL  median 13.2%, 95th percentile 42.0% (limits 10%, 25%); WNS gap -0.061 ns

The ECO
-------

``make eco-gds``: synthesis of the patched copy, ``eco/cones.py``, ``eco/eco.tcl``, the final stage and GDS.
Its final DEF is that of build E20, on which the development sign-off had run.

.. code-block:: none

   registers changed: 36, added: 20, removed: 0
   cone cells brought in: 161; read terms joined into base gates: 16 (all on inputs with slack)
   cells added 663, removed 38, resized 2081, moved 0, nets routed again 510
   area: patch +2,026.94, repair +2,786.42, swept -216.46, given back -4,772.08, net -175.17 um2
   base nets tapped 39, restored after routing 9, sized up on worst paths 2

Sign-off at 80 MHz (12 minutes, after the pending list's correction):

.. code-block:: none

   PASS  lock, design, size, structure, grid, bench, macros, crossings, placement, antenna, parasitics,
         electrical, corners, slack, equiv, coverage, exceptions, clocks, constrained, sdc, frozen, gatesim,
         mutants, routing, power, ir, lvs, rtl, drc
   OPEN  goals        9 of 10 items passed
         fail cells_added: 663 (at most 402) [open]
   PASS  frozen       cells_added 663, cells_removed 38, cells_resized 2081, cells_moved 0, nets_rerouted 8805
   figures: bench_budget_irq_cycles=79561 synth_cells=34590 power_mw=88.961 setup_slack_ns=2.6356
            hold_slack_ns=0.06818
   SIGNOFF OPEN kearney_icp-eco-80 (not signed off): 29 passed; open: goals

Sign-off at 100 MHz (12 minutes, with the first correction): every check passes but the goals, where the
ECO's setup goal and the added cells are missed.

.. code-block:: none

   FAIL  goals        8 of 10 items passed
         fail setup_slack_func_ss_100C_1v60_ns: 0.13561 (at least 0.25)
         fail cells_added: 663 (at most 402) [open]
   figures: bench_budget_irq_cycles=88084 power_mw=94.031 setup_slack_ns=0.13561 hold_slack_ns=0.06818
   SIGNOFF FAIL kearney_icp-eco-100 (not signed off): 29 passed; failed: goals

After the pending list's second correction the same run (14 minutes) reports both misses as open:

.. code-block:: none

   OPEN  goals        8 of 10 items passed
   SIGNOFF OPEN kearney_icp-eco-100 (not signed off): 29 passed; open: goals

The project's own checks on the ECO's database:

.. code-block:: none

   make eco-xcheck                    PASS
   make eco-scan-shift                PASS  chains 715/715/715/715/715/714/714/714, 0 mismatches
   make eco-check-floorplan-routed    PASS  utilization 45.98%, bound 46.00%
   make eco-clocks                    PASS
   make eco-stage-margins             PASS  (release 1.4's stage estimates against the ECO's extraction)
   make eco-views                     PASS  views built from the ECO's database and checked

Release runs
------------

Each configuration and grade with ``--release`` on the same build, in its own output folder (11 to 15
minutes each):

.. code-block:: none

   signoff run signoff/kearney_icp.toml --release                  SIGNOFF PASS kearney_icp-80: 30 passed, record 18 of 18
   signoff run signoff/kearney_icp.toml -D grade=100 --release     SIGNOFF PASS kearney_icp-100: 30 passed, record 18 of 18
   signoff run signoff/kearney_icp_eco.toml --release              SIGNOFF FAIL kearney_icp-eco-80: 30 passed, record 19 of 19;
                                                                   failed: goals (cells_added 663, at most 402)
   signoff run signoff/kearney_icp_eco.toml -D grade=100 --release SIGNOFF FAIL kearney_icp-eco-100: 30 passed, record 19 of 19;
                                                                   failed: goals (cells_added; setup 0.13561, at least 0.25)

The release bars admit no open item, so the ECO's open goal on added cells fails them as well.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.4 (the base)
     - ECO, 80 MHz
     - ECO, 100 MHz
   * - Setup at ss, 80 MHz / 100 MHz
     - +2.795 / +0.295 ns
     - +2.636 ns
     - +0.136 ns
   * - Setup at tt and ff
     - +5.096, +5.179 / +3.252, +3.747 ns
     - +5.041, +5.187 ns
     - +3.143, +3.724 ns
   * - Shift setup at ss
     - +4.365 / +1.865 ns
     - +4.425 ns
     - +1.925 ns
   * - Hold, worst
     - +0.080 ns
     - +0.068 ns
     - +0.068 ns
   * - Power on the workload
     - 88.95 / 94.01 mW
     - 88.96 mW
     - 94.03 mW
   * - IR drop on VPWR
     - 0.41% / 0.48%
     - 0.41%
     - 0.48%
   * - Interrupt on the budget workload
     - 88,084 cycles, no budget
     - 79,561 cycles (28 iterations, budget stop)
     - 88,084 cycles (31, limit stop)
   * - Cells synthesized
     - 34,885
     - 34,590 (patched)
     - same
   * - Cells added, removed, resized, moved
     - n/a
     - 663, 38, 2,081, 0; 8,805 nets routed again
     - same layout
   * - Routed utilization (floorplan check)
     - 45.99%
     - 45.98%
     - same layout
   * - Scan chains
     - 7 x 712, 1 x 713
     - 5 x 715, 3 x 714
     - same layout
   * - Coverage; mutants, all and control
     - 100%, 99.31%; 27 of 30, 20 of 20
     - 100%, 99.32%; 28 of 30, 20 of 20
     - the same

What stays open, and why
------------------------

- Added cells: 663 against the goal of 402, twice the patch's own 201 cells. Besides the patch's 200 cells
  and 8 inverters, 39 are taps that keep the delay of base nets the patch loads far away, and most of the
  rest are repair's buffers on the patch's links of up to 1.4 mm. The fewest of twenty builds, 466 (E14),
  kept repair off the read select's nets and missed setup at 100 MHz.
- The ECO's setup goal at 100 MHz: +0.136 ns against +0.25 ns (release 1.4: +0.295 ns). The read term no
  longer deepens the read select, but the new wires add coupling to the select's long nets, and the budget
  compare, a 21-bit sum and compare in one cycle, moves by about 0.2 ns with the new flip-flops' places.
- Requirement 6, as for release 1.4.

Mutants
-------

On the ECO's sources 28 of 30 mutants are caught, and 20 of 20 in control logic, by the twelve runs alone.
The two survivors are release 1.4's: bit 3 of the iteration-cycle maximum in ``control`` and the solver's
start condition, both shown harmless by the mutant proofs (``make mutant-formal``, run record *Mutant
proofs and the solver's cycle count*), which were not run again for this release.

Not run
-------

- Requirement 6's RC correlation was measured on the base (it stays pending); on the ECO, stage margins were
  judged against the ECO's extraction with release 1.4's stage estimates.
- The mutant proofs of earlier releases were not run again.
