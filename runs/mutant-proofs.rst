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
run had caught, survived, leaving the count at 26 of 30. The reads were then kept out of the reset runs. The bench's corrected alignment (one cycle earlier for every transfer) later moved that reset again and the mutant survived once more. Since the search clock is gated off in reset, the flag keeps its value through it, so the ``core_reset`` run now also resets the core at 30 points from the end of a short ``ties`` track, covering every cycle of a point interval, and compares each following track with the model. It catches the mutant at any timing of the other accesses.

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

The equivalence checker proved no mutant. In each case it found no run that tells the designs apart but could not pair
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

For the equivalence checker these remained arguments. The open model checker below proves the first two.

Not checked
-----------

The formulas for a frame with no point and for a track of one point follow from the RTL but are met by no
case of the bench. The step-error figures for ``x_5``, ``x_4``, ``x_3``, ``x_1`` and ``x_0`` and the
pivot figures for ``D_0`` to ``D_4`` come from the solver alone with forced decisions; the bench meets only
``D_5`` (``pivot``) and ``x_2`` (``step``). The interrupt's arrival is checked exactly in the workload only,
on its two tracks; other runs poll for it.

Proofs with the open model checker
----------------------------------

The three mutants were then taken to SymbiYosys (``sby`` 0.68 with Yosys 0.69 and its SystemVerilog
front end), whose engines search for an inductive invariant instead of pairing registers. ``make
mutant-formal`` runs the proofs and their covers, and ``make mutant-formal-cases`` runs the two bad inputs.
Every run stops after 280 s, and a run passes only on its own ``DONE (PASS`` line. Both clocks are free
inputs (``multiclock on``), every run starts with its resets asserted, and ``scan_en`` and ``scan_mode`` are
held low, as in the equivalence runs above. The clock gate cell is replaced by a behavioural model of a latch
that is transparent while the clock is low, ANDed with the clock.

The solver mutant is harmless if ``solve_start`` and ``advance`` are never high together, because the
mutation changes the next state of ``m1_valid_q`` only then. The property is asserted on the control unit,
the clock gate and the solver, and proved by ``abc pdr`` both with the original solver and with the mutant.
The mutant run alone is sufficient: it shows that the mutated expression equals the original one in every
state that the mutant can reach, so the two designs take the same steps. The solver's pivot and step
decisions (``pivot_low``, ``over_max``, ``under_eps``) are cut to free inputs, which removes the register
file, the multiplier and the divider's data from the model. The cut is sound because a free input can take
the value that the datapath would give at every cycle, so every run of the real unit is also a run of the
cut model, and a property of all runs of the model holds for the real unit.

The bridge mutant is compared with the original in a miter: two copies of the crossing (the fabric half,
the bridge, the core reset synchronizer and the register file), fed the same inputs, with every port and
the request to the register file asserted equal at every instant. Registers without a reset power up with
the same value in both copies, except the mutated ``ack_q``. The whole register file made the checker run
out of time (280 s without an answer), so it is replaced by its handshake: ``reg_done`` and the table read
delay are kept, and the read data, the fault, the table decode and the interrupt level come from free
inputs that both copies share. That covers every answer that the register file can give. Because the
requests are proved equal, the real register files of the two copies see the same inputs from reset and
give the same answers and the same ports, so the result holds for the unit with the real register file.

.. list-table::
   :header-rows: 1
   :widths: 30 25 15 30

   * - Run
     - Engine
     - Time
     - Verdict
   * - solver, original, start against a step
     - ``abc pdr``
     - 1 s
     - PASS
   * - solver, mutant, start against a step
     - ``abc pdr``
     - 1 s
     - PASS
   * - solver, covers (3)
     - ``smtbmc yices``, depth 60
     - 23 to 34 s
     - all reached
   * - crossing miter, ``ack_q`` never reset
     - ``abc pdr``
     - 36 to 41 s
     - PASS
   * - crossing miter, covers (2)
     - ``smtbmc yices``, depth 80
     - 3 s
     - all reached
   * - case: start while the solver runs
     - ``abc pdr``
     - 1 s
     - FAIL, as required
   * - case: core ready during reset
     - ``abc pdr``
     - 2 s
     - FAIL, as required

Times are from two runs of each target, the second with the two targets side by side.

.. code-block:: none

   start_kept: start against an issued step, original solver
   SBY 21:31:32 [solver_start_prove] DONE (PASS, rc=0)
   SBY 21:32:06 [solver_start_cover] DONE (PASS, rc=0)
   start_kept: start against an issued step, mutant solver
   SBY 21:32:08 [solver_start_prove] DONE (PASS, rc=0)
   ack_never_reset: crossing miter
   SBY 21:32:44 [port_miter_prove] DONE (PASS, rc=0)
   SBY 21:32:48 [port_miter_cover] DONE (PASS, rc=0)
   iter_bit3_low: no formal model, stays a survivor

The covers show that the properties are not empty. In the solver model a start finds the solver idle
(step 4), the solver issues a factor step (step 26), and a solve ends on a pivot error (step 44). In the
miter the core reset arrives while the original acknowledge is low and the mutant's is still high, after
an access has been acknowledged (step 27), and a bridged access completes with OKAY (step 29). The solver
covers stop inside the first solve of a track: a cover of a start after a complete solve, at depth 120, had
not been reached after 15 minutes and was dropped, so the start against a solver that has just finished is
covered by the proof alone.

Each proof was seen to fail on a bad input. With ``pass_end`` no longer held off by ``solving_q``, a pass
can end during a solve and start the solver again in the middle of a step, and the checker found it in six
steps. With core readiness set during reset the crossing answers differently, and the miter failed on
``hresp`` in six steps, as the equivalence checker did:

.. code-block:: none

   SBY 21:31:32 [solver_start_prove] summary:   failed assertion solver_start._witness_.check_1097 at solver_start.sv:79.5-79.68 step 6
   SBY 21:31:34 [port_miter_prove] summary:   failed assertion port_miter._witness_.check_924 at port_miter.sv:266.5-266.45 step 6

The mutants ``solver.sv:709`` and ``bridge.sv:69`` are therefore proved to change no port of their units,
and so none of the block's.

The iteration-limit mutant was not modelled. Its compare differs from the original only when an
iteration is one to seven cycles shorter than the longest one before it, and the length of an iteration is
the time of a whole pass through the intake, search and accumulator pipeline plus the solve. At the
control unit's boundary the only sound cut leaves ``tp_valid`` and ``pass_done`` free, and then iterations of
any length are possible and the mutant does change ``PERF_ITER``. A model in which the pass length is a free
constant for each track would hold, but that constancy is exactly what has to be proved, and it needs the
search pipeline and its memories over a whole pass. No such model was found within
the limits of a proof of a few minutes, so the mutant stays a survivor, covered only by the argument above.

The proofs take the RTL's zero-delay semantics. The synchronizers sample exactly, so metastability and
the order of two edges that arrive together are not modelled beyond what the free clocks allow. The solver
proof holds with the solver's decisions free, which covers the real ones but says nothing about them, and
neither proof covers scan mode.
