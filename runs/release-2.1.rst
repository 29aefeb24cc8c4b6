Release 2.1
===========

Release 2.1 was built from a fresh clone of commit 0d55ee4 with an empty build folder, placed beside the
specification's locked limits and bench so that the sign-off compares them. ``make gds`` rebuilt every stage
from the technology set-up to GDS (4 layout threads) in about 10 minutes. ``signoff run
signoff/kearney_icp.toml --record`` then signed it off at 80 MHz (25.6 minutes, at most 7.4 GB), and ``signoff
run signoff/kearney_icp.toml -D grade=100 --record`` at the 100 MHz grade (20.7 minutes). The release runs,
``signoff run signoff/kearney_icp.toml --release`` and the same with ``-D grade=100``, ran on the same build,
each with its own output folder, against those records. The project's own checks ran on the same build
(``make xcheck scan-shift-final check-floorplan check-floorplan-routed clocks rc-correlation stage-margins
views``). Later commits change only records, documents, the pin table's script and make targets that the
build and the sign-off do not run.

The release keeps release 2.0's RTL, bench and netlist (the synthesis script names each cell by its unit, and
the netlist has the same cells by type), and lays it out with the logic column at the centre of the strip:
the point buffer and index columns west of it, the banks east of it, the end columns flush with the core
edges, the point buffer's macros mirrored, and the units placed by region, the logic region reaching 700 um
into the east band. The clock tree keeps 0.8 ns of setup margin and the global route 0.5 ns. The layouts
that decided these are in the run record *Logic column layouts*; the release is its build J.

Sign-off
--------

At 80 MHz, with ``--record``:

.. code-block:: none

   PASS  slack        setup/func/ss_100C_1v60  2.9846 ns, u_control.busy_q to u_voxel_index.u_ram_0.u_cg_macro GATE
                      setup/func/tt +4.9948, ff +5.1329; hold ff +0.093567 ns; setup/shift/ss +3.8867 ns
   PASS  ir           drop/VPWR 0.38333 % (6.9 mV), drop/VGND 0.32961 % (5.93 mV), at clkbuf_leaf_10_core_clk
   PASS  coverage     lines 100 %, branches 99.255 %
   PASS  mutants      all 27 of 30, control 20 of 20
   PASS  clocks       port skew core_clk 0.19378 ns at ss (0 of 38 port registers over)
   PASS  power        88.91 mW on the run test=workload
   PASS  goals        8 of 8 items passed
   figures: bench_point_interval_cycles=5 bench_iteration_cycles=2841 bench_pose_latency_cycles=56833
            bench_budget_irq_cycles=79561 synth_cells=35037 die_area_um2=3.4225e+06 core_area_um2=3.3319e+06
            cell_area_um2=4.2104e+05 wire_length_um=2.4177e+06 power_mw=88.912 period_ns=12.5
            setup_slack_ns=2.9846 hold_slack_ns=0.093567 timed_endpoints=26555 exceptions=8
            excepted_endpoints=3116 max_delays_ns=12.5
   SIGNOFF PASS kearney_icp-80: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

At 100 MHz, with ``--record``:

.. code-block:: none

   PASS  slack        setup/func/ss_100C_1v60  0.48459 ns, u_control.busy_q to u_voxel_index.u_ram_0.u_cg_macro GATE
                      setup/func/tt +3.2406, ff +3.7237; hold ff +0.093567 ns; setup/shift/ss +1.3867 ns
   PASS  ir           drop/VPWR 0.45611 % (8.21 mV), drop/VGND 0.39278 % (7.07 mV)
   PASS  mutants      all 27 of 30, control 20 of 20
   figures: bench_point_interval_cycles=5 bench_iteration_cycles=2841 bench_pose_latency_cycles=56834
            bench_budget_irq_cycles=88084 synth_cells=35037 die_area_um2=3.4225e+06 core_area_um2=3.3319e+06
            cell_area_um2=4.2104e+05 wire_length_um=2.4177e+06 power_mw=93.997 period_ns=10
            setup_slack_ns=0.48459 hold_slack_ns=0.093567 timed_endpoints=26555 exceptions=8
            excepted_endpoints=3116 max_delays_ns=10
   SIGNOFF PASS kearney_icp-100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

At 100 MHz the budget figure is the limit stop after 31 iterations (88,084 cycles, 0.881 ms), since the
grade's own budget of 99,993 cycles is never reached; ``make perf-limit`` gives 88,084 cycles at 12.5 and at
10 ns.

The release runs, with the release bars, on the same build, each in its own output folder:

.. code-block:: none

   signoff run signoff/kearney_icp.toml --release --out .../release80                     (19.1 minutes)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kearney_icp-80: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/kearney_icp.toml -D grade=100 --release --out .../release100      (about 21 minutes)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kearney_icp-100: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run``) passes on clean clones of commits 32d17f0 and e7edb82.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.4
     - Release 2.0
     - Release 2.1
   * - Routed utilization (floorplan check, bound 46.00%)
     - 45.99%
     - 48.90% (456,080 um2)
     - 45.98% (436,724 um2 of a free core of 949,739 um2)
   * - Global route overflow (first global route)
     - 752 tracks
     - 7,141 tracks
     - 2,780 tracks
   * - Clock tree at ss (make clock-measures, final)
     - 13 levels, 5.1 ns
     - 14.4 levels, 5.86 ns mean insertion
     - 10.9 levels (14 at most), 4.01 ns (3.83 to 4.12 ns)
   * - OCV cost of the 100 worst setup endpoints, mean / most
     -
     - 0.379 / 0.798 ns
     - 0.520 / 0.761 ns
   * - Hold buffers
     -
     - 777 (3,765 um2)
     - 164 (764 um2)
   * - Setup gap, global route against extraction (requirement 6, 0.3 ns)
     - -0.061 ns
     - -0.772 ns
     - +0.003 ns
   * - Wire delay error, median / 95th percentile (requirement 6, 10% / 25%)
     - 13.2% / 42.0%
     - 12.8% / 56.6%
     - 13.3% / 40.3%
   * - Setup at ss, 80 MHz (goal +2.5 ns)
     - +2.795 ns
     - +2.808 ns
     - +2.985 ns
   * - Setup at ss, 100 MHz (goal +0.25 ns)
     - +0.295 ns
     - +0.308 ns
     - +0.485 ns
   * - Power, 80 / 100 MHz (goals 95 / 102 mW)
     - 88.95 / 94.01 mW
     - 91.3 / 96.9 mW
     - 88.91 / 94.00 mW
   * - Static drop on VPWR, 80 / 100 MHz
     - 0.41% / 0.48%
     - 0.34% / 0.40%
     - 0.38% / 0.46%
   * - Interrupt after the frame with the budget, 80 / 100 MHz (goals 80,000 / 100,000)
     -
     - 79,561 / 88,084 cycles
     - 79,561 / 88,084 cycles

The floorplan check on the routed database: 436,724 um2 of cells, 45.98%; the logic column 312.34 um wide
(x 1,436.58 to 1,748.92 um) and the band 219.56 um high; each judged unit's share of its cells in its region
100% for the solver, accumulator, gate, control, register block, intake and nearest merge, 99.8% for the
bridge, 99.9% for the transform and 96.8% for the search (bound 95%); 7 spare clusters of 63
flip-flops and 175 gates (3,354 um2), the farthest unit centroid 252 um from a cluster (``u_gate``), every band
segment within 2 um of its own; 8 chains of 731/731/731/731/731/731/731/730 flip-flops with 16 lockup
latches, and the shift simulation of the final netlist compares every chain with no mismatch.

The project's own checks on the release build: the X check, the final shift simulation, the floorplan and
scan check placed and routed, the clock report, stage margins (the global route's worst loss 0.367 ns
against 0.5 ns, the clock tree's none under 1 ns of slack) and the views (the LEF abstract against the layout, and the ss, tt and ff timing models against the netlist) pass; the RC correlation
fails on its wire delay limits (pending row ``rc_correlation``), its setup gap passing.

Static drop at the centre
-------------------------

The specification's bound for the logic at the middle of the strip is 10.9 mV along met5 at 80 MHz (0.68%).
Sign-off's static drop, which counts met5, met4, the vias and the rails, is 6.9 mV (0.38%) on VPWR at 80
MHz, at a clock leaf buffer at x 2,286 um in the east band, and 5.93 mV on VGND.

Cut plan
--------

The planned and global-routed counts across each cut are in the run record *Logic column layouts*
(section Cut counts): 604 nets at the column's west edge (606 planned) and 719 at its east edge (405
planned), against the band's 718 tracks.

What stays open
---------------

- The global route overflow of 2,780 tracks is over release 1.4's 752; the hot spot is the logic column's
  east mouth (run record *Logic column layouts*).
- Requirement 6's wire delay errors (13.3% median, 40.3% 95th percentile) miss; its setup gap is met.
- 60 of the SRAMs' 88 port 1 pins keep the shared tie net (22 in release 2.0).
