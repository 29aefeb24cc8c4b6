Kearney-ICP specification
=========================

Kearney-ICP tracks the pose of a docking target from flash-lidar depth frames by point-to-point ICP.
A frame is decimated to at most 512 points, which are held on chip and matched against a precomputed
model of the target for up to 31 iterations. Each iteration transforms every point with the running pose,
finds its nearest model point, drops outliers, accumulates a 6x6 normal system and solves it for a pose
increment. The block is one flat level, ``kearney_icp``, on sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, and closes at 80 MHz at the slow corner (ss, 1.60 V, 100 C).
The same layout also has a 100 MHz grade at that corner.
Ports, registers and tables are given in *Kearney-ICP interface*. The arithmetic below is bit-exact: the
reference model and the RTL give the same bits for every input.

Data flow
---------

.. code-block:: none

   depth stream -> intake -> point buffer -> transform -> voxel index -> search -> nearest
                                                 ^                                     |
                                                 |                                     v
                  running pose <- solver <- accumulator <----------------------- gate

A track starts when a frame ends with ``CTRL.TRACK_EN`` set. Each iteration issues the frame's points to
the transform, one every 5 cycles, and the pairs that pass the gate are summed by the accumulator. When the
last pair is summed, the solver factors the system, checks the increment and composes it into the running
pose. The control unit then starts the next iteration or ends the track.

Number formats
--------------

All arithmetic is on integers. "Exact" means that a formula is evaluated with no rounding before its
final shift. ``x >> n`` is an arithmetic shift, so it rounds toward minus infinity. ``sat16`` and ``sat32``
clamp to the signed 16-bit and 32-bit ranges.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Quantity
     - Format
     - Meaning
   * - Sensor point x, y, z
     - signed 16-bit
     - millimetres, sensor frame
   * - Rotation ``R``
     - signed Q2.14
     - running pose, sensor frame to grid
   * - Translation ``T``
     - signed Q24.8
     - grid units
   * - Grid point ``g``
     - integer
     - target frame, one grid unit is one millimetre; the model grid spans 0 to 1023 on each axis
   * - Model candidate ``c``
     - unsigned 10-bit per axis
     - grid units
   * - Distance squared ``d2``
     - unsigned 22-bit
     - grid units squared
   * - Residual ``d``
     - unsigned 11-bit
     - ``floor(sqrt(d2))``
   * - Accumulated sums
     - signed 32-bit
     - exact, they cannot overflow for 512 points
   * - Solver matrix ``A``, pivots ``D``, ``W``
     - signed 32-bit, Q.16
     - scaled system
   * - Factor ``L``
     - signed 32-bit, Q.16
     -
   * - Reciprocal pivots ``P``
     - signed 32-bit, Q.24
     -
   * - Right side ``b``, ``z``, ``y``, increment ``x``
     - signed 32-bit, Q.8
     - rotation components in units of 2^-17 rad, translation in grid units
   * - Rotation increment ``dR``
     - signed 32-bit, Q2.30
     -

Frame intake
------------

The intake counts column ``u`` and line ``v`` of each transferred pixel as *Kearney-ICP interface* states.
A pixel of depth ``d`` is sampled when ``u mod (STEP_U + 1) = 0`` and ``v mod (STEP_V + 1) = 0``, and
becomes a point when it is valid. Points are back-projected with the pinhole intrinsics:

.. code-block:: none

   a = (u - CX) * KX                 exact, signed
   b = (v - CY) * KY
   x = sat16((a * d + 2^21) >> 22)
   y = sat16((b * d + 2^21) >> 22)
   z = d

The 513th and later valid points of a frame are dropped and set ``EVENTS.OVERFLOW``. The frame's point
count ``Np`` (0 to 512) is taken when the frame ends.

Point buffer
------------

Point ``k`` is stored at address ``k`` of both point buffer macros: {y, x} in the first word and
{0, z} in the second. The intake writes it while no track runs, and the transform reads it during a track,
so the two never share a cycle.

Transform
---------

Each point is mapped to the grid with the running pose:

.. code-block:: none

   s_i = R_i0 * x + R_i1 * y + R_i2 * z + T_i * 2^6      exact, i = 0, 1, 2
   g_i = (s_i + 2^13) >> 14

A point with any ``g_i`` below 0 or above 1023 is out of the grid. It is carried through the search with an
out-of-grid flag and has no correspondence. The transform keeps every bit of ``g_i``, so that a point far
outside the grid can never alias onto it.

Voxel index and search
----------------------

The voxel of a grid point is ``e = 256 * (g_2 >> 7) + 16 * (g_1 >> 6) + (g_0 >> 6)``, so a voxel is 64 by 64
by 128 grid units and there are 2,048 of them. Entry ``e`` lies in index macro ``e[10]``, at word ``e[9:1]``,
in half ``e[0]``. Its ``START`` and ``COUNT`` select up to four rows of four candidates.

For each row ``r`` below ``COUNT`` and each lane ``k``, candidate ``c`` is word ``(START + r) mod 512`` of
bank ``k``. A candidate takes part when its ``VALID`` bit is set. Its distance is

.. code-block:: none

   d2 = (g_0 - c_0)^2 + (g_1 - c_1)^2 + (g_2 - c_2)^2

The nearest candidate is the one with the smallest ``d2``. Of equal distances, the earlier row wins, and
within a row the lower lane. A point that is out of the grid, whose entry has ``COUNT`` 0, or whose
candidates are all invalid, has no correspondence.

Gate
----

The residual of a pair is ``d = floor(sqrt(d2))``. A pair is accepted when it has a correspondence and

.. code-block:: none

   d <= GATE_FLOOR,  or
   d <= GATE_FIRST                          in the first iteration of a track
   16 * d * N_prev <= GATE_MULT * S_prev    in later iterations

where ``S_prev`` and ``N_prev`` are the residual sum and pair count accepted in the previous iteration.
The test is the requirement's "d greater than K times the mean residual", multiplied out so that no
divider is needed.

Accumulator
-----------

Each accepted pair adds to sixteen sums, with ``p = g - 512`` (the point about the grid centre) and
``e = c - g`` (its residual vector), and to the residual sum:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Sum
     - Term
   * - ``N``
     - 1
   * - ``S``
     - ``d``
   * - ``Sp0``, ``Sp1``, ``Sp2``
     - ``p0``, ``p1``, ``p2``
   * - ``S00``, ``S11``, ``S22``, ``S01``, ``S02``, ``S12``
     - ``p0 p0``, ``p1 p1``, ``p2 p2``, ``p0 p1``, ``p0 p2``, ``p1 p2``
   * - ``Sc0``, ``Sc1``, ``Sc2``
     - ``p1 e2 - p2 e1``, ``p2 e0 - p0 e2``, ``p0 e1 - p1 e0`` (the cross product p x e)
   * - ``Se0``, ``Se1``, ``Se2``
     - ``e0``, ``e1``, ``e2``

Every sum starts at 0 in each iteration. ``S`` and ``N`` become ``S_prev`` and ``N_prev`` of the next
iteration.

Solver
------

The increment is a small rotation ``w`` about the grid centre followed by a translation ``t``. The
linearized point-to-point residual of a pair is ``p + w x p + t - c``, and its least-squares normal system
has ``A_ww = sum(|p|^2 I - p p^T)``, ``A_wt = sum([p]x)``, ``A_tt = N I``, ``b_w = sum(p x e)`` and
``b_t = sum(e)``. The rotation unknowns are scaled by 512 so that all six pivots have similar sizes. The
unknowns are ordered ``(w0', w1', w2', t0, t1, t2)`` with ``w' = 512 w``, and the scaled system is

.. code-block:: none

   A[0][0] = (S11 + S22) >> 2     A[0][1] = (-S01) >> 2     A[0][2] = (-S02) >> 2
   A[1][1] = (S00 + S22) >> 2     A[1][2] = (-S12) >> 2     A[2][2] = (S00 + S11) >> 2
   A[0][3..5] = ( 0,    -Sp2,  Sp1) * 2^7
   A[1][3..5] = ( Sp2,   0,   -Sp0) * 2^7
   A[2][3..5] = (-Sp1,   Sp0,  0  ) * 2^7
   A[3+i][3+j] = N * 2^16 if i = j, else 0
   A[j][i] = A[i][j]
   b[i]   = Sc_i >> 1
   b[3+i] = Se_i * 2^8

The system is factored as ``L D L^T`` with ``W = L D`` kept beside ``L``. For ``j`` from 0 to 5:

.. code-block:: none

   D_j    = sat32((A[j][j] * 2^16 - sum_{k<j} W[j][k] * L[j][k]) >> 16)
            error "pivot" if D_j < max(PIVOT_FLOOR * N * 2^8, 2^9)
   P_j    = min(floor(2^40 / D_j), 2^31 - 1)
   W[i][j] = sat32((A[i][j] * 2^16 - sum_{k<j} W[i][k] * L[j][k]) >> 16)     for i > j
   L[i][j] = sat32((W[i][j] * P_j) >> 24)                                    for i > j

then solved forward, across the diagonal, and back:

.. code-block:: none

   z_i = sat32((b_i * 2^16 - sum_{k<i} L[i][k] * z_k) >> 16)      i = 0 .. 5
   y_i = sat32((z_i * P_i) >> 24)
   x_i = sat32((y_i * 2^16 - sum_{k>i} L[k][i] * x_k) >> 16)      i = 5 .. 0

Each sum is exact, so the order in which the RTL forms its terms does not change the result. The fixed
floor of 2^9 (1/128 in the scaled units) keeps ``P_j`` within 32 bits.

The increment is refused, with error "step", when ``|x_i| > STEP_MAX.ROT`` for some i < 3 or
``|x_i| > STEP_MAX.TRANS`` for some i >= 3. Otherwise it is composed into the running pose. With
``w_i = x_i`` (i < 3), ``t_i = x_{3+i}`` and ``q = w_0^2 + w_1^2 + w_2^2``:

.. code-block:: none

   K       = [[0, -w2, w1], [w2, 0, -w0], [-w1, w0, 0]]
   dR[i][j] = (2^30 if i = j else 0) + K[i][j] * 2^13 + ((w_i * w_j - (q if i = j else 0)) >> 5)
   R'[i][j] = sat16((sum_k dR[i][k] * R[k][j] + 2^29) >> 30)
   T'[i]    = sat32(((sum_k dR[i][k] * (T[k] - 2^17) + 2^29) >> 30) + 2^17 + t_i)

``dR`` is the second-order expansion of the rotation ``exp([w]x)`` with ``w`` in radians equal to
``w_i / 2^17``. 2^17 is the grid centre (512) in Q24.8, so the increment turns the pose about the centre.
``R`` is not re-orthonormalized. Its error grows by about 2^-14 per iteration, and firmware that keeps the
tracker running for long can write an orthonormalized pose between tracks.

Solver timing
~~~~~~~~~~~~~

All counts are in ``core_clk`` cycles. A solve is counted from the cycle in which the control unit raises
``solve_start`` to the cycle in which the solver raises ``solve_done``. The solver issues at most one product
a cycle. A product waits while a word that it reads is still in the three-stage multiply pipeline, and a
product with ``P_j`` also waits until the divider has written it, 16 cycles after ``D_j``. Neither wait
depends on the data, so a solve that runs to the end takes exactly 250 cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Step
     - Products
     - Waits
     - Cycles
   * - ``solve_start``
     -
     -
     - 1
   * - sums into ``A`` and the pivot floor
     - 10
     - 0
     - 10
   * - ``D`` and ``W``, column by column
     - 77
     - 0
     - 77
   * - ``L``, after each ``P_j``
     - 15
     - 45
     - 60
   * - ``y``
     - 6
     - 8
     - 14
   * - ``x``, from ``x_5`` down to ``x_0``
     - 21
     - 6
     - 27
   * - ``dR``
     - 18
     - 0
     - 18
   * - ``R'`` and ``T'``
     - 39
     - 0
     - 39
   * - pipeline drain
     -
     -
     - 4
   * - total
     - 186
     - 59
     - 250

A solve that fails a check stops issuing and ends once its pipeline has drained. Its length then depends on
the first check that fails. The pivots are checked in the order ``D_0`` to ``D_5``, and the increments as
the back solve writes them, from ``x_5`` down to ``x_0``:

.. list-table::
   :header-rows: 1
   :widths: 25 12 12 12 12 12 12

   * - First failure
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - pivot ``D_j``
     - 20
     - 46
     - 71
     - 98
     - 123
     - 149
   * - step ``x_i``
     - 197
     - 190
     - 185
     - 182
     - 178
     - 174

With ``S`` the solve's length and ``Np`` at least 1, an iteration takes ``5 Np + S + 31`` cycles from its
first point issued to the first point of the next iteration. That is ``5 (Np - 1)`` cycles of issue, 23
from the last point to the end of the pass, one to start the solve, the solve, one to start the next
iteration and 11 to its first point. The last iteration, counted to the cycle in which the track ends and
the result registers are written, takes ``5 Np + S + 20`` cycles, or ``5 Np + 19`` when it stops with few
pairs. The first point of a track is issued 19 cycles after the transfer that ends its frame, counted as
for ``PERF_TRACK`` (*Kearney-ICP interface*, section Register map). The performance registers of a track
therefore read

.. code-block:: none

   PERF_POINT = 5 if Np >= 2, else 0
   PERF_ITER  = the largest iteration count of the track, its last iteration included
   PERF_TRACK = 19 + the sum of the track's iteration counts

and a frame with no point gives ``PERF_TRACK = 9`` and 0 in the other two. For 512 points and 20
iterations every iteration but the last takes 2,841 cycles, the last 2,830, and ``PERF_TRACK`` is 56,828.
A track of N iterations over 512 points therefore ends 19 + 2,841 (N - 1) + 2,830 cycles after its frame.
At ``ITER_LIMIT`` 31 that is 88,079 cycles, 1.101 ms at 80 MHz and 0.881 ms at 100 MHz. The guidance loop's
1 ms is kept at both grades by the track budget that *Interrupt latency* gives, whatever ``ITER_LIMIT`` is.
The interrupt level is set one cycle after the track ends and reaches ``irq_pose_done`` as *Crossing*
describes.

The budget check of step 7 in *Stopping* uses the same counts. After iteration ``k`` (counted from 0), with
``TRACK_BUDGET`` = ``B`` not 0:

.. code-block:: none

   t   = the PERF_TRACK that the track would give if it stopped after iteration k
   L_k = 5 Np + S_k + 31        iteration k's count up to the next iteration's first point
   the track stops if t + L_k > B

``t + L_k`` is the ``PERF_TRACK`` that the track would reach if its next iteration were its last and took
as many cycles as iteration ``k``. A check follows only an iteration whose solve ran to the end, and no
later iteration is longer, so ``PERF_TRACK`` exceeds the budget only when the first iteration alone does.
For equal solve lengths the prediction is exact: a budget equal to a track's ``PERF_TRACK`` lets the track
run, and one cycle less stops it one iteration earlier. For example, 512 points at ``ITER_LIMIT`` 2 give
``PERF_TRACK`` = 19 + 2,841 + 2,830 = 5,690. At the check after the first iteration, t = 19 + 2,830 = 2,849
and ``L_0`` = 2,841, so ``t + L_0`` = 5,690. A budget of 5,690 runs both iterations, and 5,689 stops the
track after the first, with ``PERF_TRACK`` 2,849.

The sum ``t + L_k`` is not formed in the cycle of the comparison, so that no adder lies in the check's last
cycle. A 17-bit budget count is loaded in the cycle in which an iteration's first point is issued, with the
value that the track count plus the iteration count plus 15 takes in the next cycle, which is the track count
plus 17. While the track runs, both counts step by one each cycle, so the budget count steps by two. From an
iteration's first point to its check the count therefore equals ``t + L_k`` as the check of the next cycle
sees it, and the registered comparison is the count against ``TRACK_BUDGET`` alone, made only when
``TRACK_BUDGET`` is not 0. The check's cycle and outcome are those of release 1.5. The longest track,
31 iterations of 512 points, ends at 88,079 cycles and takes the count to at most 90,926, so a 17-bit count
never wraps between a load and its check and needs no saturation. Outside that span its value is not used.
For the example above, the count is loaded with 19 + 17 = 36 when the first point is issued 19 cycles after
the frame, steps by two over the iteration's 2,827 remaining cycles up to the cycle before the check, and
holds 5,690 there.

Stopping
--------

After the last pair of an iteration is summed, in this order:

1. ``N < 6``: the track stops with error "few pairs".
2. A pivot below its floor: the track stops with error "pivot".
3. An increment above ``STEP_MAX``: the track stops with error "step".
4. The increment is composed into the running pose.
5. Every ``|x_i|`` below ``STEP_EPS.ROT`` (i < 3) or ``STEP_EPS.TRANS`` (i >= 3): the track stops, converged.
6. The iteration's index plus one reaches ``ITER_LIMIT``: the track stops at the limit.
7. ``TRACK_BUDGET`` is not 0 and ``t + L_k`` of *Solver timing* is above it: the track stops at the budget.
8. Otherwise the next iteration starts, with ``S_prev = S`` and ``N_prev = N``.

An error leaves the running pose as the previous iteration left it. When a track stops, the running pose,
the stop cause, the iteration count, ``N`` and ``S`` are copied to the result registers, ``TRACK_COUNT``
is incremented and ``EVENTS.POSE_DONE`` is set, all in one cycle. A frame with no point ends its first
iteration with error "few pairs".

The budget is checked only after an iteration, so the first iteration always runs, and a stop that steps
1 to 6 find in the same iteration wins over it. A budget stop ends the track exactly as a limit stop does,
with ``RESULT_STATUS.STOP`` = 2, and also sets ``RESULT_STATUS.BUDGET``. Every other stop writes ``BUDGET``
as 0. With ``TRACK_BUDGET`` at 0 there is no budget, and step 7 never stops a track.

The comparison of step 7 is registered one cycle ahead of the check, from the counters' values of the next
cycle, so each check uses ``TRACK_BUDGET`` as it stood in the cycle before the check. A write during a track
therefore takes effect at that track's next check, and a write that lands in the cycle of a check takes
effect at the check after it. A core reset clears the register, and the first access that is answered
OKAY after the reset reads 0. A fabric reset alone leaves it unchanged.

Pipeline and throughput
-----------------------

The design is built with ``LANES`` = 4. The RTL takes 4 to 6 lanes, a voxel then holds ``LANES`` candidates
a row, and a point is issued every ``1 + ceil(16 / LANES)`` cycles. Cycle 0 is the cycle in which a
transformed point enters the search.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0
     - voxel address formed and presented to the index macros
   * - 1
     - index read, entry registered beside the macro
   * - 2
     - row 0 address formed and sent to every bank
   * - 3
     - bank read, candidates registered beside each bank (rows 1 to 3 follow in cycles 4 to 6)
   * - 4, 5
     - distance: differences, then squares and their sum
   * - 6 to 9
     - rows 0 to 3 merged into the running nearest, one row a cycle
   * - 10
     - correspondence registered and passed to the gate

A correspondence is due no more than 14 cycles after its point enters the search, and cycles 11 to 14
are kept spare. The merge of a row closes in one cycle, since a new row arrives every cycle: it compares
every lane pair and every lane with the running nearest in parallel, then selects one-hot.

An iteration over ``Np`` points takes ``5 Np`` cycles of issue, about 40 cycles of pipeline drain
(transform, search, square root, gate and accumulator) and the solver, which is held to 380 cycles. For
512 points that is 2,560 + 40 + 380 = 2,980 cycles, within the requirement's 3,000. Twenty iterations
then take 59,600 cycles, or 0.745 ms at 80 MHz, within the 0.75 ms that the guidance loop allows. The
bench measures these figures.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Clock
     - Functional
     - Scan shift
     - Setup / hold uncertainty
     - Logic
   * - ``core_clk``
     - 12.5 ns
     - 50 ns
     - 0.4 / 0.05 ns
     - tracker, registers, tables, core half of the crossing
   * - ``fabric_clk``
     - 20 ns
     - 50 ns
     - 0.6 / 0.05 ns
     - AHB-Lite slave, fabric half of the crossing, interrupt output

The clocks are asynchronous. ``core_rst_n`` is asserted asynchronously and released through a two-stage
reset synchronizer. ``fabric_rst_n`` is released by the system on a ``fabric_clk`` edge, so the fabric
logic takes it directly and leaves reset on the same edge as the bus master; it is timed as a clocked
input. In the ``shift`` mode both clock ports take one 20 MHz tester clock, so the places where a scan chain
passes from one clock to the other are synchronous paths. ``scan_en`` and ``scan_mode`` are then 1, every
clock gate passes its clock and ``scan_mode`` routes ``core_rst_n`` past the reset synchronizer. In the
``func`` mode both are 0.

Clock gating
~~~~~~~~~~~~

Every gate is the clock gate wrapper (a latch-based integrated gate, ``sky130_fd_sc_hd__sdlclkp``) with
``scan_en`` as its test enable, so in the ``shift`` mode every gate passes its clock. A gate's enable is
sampled while the clock is low and must meet the latch's setup at the gate's own clock pin, which sees the
clock one gate delay ahead of the registers behind it.

.. list-table::
   :header-rows: 1
   :widths: 24 14 36 26

   * - Gate
     - Flip-flops
     - Enable
     - Clock
   * - Intake
     - 592
     - unit has work
     - ``core_clk``
   * - Transform and search
     - 1,389
     - unit has work
     - ``core_clk``
   * - Accumulator
     - 72
     - unit has work
     - ``core_clk``
   * - Solver
     - 1,843
     - unit has work
     - ``core_clk``
   * - Configuration registers
     - 220
     - register write, or core reset
     - ``core_clk``
   * - Running pose
     - 240
     - solver pose update or register write to the pose, or core reset
     - ``core_clk``
   * - Result copy and track count
     - 295
     - result write, or core reset
     - ``core_clk``
   * - Accumulator pair sums
     - 147
     - iteration start or pair taken
     - accumulator gate
   * - Accumulator product sums
     - 261
     - iteration start or products taken
     - accumulator gate
   * - SRAM port 0 clock, one for each macro
     - macro
     - the macro's select
     - ``core_clk``
   * - SRAM read data, one for each macro
     - 32 (16 for the z word)
     - a read in the cycle before
     - ``core_clk``

Of the 5,696 flip-flops of the synthesized netlist, 284 on ``core_clk`` and 113 on ``fabric_clk`` stay
ungated. A register group has its own gate where it holds its value in most cycles of the workload and has at least
32 flip-flops. A gate draws about as much as two flip-flops that never stop, so a group below that size saves
little, and each gate adds a branch that the clock tree must balance. The register groups' gates open while
the core reset is asserted. Their registers reset asynchronously, but a group that sees no clock edge during
reset would keep its power-up content in a two-state simulation in which the reset was already low at time
zero.

Each SRAM macro draws its clock-pin energy on every edge, selected or not. The wrapper holds the port 1 clock
low, and clocks port 0 through a gate whose enable is the macro's select, so the macro sees a rising edge only
at the end of a cycle in which it is selected. Its read data register is loaded through a second gate whose
enable is a flip-flop set by a read in the cycle before. Read data therefore reaches the unit in the same
cycle as before. Between reads the register holds the last word read, where it used to load the macro's
output, which is undefined after a cycle without a read, and no unit reads it then.

The flip-flop counts in this section are release 1.4's. Release 1.5 adds 20 flip-flops: ``TRACK_BUDGET``
(17) in the configuration registers' group and ``RESULT_STATUS.BUDGET`` in the result group, each behind its
group's gate, and the control unit's budget flag and registered budget compare on the free core clock.

Crossing
--------

Every register and table of the core side is reached through a four-phase request and acknowledge
crossing. The fabric half holds address, write flag and write data, then raises ``req``. The core half sees
``req`` through a two-stage synchronizer, performs the access, holds the read data and an error flag, and
raises ``ack``. The fabric half sees ``ack`` through a two-stage synchronizer, completes the AHB transfer,
and drops ``req``. The core half drops ``ack`` once it sees ``req`` low. Held address and data are not
reset, because they are read only while ``req`` is high.

A reset of either half alone must not leave a stale acknowledge. With ``req`` cleared by a fabric reset
while the core half still serves an earlier access, that access's ``ack`` could otherwise be taken for the
next request. So the crossing has a second handshake, ``flush``. After its own reset, and after it sees the
core side leave reset, the fabric half raises ``flush_req`` and holds every bridged access in wait states.
The core half answers with ``flush_ack`` only once ``req`` is low, any access in progress has finished and
``ack`` is low. The fabric half then waits until it sees ``flush_ack`` high and ``ack`` low, drops
``flush_req``, and waits for ``flush_ack`` to fall before it takes a bridged access. After its own reset the
core half takes no request until a flush has completed.

The core side's readiness reaches the fabric side as a level, set by the core half one cycle after its
reset ends, through a two-stage synchronizer. While it is low, bridged accesses end with ERROR. The
``POSE_DONE`` interrupt level also crosses as a level through a two-stage synchronizer and one more
flip-flop, which drives ``irq_pose_done``.

Every crossing signal is a single bit that is stable while its partner waits, so each is bounded by
``set_max_delay`` of one core period and needs no other exception.

Register read select
~~~~~~~~~~~~~~~~~~~~

The core half decodes a request's address as it takes the request. In the cycle in which it takes a request
it registers the held address, write flag and data, and from the same held address a one-hot select of 48
bits, one for each register that a read returns, with four registered access flags: a mapped register, a pose
register, the index table and the model banks. In the next cycle the read data is an AND-OR of each
register's value with its select bit, with no decode before it, and the table data joins it in the same way
two cycles later. An access to an address that maps to no register reads 0 and ends with ERROR. A register
that is added later takes one more select bit and one more term of the OR. Writes keep their decode of the
registered address, and the access flags give the error and write-enable terms. An access takes as many core
cycles as before: a register access is answered in the cycle after the core half takes it, and a table read
two cycles after that.

The decode lies between the fabric half's held address and the core half's select register. The select is
loaded only on the synchronized request, and the address does not change until the acknowledge returns, so
it is held data of the crossing like the address itself.

Interrupt latency
~~~~~~~~~~~~~~~~~

A track ends on the core edge that writes its result registers, ``PERF_TRACK`` cycles after the frame's
last transfer, and the interrupt level is set on the next core edge. The first synchronizer stage takes the
level at the first ``fabric_clk`` edge after it, up to one fabric period (20 ns) later, and the second stage
and the output flip-flop take it on the next two edges. ``irq_pose_done`` therefore rises more than 40 ns
and at most 60 ns after the level. The latency below is counted in core cycles from the track's end to the
core cycle in which ``irq_pose_done`` is first seen high. The testbench predicts it from the edge times: a
``fabric_clk`` edge at the same time as the level's core edge misses the level, and a core edge at the same
time as the rise sees it. Swept over every phase of ``fabric_clk`` in 1 ps steps, that arithmetic gives:

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 16 28

   * - Grade
     - Core period
     - Latency, cycles
     - Worst case
     - ``TRACK_BUDGET`` for 1 ms
   * - 80 MHz
     - 12.5 ns
     - 4 or 5
     - 5
     - 79,995
   * - 100 MHz
     - 10 ns
     - 5 or 6, 7 with coincident edges
     - 7
     - 99,993

At 10 ns the latency reaches 7 only when a ``fabric_clk`` edge coincides with the core edge that sets the
level. The bench measures ``irq_pose_done`` 88,084 cycles after the frame's last transfer for a track of
``PERF_TRACK`` 88,079 at 12.5 ns (run *100 MHz grade*), a latency of 5 cycles, which the prediction gives
for that phase.

For ``irq_pose_done`` to be seen within 1 ms of the frame's last transfer, that is within 80,000 cycles at
12.5 ns and 100,000 at 10 ns, ``TRACK_BUDGET`` is programmed to those counts less the worst-case latency.
Since ``PERF_TRACK`` stays within the budget once the first iteration fits, the interrupt then comes in
time for any ``ITER_LIMIT``. The workload's first frame (512 points) at ``ITER_LIMIT`` 31 gives:

.. list-table::
   :header-rows: 1
   :widths: 14 14 34 14 24

   * - Grade
     - Budget
     - Stop
     - ``PERF_TRACK``
     - ``irq_pose_done`` after the frame
   * - 80 MHz
     - 79,995
     - budget after 28 iterations (``STOP`` 2, ``BUDGET`` 1): 79,556 + 2,841 is above 79,995
     - 79,556
     - 79,560 or 79,561 cycles (0.995 ms at most)
   * - 100 MHz
     - 99,993
     - limit after 31 iterations (``STOP`` 2, ``BUDGET`` 0)
     - 88,079
     - 88,084 to 88,086 cycles (0.881 ms at most)

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 38

   * - Memory
     - Macros
     - Word
     - Content
   * - Point buffer
     - 2
     - {y, x} and {0, z}
     - one point per address, 512 points
   * - Voxel index
     - 2
     - two 16-bit entries
     - 2,048 entries
   * - Model bank k
     - 1 per lane
     - {VALID, unused, Z, Y, X}, the unused bit stored and read back
     - candidate k of each of 512 rows

Only port 0 (read and write) of each macro is used. Port 1 is tied inactive and its clock is held low. Read data is valid after
the falling edge of the read cycle, and is registered beside the macro at the next rising edge with no logic
before the register. While no track runs, firmware owns the index and bank macros through the control port,
and the intake owns the point buffer. During a track the tracker owns all eight.

Size
----

The first synthesis of the full design at 12.5 ns gave 32,342 cells and 312,497 um2 of standard cells, with
5,850 registers (run *Synthesis cell count*). The first estimate was 38,000 cells, so 32,342 replaces it as the
planned size. The unit trial syntheses put the solver at about 11,200 cells, twice its estimate, because
its register file holds 46 words of 32 bits, and put the search, nearest, accumulator and gate at about 9,600
together, against 20,000 estimated, since the distance lanes need only 11-bit differences.

Floorplan
---------

The outline is a 3:1 strip with its long edges north and south. Utilization is standard-cell area (logic,
scan, clock tree, repair buffers and taps, without fill or decap) over the core area left once the macros
and their 10 um halos are taken out, and it is 45% on the routed database.

Scan, the clock tree, repair and taps grow the synthesized cell area by about a quarter, so the core is
planned for 1.25 x 312,497 = 390,622 um2 of cells. At 45% that needs 868,049 um2 of rows. Each macro with
its halo takes 703.1 x 436.54 um = 306,931 um2, so the core is 3,323,500 um2, or 3,157.4 x 1,052.6 um at
3:1. Until release 2.0 the four macro columns, three 60 um channels and the two end halos took 2,932.4 um of the
length, which left a logic column of 225.0 um at the west end. The two macro rows take 833.1 um of the height
and leave a central band of 219.5 um.

The outline was fixed at RTL freeze from the routed cell area of a build at that outline (run *Sign-off
closure*, B4): 419,753 um2 of cells, 45.4% of that core. At 45% the cells need 932,784 um2, and the halos
inside the core take 2,399,096 um2, so the core is 3,165.26 x 1,052.64 um (3,331,879 um2) at 3:1. With the
10.12 um and 10.88 um margins to the die on whole sites and rows, the die is 3,185.50 x 1,074.40 um, or
3,422,501 um2. The routed build at the fixed outline holds 417,113 um2 of cells, or 44.7%.

Columns from release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.1 the logic column stands in the middle of the strip, where the data flow's two ends meet:
the point buffer and the index west of it, the banks east of it. The outline stays as fixed. The west and
east macro columns sit flush with the core's west and east edges, as the macro rows sit flush with its north
and south edges, so no halo lies between a macro and the core edge:

.. code-block:: none

   column 0 (point buffer)  x    10.12 to   693.22 um   (flush with the core's west edge)
   channel                        693.22 to   753.48 um   (60.26 um: 60 um rounded up to sites)
   column 1 (index)               753.48 to 1,436.58 um
   logic column                 1,436.58 to 1,748.92 um   (312.34 um; 292.34 um of rows inside the halos)
   column 2 (banks 0, 2)        1,748.92 to 2,432.02 um
   channel                      2,432.02 to 2,492.28 um   (60.26 um)
   column 3 (banks 1, 3)        2,492.28 to 3,175.38 um   (flush with the core's east edge)

The free core is the core less the macros with their halos inside it. An end column's macro loses the halo
on its edge side in x, and every macro the one on its core-edge side in y:

.. code-block:: none

   core                      3,165.26 x 1,052.64                            = 3,331,879 um2
   end-column macros         4 x 693.1 x 426.54                             = 1,182,541 um2
   inner-column macros       4 x 703.1 x 426.54                             = 1,199,601 um2
   free core                                                                  =   949,737 um2

The flush end columns add 4 x 10 x 426.54 = 17,062 um2 of rows to release 2.0's free core of 932,677 um2
(the floorplan check reads 949,739 um2 on the routed database, whole sites and rows). The floorplan check's
bound of one point over 45% is then 46% x 949,739 = 436,880 um2 of cells.

The logic column's rows hold the units of the logic column (the solver, accumulator, gate, control,
register block, bridge and bus slave, 229,175 um2 as synthesized) at 73.5%, before scan, the tree and repair
grow them. Release 2.1's trials (run record *Logic column layouts*) found that the column alone leaves the
global route over what detailed routing can fill in the column at band height, so the logic region reaches
700 um into the east band (``logic_band_reach``), where the banks' traffic leaves room, and the placer holds
every region to a density of 0.55. The west band holds the intake and the transform (85,879 um2 with the
point buffer's and the index's own cells, 30.1% of its 285,470 um2 of rows) and the east band the search
lanes and the nearest merge (44,215 um2, 15.5%).

Cut plan
~~~~~~~~

The band is the only way between the columns where a macro column stands north and south of it. Its
horizontal signal layers are met1 and met3, so across a cut under a macro column the router counts
199.56 um / 0.34 um x 0.80 + 199.56 um / 0.68 um x 0.85 = 718 tracks after its adjustments, and a cut is
planned for at most two thirds of them, 478 nets. ``make cut-plan`` counts the nets between units from the
synthesized netlist's hierarchy in the floorplan, each unit at the middle of its region, a unit with macros
at their middle, the top's own cells in the logic column and the ports on their edges:

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - Interface
     - Nets
     - Unit pairs (nets that join the pair)
   * - Pose into the transform
     - 261
     - register block 247, solver 178, control 13 (the 240 pose register bits are read by the transform,
       the solver and the register block's read path, so most nets join several pairs)
   * - Transformed point into the search
     - 36
     - transform to index 36, transform to search 3
   * - Correspondence out of the search
     - 338
     - search to nearest 249, nearest to gate 92
   * - Table write bus to the index and the banks
     - 246
     - bridge to search 226, bridge to index 110, register block to index 41 and to search 41
   * - Index entry to the banks
     - 138
     - index to search
   * - Accumulator into the solver
     - 384
     - within the logic column, across no cut

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Cut
     - x, um
     - Planned nets
     - Within 478
   * - Under column 0 (point buffer)
     - 351.7
     - 10
     - yes
   * - Under column 1 (index)
     - 1,095.0
     - 455
     - yes
   * - Logic column, west edge
     - 1,436.6
     - 606
     - no: the pose and the intake's configuration cross here with all that the index sends east and the
       table write bus brings west
   * - Logic column, east edge
     - 1,748.9
     - 405
     - yes
   * - Under column 2 (banks 0, 2)
     - 2,090.5
     - 405
     - yes
   * - Under column 3 (banks 1, 3)
     - 2,833.8
     - 0
     - yes

The logic column's west edge is over the plan's share. Every net between the west band and the rest must
cross it in the band, and no arrangement of the units named for the regions takes the pose or the intake's
configuration off it, so it is planned at 84% of the band's tracks and the global route's count and
congestion there are read on every layout (``make cut-counts``, run record *Logic column layouts*).

Area ledger
~~~~~~~~~~~

The routed utilization, spare cells included, stays within the floorplan check's bound of one point over the
45% target. The check measures release 1.4's routed database at 428,920 um2 of cells over a free core of
932,677 um2, or 45.99%, so one point is 9,327 um2 and the bound leaves 111 um2. Release 2.0 adds the track
budget, the registered read select and the spare cells. The planned figures below are library areas before
the growth that repair and the clock tree bring, and the measured figures are the routed release build's.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Item
     - Planned, um2
     - Measured, um2
   * - Release 1.4, routed cells
     - 428,920
     - 428,920
   * - ``TRACK_BUDGET``, ``RESULT_STATUS.BUDGET`` and the check (release 1.5's ECO: 20 flip-flops and
       181 gates)
     - 2,000
     - 1,469 for the three RTL rows together, as synthesized (324,549 against release 1.4's 323,080)
   * - Budget count (17 scan flip-flops with reset and an incrementer, less release 1.5's 21-bit adder)
     - 600
     - in the row above
   * - Read select (52 scan flip-flops; the read decode moves ahead of them and the write decode stays)
     - 1,370
     - in the row above
   * - Spare cells (seven clusters of 479 um2)
     - 3,355
     - 3,354
   * - Given back by the flow
     -
     - none: repair, the clock tree and hold repair added 22,337
   * - Release 2.0, routed cells
     -
     - 456,080 (48.90%, over the bound)

The planned additions come to about 7,300 um2, 0.8 points, against 111 um2 of room. Release 1.4's
slack at 10 ns does not pay for them: with the read select registered, the next endpoints (the transform's
product halves, +0.35 ns on the flow's extraction) leave about 0.1 ns over the 100 MHz grade's +0.25 ns goal,
which buys about 0.1 point at the recorded rate of 0.39 points for 0.29 ns. The given-back row is measured on
the release build.

The measured column is release 2.0's clean rebuild. The additions cost about what was planned, but the flow
gave nothing back: the placer draws the release 2.0 netlist into another arrangement, with the solver in the
band, whose global route overflows by about 7,100 tracks, and the repair of the detoured nets, a clock tree
whose leaves serve about half as many flip-flops, and hold repair between them add 22,337 um2. The routed utilization is 48.90%, 2.9
points over the bound; this stays open, with the attempts recorded in the run record *Area ledger*.

Release 2.1 keeps release 2.0's netlist and spare cells and lays them out with the logic column at the centre
of the strip (section Columns from release 2.1), on a free core of 949,739 um2 as the floorplan check reads
it, where the bound of one point over 45% is 436,880 um2. The planned column starts from release 1.4's growth
(design review LC-1); the measured one is release 2.1's clean rebuild (run record *Release 2.1*).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Item
     - Planned, um2
     - Measured, um2
   * - Release 1.4, routed cells
     - 428,920
     -
   * - Release 2.0's RTL, as synthesized
     - 1,469
     - 324,549 synthesized, the same netlist as release 2.0's
   * - Spare cells (seven clusters)
     - 3,354
     - 3,354
   * - Release 2.0's netlist and spares at release 1.4's growth
     - 433,743 (45.67%)
     -
   * - Tap cells in the rows that the flush end columns add
     -
     - 15,688 of taps in all, 594 more than release 2.0's
   * - Clock tree and hold buffers
     -
     - 12,936 (release 2.0: 21,069), of which hold delay cells 158 (833)
   * - Repair buffers and inverters
     -
     - 44,086 (release 2.0: 55,911)
   * - The 0.8 ns clock tree margin (0.5 ns at the global route)
     - none planned
     - not separated; G with 0.5 ns at both stages routed 438,627 um2
   * - Release 2.1, routed cells
     -
     - 436,724 (45.98%, within the bound by 156 um2)

The routed figure comes within the bound, but only by 156 um2, and the trials of run record *Logic column
layouts* spread over 1,900 um2 between builds that differ in the tree's margin alone, so any later addition
to the netlist has to be paid for by area that the flow gives back.

Release 2.2 keeps release 2.1's netlist and floorplan and changes only the layout constraints: the scan inputs
are padded for hold against the other clock in the shift mode, and the layout holds the scan ports to a 2.5 ns
budget in place of 5 ns (run record *Release 2.2*). It routes 436,277 um2 (45.94%, within the bound by 603
um2), with 209 hold buffers of 1,057 um2 against release 2.1's 164 of 764 um2.

.. code-block:: none

     north:                 ahb_*, irq_pose_done, clocks, resets
    +--------+--+--------+--------+--------+--+--------+
    | point  |  | index  | ahb    | bank 0 |  | bank 1 |
    | buf xy |  | 0      | bridge |        |  |        |
    +--------+--+--------+ regs   +--------+--+--------+
    | intake, transform  | solver | search lanes,      |
    | (west band)        | accum. | nearest (east band)|
    +--------+--+--------+ gate   +--------+--+--------+
    | point  |  | index  |control | bank 2 |  | bank 3 |
    | buf z  |  | 1      |        |        |  |        |
    +--------+--+--------+--------+--------+--+--------+
     west: scan_*           south:  depth_*

From release 2.1 the columns run point buffer, index, logic column, bank, bank from west to east. Each macro
column holds two macros flush with the north and south core edges, and the end columns are flush with the
west and east edges. The point buffer's macros are mirrored, MY north and R180 south, so that their port 0
side pins face the channel; the other columns' north macros are in R0 and their south ones in MX. Every
port-0 bottom edge faces the band. The four banks form a 2 x 2 cluster east of the logic column, so the merge
spans at most one column pitch and the band. Soft blockages keep cells out of the two channels. The logic
region reaches 700 um into the east band (section Columns from release 2.1). Signals route on met1 to met4
and cannot cross a macro. The control port, the interrupt, the clocks and the resets stand on the north edge
and the depth stream on the south edge, within the logic column, and the scan ports on the west edge.

The grid has met1 rails, met4 vertical straps and met5 horizontal straps on ``VPWR`` and ``VGND``. The met5
straps cross the macros and join each macro's met4 ring. The chip feeds the block only at the west and east
ends of the met5 straps, which are the block's supply pins. Static drop is held within 2% per rail, 1% along
met5 and 1% through met4, the vias and the rails. About 52 mA per rail fed from both ends of the strip needs
at least 50 um of met5 per net across the height for the first 1%, and the grid has 104 um.

From release 2.1 the logic column stands at the middle of the strip, the point farthest from both supply
ends. A current I spread evenly along a met5 strap of length L and total width W, fed at both ends, drops
I R L / (8 W) at the middle; the same current drawn at the middle drops I R L / (4 W), twice as much. With
met5's 0.0387 ohm/sq at the max corner, L = 3,185.5 um and W = 104 um, R L / W = 1.185 ohm. At 80 MHz release
2.0's sign-off read 91.3 mW, of which the eight macros take 64 mW along the strip (40 mA at 1.60 V) and the
logic 27.3 mW (17 mA). Taking all of the logic's current at the middle, as a bound:

.. code-block:: none

   macros, spread      0.040 A x 1.185 ohm / 8  =  5.9 mV
   logic, at the middle 0.017 A x 1.185 ohm / 4  =  5.0 mV
   along met5                                    = 10.9 mV, 0.68% of 1.60 V (1% allowed)

At 100 MHz (96.9 mW, 20.6 mA of logic) the bound is 12.0 mV, 0.75%. The band rails keep their feeds from
every fourth strap, and the logic column keeps every strap's via stack. Sign-off's static drop on the release
build is given in the run record *Release 2.1*.

Both clocks enter at the north edge of the logic column. ``core_clk`` has one tree over the whole strip.
Each SRAM's port 0 clock pin is the only load of its gate, which is placed in the row slot facing the pin, and
every other gate stands at the centroid of the clock pins that it drives. Full scan uses 8 chains of balanced length, stitched by
location, with a lockup latch wherever a chain changes clock. The stages of each synchronizer are stitched one
after another, and a chain changes clock or ends only after a synchronizer's last stage or an ordinary
flip-flop.

Spare cells
~~~~~~~~~~~

Clusters of spare gates and spare scan flip-flops stand in free sites of the logic column and the
band, so that a late change can be made in metal alone. The mix of a cluster covers the changes that a block
like this one usually needs after freeze:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Cells it takes
   * - A register's reset value
     - two inverters, on the flip-flop's D and Q
   * - An enable term
     - a two-input gate or a multiplexer
   * - A status bit
     - a flip-flop and an OR or AND-OR term
   * - A register of up to 8 bits
     - 8 flip-flops, a multiplexer for each bit's write enable, a decode of its word address and a read
       term for each bit

One cluster therefore holds 9 scan flip-flops with reset (sdfrtp_1), 8 mux2_1, 8 a21o_1, 2 inv_2,
2 nand2_1, 2 nor2_1, an and4_1, a nor4_1, an or2_1 and a tie cell, 479 um2. The ninth flip-flop serves the
register's read select bit or a status bit, and each a21o_1 joins one read data bit to the OR of the read
data. A select bit's load enable takes a nor2_1 and an inv_2 before its own a21o_1, so a register with its
read term uses the multiplexers of up to 8 bits and the a21o_1 of up to 7. Each instance name begins with ``spare_``. The gates' inputs are
tied and the gates are held from repair. The flip-flops are scan flip-flops on the chains, clocked from
``core_clk`` and reset by the core reset, with D tied low. They are not held, since the clock tree builder
must take them as sinks, and the chains stay within two flip-flops of each other. Three clusters stand in
the middle of the logic column at one sixth, one half and five sixths of its height, and one in the band
under each macro column, at the centroid of the flip-flops there, seven in all (3,355 um2). That puts a
cluster within 300 um of the flip-flop centroid of every unit and of every band segment, and the area ledger
leaves no room for more. The floorplan and scan check reports the count and the reach.

Timing budget
-------------

At the slow corner a core cycle of 12.5 ns leaves about 11 ns of cell and wire delay after 0.4 ns of
uncertainty, flip-flop overhead and 5% OCV, or about nine full-adder levels. The 100 MHz grade's 10 ns cycle
leaves about 8.5 ns. Multipliers of 16 by 16 bits
and wider are pipelined in two stages. A scan flip-flop costs about 0.18 ns on each path.

SRAM read data arrives about 6.9 ns into the cycle at sign-off: the falling edge at 6.25 ns plus the typical
view's access time with its 10% derate. Standard cells slow about two times from tt to ss, and the macros
have only a typical view, so the design is held to read data at about 7.3 ns, with the access time doubled.
That leaves about 4.5 ns to a capture flip-flop beside the macro, with no logic before it. At 10 ns the
falling edge comes at 5.0 ns, read data at about 5.6 ns, and with the access doubled about 6.1 ns, which
leaves about 3.3 ns. The port 0 gate delays the macro's clock by 0.33 to 0.40 ns at ss, which the clock tree
takes into its balance, so read data keeps its place in the cycle. The gate samples the select that much
ahead of the macro, and its latch needs 0.3 to 0.55 ns of setup against the macro's 0.1 ns, so the select
path has about 0.6 ns less than it had at the macro's pin. Figures that rest on the typical-only SRAM view
are estimates.

The SRAM address, mask and control pins carry a 0.04 ns slew limit that ordinary repair does not meet at
ss. Each such pin is driven by a strong driver that the flow places at the pin. That brings the mask and
control pins within the limit, but the address pins read 0.064 to 0.080 ns at ss and 0.042 to 0.051 ns at tt.
They are listed as macro pins for sign-off and held to the design's own slew limit instead, which the
constraints set at the library's default of 1.5 ns on every pin. The unused port 1 has its clock held low and its
address pins tied to a constant. Each macro takes a tie cell of its own in the free site that lies within
50 um of the most of its port 1 pins, and those pins move to it. The other pins keep the shared tie net, which
reaches them round the macro. Banks 1 and 3 sit against the core's east edge with their gap equal to the
halo, so their own tie serves only the pins on their west side. Every port 1 address pin stays listed for
sign-off with its measured slew, although none ever switches. The write-data pins, whose
nets run up to 1.5 mm along the strip, each get a buf_4 at the pin as well, so that repair does not leave them
unbuffered. The read-data capture flip-flops are fixed in the first free row beside each macro's data pins,
and their nets are kept out of repair.

The stages up to the detailed route aim the core clock at 10.5 ns, the shortest period at which the routed
cells stay within a point of the outline's 45%, and the ECO stage repairs at 10 ns. Each stage keeps its own
setup margin over the uncertainty, for what the later stages will cost:

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Stage
     - Margin
     - Reason
   * - Synthesis
     - 0.5 ns
     - wires estimated by fan-out and ideal clocks; scan adds about 0.18 ns a path; a larger margin builds
       faster adders than layout needs, at the cost of the outline's utilization
   * - Global placement
     - 1.0 ns
     - no clock tree yet; once it is built, port budgets count from the registers' mean arrival, and the
       first flip-flops of the intake chains sit up to 0.9 ns off it
   * - Detailed placement
     - 1.0 ns
     - still no clock tree
   * - Clock tree
     - 0.8 ns
     - routing and extraction are still to come, and a long net's layers are only known once it is routed.
       With 0.5 ns the pose paths into the transform lost up to 0.79 ns from here to extraction
   * - Global route
     - 0.5 ns
     - the router picks each net's layers itself, and met1 and met2 have seven times the resistance of met3
       and met4; near-critical endpoints lost up to 0.47 ns from here to extraction
   * - Detailed route
     - none
     - makes no repair; its extraction is what the earlier stages are measured against
   * - ECO
     - 0.5 ns, then 0.3 ns
     - repairs on the extracted wires at the 100 MHz grade's period, first with 0.5 ns because the nets that
       it touches are routed again, then with 0.3 ns, which the flow's extraction read more optimistic than
       sign-off's on long wires

The values stand in the flow's stage settings with their reasons. Requirement 7 is checked against them by
the stage margin script on extraction of the detailed route.

Wires are estimated with per-layer resistance and capacitance from the PDK's extraction rules, scaled by
factors fitted to extraction on this block (run *RC fit and stage margins*). The resistance comes from the
rules' resistance tables and the capacitance assumes a neighbour on the next track. Cuts take the kit's
nominal resistance in every stage.

Power
-----

Power is judged on the bench's workload run, in which firmware loads the model and index tables over the
control port and two frames are tracked, the second arriving while the first is tracked (1.93 ms at 80 MHz).
The activity comes from a zero-delay simulation of the final netlist, and the cells are taken at the typical
corner (tt, 1.80 V, 25 C). The macros' Liberty gives only their clock-pin energy, 13.8 pJ per edge of each
clock pin, so the 8 mW that the requirements take for each macro is added on top of it. The implementation
holds itself to 95 mW at 80 MHz and 102 mW at 100 MHz, as goals of its own sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Share
     - 80 MHz
     - 100 MHz
   * - SRAM macros, the requirements' 8 mW each
     - 64.0 mW
     - 64.0 mW
   * - SRAM clock pins, from their Liberty
     - 5.3 mW
     - 6.3 mW
   * - Flip-flops
     - 7.7 mW
     - 9.2 mW
   * - Clock buffers and inverters
     - 6.5 mW
     - 7.9 mW
   * - Clock gates and latches
     - 0.1 mW
     - 0.1 mW
   * - Other cells
     - 5.3 mW
     - 6.4 mW
   * - Total
     - 88.9 mW
     - 94.0 mW

Port 0 of each macro is selected on 12.6% of the workload's cycles in the point buffer, 48.4% in the model
banks, and 1.4% and 11.3% in the two index macros. Those shares set the macros' clock-pin power, which was
35.5 mW at 80 MHz with both ports clocked every cycle. The figures are from release 1.4 and are estimates,
since they rest on the macros' typical-only view.
