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

The iteration-cycle maximum
---------------------------

The survivor at ``control.sv:168``, called the iteration-limit mutant above, is not an iteration-limit
compare. Its line forms ``iter_final``, the running maximum of iteration cycle counts that becomes
``PERF_ITER`` (*Kearney-ICP specification*, section Solver timing). The count ``iter_cycles_q`` starts at 1
with an iteration's first point. It is compared with the maximum so far, ``iter_max_q``, when the next
iteration's first point arrives, and once more in the cycle in which the track ends and ``PERF_ITER`` is
written. The mutation takes bit 3 of the maximum as 0 in that compare and nowhere else. With bit 3 of the
maximum ``M`` set, the mutated compare also holds for counts from ``M - 7`` to ``M``. A count of ``M`` stores
``M`` either way, so the stored value changes only for a count 1 to 7 cycles below ``M``.

No port input gives such a count. By the specification's cycle rules, within one track:

- ``Np`` is fixed for the track, and neither the pass nor a solve depends on the data.
- Every iteration that is followed by another ran a complete solve, because an error or convergence ends the
  track. Each such iteration therefore takes ``5 Np + 250 + 31 = 5 Np + 281`` cycles.
- The last iteration is counted to the cycle in which the track ends, ``5 Np + S + 20`` with ``S`` at most
  250, or ``5 Np + 19`` with few pairs. It is at least 11 cycles shorter than the others. The 11 cycles are
  those from ``iter_start`` to the next first point, which the last iteration does not have.
- The maximum is 0 until the second iteration's first point, and 0 has no bit 3.

Every compare therefore meets a count equal to the maximum, a count at least 11 cycles below it, or a maximum
of 0, and the mutant cannot change ``PERF_ITER``. The margin is set by the first point's delay. Were the
first point 7 cycles or less after ``iter_start``, a track that stops after a complete solve would reach the
difference whenever its iteration length has bit 3 set. No bench case can kill the mutant, so none was
written for it.

Proof in the control unit
~~~~~~~~~~~~~~~~~~~~~~~~~

``make mutant-formal`` now also runs ``tests/cases/mutants/iter_max.sv`` on a copy of the control unit with
the mutation applied. The units around it are cut, and their timing is given as rules on the control unit's
inputs. The pass length and the solve length are free values, fixed for each track, so the proof does not
rest on the figures 23 and 250. The first point's delay is held at the specification's 11 cycles, since it is
what sets the margin. Frame inputs, ``ITER_LIMIT``, the pair count (so few pairs may end any pass), the solve
outcome and the core reset after the first cycle are free.

.. list-table::
   :header-rows: 1
   :widths: 36 28 36

   * - Rule in the proof
     - Specification
     - Checked in the bench
   * - A point only during a track. An iteration's first point exactly 11 cycles after ``iter_start``, and
       none if the frame has no point.
     - 11 cycles to the first point
     - first point 11 cycles after ``iter_start``, no point outside a track or past ``Np``
   * - The pass ends exactly ``P`` cycles after the first point, ``P`` the same for every iteration of the
       track (below 16,384).
     - ``5 (Np - 1) + 23``
     - points 5 cycles apart, the pass end 23 cycles after the last of ``Np`` points
   * - A solve without error ends exactly ``S`` cycles after ``solve_start``, ``S`` the same for the track
       (below 16,384). A solve with an error ends no later, and only while the solver runs.
     - 250, and at most 197 with an error
     - 250 without an error, fewer with one

The assertion runs on the mutant. Wherever ``iter_final`` is stored it must equal the original expression
evaluated on the same state. Where that holds in every reachable state, the mutant takes the original's
steps from reset on, so ``PERF_ITER`` and every other output are unchanged. Eighteen invariants carry the
induction. The count equals the cycles since the first point, and from the second iteration's first point on
the stored maximum equals the iteration length ``P + S + 13``. Each phase of an iteration (waiting for the
first point, the pass, the solve, the end of the track) bounds the count. The invariants are proved with the
assertion.

The engine is k-induction (``smtbmc yices``, depth 40), which the invariants make inductive in one step.
``abc pdr``, as used for the other two mutants, reached the 280 s limit without an answer on the same files,
on the mutant and on the original control unit. Without the invariants it had no answer after two minutes,
when it was stopped. Three covers show the model is not empty: a track that ends at its first pass with
few pairs (step 3), the third iteration's first point (step 43), and a track that stops at its limit after
three iterations (step 47).

The same proof was seen to fail on a bad input. ``make mutant-formal-cases`` applies
``iter_bit4_low.sed``, which takes bit 4 of the maximum as 0 instead. A last iteration 8 to 15 cycles short
then reaches the difference, and the base case found a trace in 31 steps: pass and solve lengths of 1 and 2
cycles, an iteration of 16 cycles, and a second pass that ends with few pairs at a count of 2, stored as 2
instead of 16. A scratch run of an earlier form of the harness, with the first point 7 cycles after
``iter_start`` and the unchanged bit 3 mutant, failed in ``abc pdr`` in 24 steps, as the margin above says.

.. code-block:: none

   iter_bit3_low: stored iteration maximum against the original compare, mutant control unit
   SBY 23:15:07 [iter_max_prove] summary: engine_0 (smtbmc yices) returned pass for basecase
   SBY 23:15:07 [iter_max_prove] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY 23:15:07 [iter_max_prove] DONE (PASS, rc=0)
   SBY 23:15:12 [iter_max_cover] summary: engine_0 (smtbmc yices) returned pass
   SBY 23:15:12 [iter_max_cover] DONE (PASS, rc=0)

   SBY 23:15:42 [iter_max_prove] summary: engine_0 (smtbmc yices) returned FAIL for basecase
   SBY 23:15:42 [iter_max_prove] summary:   failed assertion iter_max._witness_.check_269 at iter_max.sv:153.7-153.55 step 31
   SBY 23:15:42 [iter_max_prove] DONE (FAIL, rc=2)

.. list-table::
   :header-rows: 1
   :widths: 40 25 10 25

   * - Run
     - Engine
     - Time
     - Verdict
   * - control unit, bit 3 mutant, stored maximum
     - ``smtbmc yices``, k-induction, depth 40
     - 49 s
     - PASS
   * - control unit, covers (3)
     - ``smtbmc yices``, depth 80
     - 5 s
     - all reached
   * - case: bit 4 of the maximum taken as 0
     - ``smtbmc yices``
     - 11 s
     - FAIL, as required

``make mutant-formal`` took 2 min 36 s for all five proofs and their covers, and ``make mutant-formal-cases``
28 s.

Timing checks and limit cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench checks the three rules above in every cycle when it is compiled with ``ITERATION_TIMING``. It
reads the control unit's ports inside the design, which the sign-off command's runs on a flattened design or
a netlist do not have, so it is left out of those. ``make perf-timing`` runs every bench run and the new
``limits`` run with the check on the RTL (12 runs, 25 s), and ``make perf-cases`` now depends on it.
All twelve pass.

The ``limits`` run takes five new cases, ``limit7``, ``limit8``, ``limit9``, ``limit15`` and ``limit16``,
generated by ``model/make_cases.py``. They share a constructed frame of 12 points and its tables and differ
only in ``ITER_LIMIT``. ``STEP_EPS`` is 0, so no track converges, and each stops at its limit. Every result
register and the three performance registers are compared with the model, so the iteration count and the
cycles are checked exactly. Each iteration takes 341 cycles and the last 330, so ``PERF_ITER`` is 341 and
``PERF_TRACK`` is ``19 + 341 (L - 1) + 330``, 2,395 at a limit of 7 and 5,464 at 16. The run takes 3.2 ms
of simulated time. It is registered as an extra bench run in the sign-off configuration, where it counts for
coverage and mutants. The bench check itself runs only the design's own run list, which this change does not
touch.

Each new check was seen to fail on a bad input, in ``make perf-cases``:

.. code-block:: none

   BENCH FAIL 584243.8 ns pivot: iteration timing: pass ends 22 cycles after point 8 of 8, expected 23 after the last
     limit7 frame0 RESULT_STATUS 0x00090082  model 0x000b0072  <>
     limit7 frame0 PERF_TRACK 0x00000ab0  model 0x0000095b  <>
   BENCH FAIL 622632.1 ns limits: limit7 frame0 differs from the model

The first is the accumulator's pass end one cycle early (``pass_end_early.sed``). The second is the limit
compare one iteration late (``limit_one_late.sed``), which fails all five limit cases on the iteration count
and by 341 cycles. ``make perf-cases`` took 31 s with the timing runs.

``signoff run signoff/kearney_icp.toml --only bench,mutants,coverage -j 3`` (6 min) still passes, with the
same three survivors:

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 356 s
           pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
           note: survivor 4 (all): rtl/control.sv:168: u_control.iter_max_q[3] stuck at 0 in 'iter_cycles_q > iter_max_q', in the logic of u_control.iter_final (Yosys's $gt, pin B, bit 3 of 16)
   PASS  coverage     3 of 3 items passed, 109 s
   PASS  bench        15 of 15 items passed, 112 s

What the proof leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The three timing rules are checked by the bench in its runs only. They are proved neither for the pass
  pipeline (transform to accumulator) nor for the solver. A proof that a solve without error takes exactly
  250 cycles, on the control unit, the clock gate and the solver with its decisions cut, ran 9 minutes in
  ``abc pdr`` without an answer and was stopped. It was not kept.
- The first point's delay is fixed at 11 cycles in the proof. A design change that brings it to 7 or less
  makes the mutant reachable, and the timing check would fail first.
- The sign-off command still lists the mutant as a survivor, since it does not read these proofs.
- The ``limits`` run is not part of the design's own run list, so it does not bind at a release.

Release 2.0
-----------

Release 2.0's RTL gives the control unit the budget's ports and the bridge the register take's outputs, so the
harnesses ``tests/cases/mutants/solver_unit.sv``, ``port_unit.sv``, ``iter_max.sv`` and ``solver_start.sv``
connect them, with the budget left free (commit 47f0020). On the release RTL ``make mutant-formal`` proved all
three survivors harmless and reached every cover (2 min 37 s), and ``make mutant-formal-cases`` found each of
its three bad inputs on its assertion, once the expected assertion lines followed the harnesses' new ports
(line 80 of ``solver_start.sv``, line 155 of ``iter_max.sv``; the first run stopped on the stale line number
while the checker had found the failure). ``make mutant-proofs`` first could not build the crossing's harness,
whose reference lacked the register block's clock gate and the budget ports (since release 1.4's clock
gating); commit b54c634 adds them. The equivalence checker then gave no answer on any of the three
(``start_kept`` and ``ack_never_reset`` used up their share of the budget at 267 s and 259 s,
``iter_bit3_low`` reached its wall budget), so the make target fails, as it must without a proof, and its bad
input (``make mutant-proofs-cases``, the core's readiness set during reset) was found not equivalent on
``hresp``. The verdict lines are kept in the tool log excerpts (``tools/logs/mutant_proofs.txt``).

The sign-off's mutant run at 100 MHz found a new survivor in the control set, the budget count's bit 16 stuck
at 0 (survivor 93), since at 10 ns the grade's budget of 99,993 cycles is never reached: the iteration limit
ends the workload's track after 88,084. The generated budget cases now hold a fourth frame at each grade,
ITER_LIMIT 31 from the same pose with a budget of 68,191 cycles, one under the end of a 24-iteration track, so
the budget stops it after 23 iterations with its count above 2^16. With it the sign-off's run at 100 MHz
(``--only bench,mutants,coverage``) catches survivor 93, and the control set reads 95% as at 80 MHz.
