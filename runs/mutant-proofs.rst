Mutant proofs and the solver's cycle count
==========================================

Four mutants survived the bench in *Sign-off closure* (section Surviving mutants). Three were held to change
no port, and the fourth, a stall on every stage-2 write in the solver, was inside every limit that the bench
checked. This run states the solver's cycle count in the specification, checks it exactly in the bench, and
tries to prove the other three equivalent with the equivalence checker.

Solver cycle count
------------------

The specification's section Solver now gives the length of a solve (250 cycles when it runs to the end, and
one figure for each pivot or step check that can stop it), and from it the iteration count, ``PERF_POINT``,
``PERF_ITER`` and ``PERF_TRACK``. The figures were read off the RTL by simulating the solver alone, with the
pivot and step decisions forced at each check in turn, and agree with every track of the bench. The
reference model computes the three performance registers of each track, and the case files now hold them
after the result registers, so every run that reads a result compares them with the model to the cycle. The
reset runs do not read them, so that their accesses keep the timing that their sweeps were written for. The
workload run also computes the interrupt's arrival from the model's ``PERF_TRACK`` and the phase of the two
clocks, and checks the measured pose latency against it exactly.

The bench's figures are unchanged: ``bench_point_interval_cycles=5 bench_iteration_cycles=2841
bench_pose_latency_cycles=56833``. The nine runs take about 5 s in Verilator together.

``signoff run signoff/kearney_icp.toml --only bench,mutants,coverage -j 3``:

.. code-block:: none

   PASS  bench        13 of 13 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 254 s
           note: survivor 4 (all): rtl/control.sv:168: u_control.iter_max_q[3] stuck at 0 in 'iter_cycles_q > iter_max_q'
           note: survivor 21 (all): rtl/solver.sv:709: '!solve_start' stuck at 1 in 'advance && !solve_start'
           note: survivor 29 (all): rtl/bridge.sv:69: u_bridge.ack_q is never reset
   all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   control  100 % (at least 70), 20 of 20 caught

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutant
     - Before
     - After
   * - ``solver.sv:527``, stall on every stage-2 write
     - survived
     - caught by ``test=ties`` (``PERF_ITER`` 416 against 453)
   * - mutants caught over all modules
     - 26 of 30
     - 27 of 30
   * - mutants caught in control logic
     - 20 of 20
     - 20 of 20

A first version read the performance registers in every run. Its three extra accesses moved the core reset of
the ``core_reset`` run against the track, and ``transform.sv:171`` (``tp_valid_q`` never reset), which that
run had caught, survived, leaving the count at 26 of 30. The reads were then kept out of the reset runs.

The exact check was seen to fail twice. ``make perf-cases`` raises the workload's first ``PERF_ITER`` by one
cycle in a copy of the case and runs the workload in the simulator, which must fail on that register alone:

.. code-block:: none

     workload frame0 PERF_ITER 0x00000b19  model 0x00000b1a  <>
   BENCH FAIL 1301212.1 ns workload: workload frame0 differs from the model

A copy of the model with a solve of 251 cycles, whose cases were written into the build folder, failed the
workload and ``ties`` runs on ``PERF_ITER`` and ``PERF_TRACK`` (0xddfc against 0xde10 in the workload). The
committed model was not changed.

Equivalence of the three others
-------------------------------

``make mutant-proofs`` applies each mutation from ``tests/cases/mutants`` to a copy of its file, synthesizes
the unit with its neighbours, and proves it against a reference written from the unchanged RTL, from reset,
with 300 s for the search. The three took 14 minutes on three cores. The solver mutant is taken with the control unit and the solver's clock gate, and
the bridge mutant with the fabric half of the crossing, the reset synchronizer and the register file, so that
a proof at their ports holds at the block's. The iteration-limit mutant needs the whole pipeline and is taken
on the block. A mutation that no longer changes its file stops the target. The bridge mutation removes the
flip-flop's clear and keeps its next state, as the mutant is drawn.

The checker ended each of the three without an answer, once its search had used its share of the budget
(255, 244 and 288 s), having found no relation between the mutated register and its partner. The case
``make mutant-proofs-cases`` sets core readiness during reset in the bridge, which changes the crossing's
answers, and the checker found that difference on ``hresp`` within seconds and declared the pair not
equivalent. The verdict lines are kept with the tool layer's log excerpts.

No mutant was proved. In each case the checker found no run that tells the designs apart but could not pair
the registers either: the mutated register differs from its partner in its next state or its clear, and the
relation that makes them equal holds only in reachable states. The solver mutant was also tried on the whole
block at 900 s (653 s of search, 3,637 registers left unknown), and on the solver unit before at 300 s, both
with the same verdict.

No bench test was written for them either, since none of the three can be caught if the arguments in
*Sign-off closure* hold:

- ``solver.sv:709``: ``solve_start`` rises only one cycle after the control unit saw ``solving_q`` low, and
  the solver is idle whenever ``solving_q`` is low, so ``advance`` is never high with ``solve_start``.
- ``bridge.sv:69``: the clear and the next state give the same value from the first core edge of a reset on,
  and the core-ready level falls at the same moment.
- ``control.sv:168``: by the solver's cycle count above, every iteration of a track but the last has the same
  length, ``5 Np + 281``, and the last is at least 11 cycles shorter, so the compare never meets an iteration
  1 to 7 cycles shorter than the longest.

These remain arguments, not proofs. The three stay survivors, within the bar of 26 of 30.

Not checked
-----------

The formulas for a frame with no point and for a track of one point follow from the RTL but are met by no
case of the bench. The step-error figures for ``x_5``, ``x_4``, ``x_3``, ``x_1`` and ``x_0`` and the
pivot figures for ``D_0`` to ``D_4`` come from the solver alone with forced decisions; the bench meets only
``D_5`` (``pivot``) and ``x_2`` (``step``). The interrupt's arrival is checked exactly in the workload only,
on its two tracks; other runs poll for it.
