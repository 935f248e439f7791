Solver specification
====================

The solver runs the alternating direction method of multipliers (ADMM) on the
linear MPC problem of "An Embedded Scalable Linear Model Predictive
Hardware-based Controller using ADMM" (section III, "Model Predictive Optimal
Control"), with separate lower and upper bounds on every decision variable.
This chapter fixes every number and rule that the RTL, the bit-exact model and
the schedule compiler must share. The timing constants live in one file,
``rtl/params.json``, which the compiler reads directly and from which
``tools/gen_params.py`` writes ``rtl/gen/solver_params.vh``.

Problem
-------

The plant has ``N`` states and ``M`` inputs, ``x(k+1) = A x(k) + B u(k)``, and
the horizon has ``H`` steps. The decision vector holds, in this natural order:

==========  ===============  ==============================
Block       Count            Meaning
==========  ===============  ==============================
x_0..x_H    N (H + 1)        predicted states
u_0..u_H-1  M H              inputs
du_0..      M H              input steps
==========  ===============  ==============================

The cost is ``1/2 chi' E chi + l' chi`` with a diagonal ``E`` built from the
weights Q (states), P (inputs) and S (input steps), and ``l = -E r``, where
``r`` is the reference trajectory over the horizon (zero for inputs and input
steps). The equality rows ``G chi = h`` are, in this natural order:

=================================  =========  ===========================
Rows                               Count      Right-hand side h
=================================  =========  ===========================
x_0 = x_meas                       N          measured state
x_k+1 - A x_k - B u_k = 0          N H        0
u_0 - du_0 = u_prev                M          command now running
u_k - u_k-1 - du_k = 0, k >= 1     M (H - 1)  0
=================================  =========  ===========================

Every variable ``i`` has its own bounds ``lo_i <= chi_i <= hi_i``; an
unbounded side is written as -inf or +inf. The KKT system has
``n = 2 N (H + 1) + 3 M H`` rows, which is exactly 1,024 for N = 8, M = 4,
H = 36. The KKT row index in natural order is ``k = i`` for variable ``i`` and
``k = nvar + e`` for equality row ``e``.

Before every solve, the first ``N`` entries of ``h`` must hold the measured
state, and the ``M`` entries of the rows ``u_0 - du_0 = u_prev`` (equality rows
``N (H + 1)`` to ``N (H + 1) + M - 1``) the command that is actually running at
the PWM outputs, including a command that was held after a missed deadline.
Otherwise the input-step limit is applied to a stale command.

ADMM iteration
--------------

The bound rows are eliminated, so the KKT matrix is

::

   K(rho) = [ E + (sigma + rho) I    G'               ]
            [ G                      -(1/rho_e) I     ]      rho_e = 2^10 rho

K is quasi-definite, so ``K = L D L'`` exists for any symmetric ordering,
with ``L`` unit lower triangular in elimination order. Rho, sigma, the
tolerances and the adaptation thresholds are powers of two. Alpha is any
FP32 value, and beta = 1 - alpha is written separately.

Each iteration has four phases (2 to 5 below), and a solve starts with a
right-hand side phase (1). The update of every row and the right-hand side of the
next iteration run under the backward solve on the vector slices, as the
chapter on the vector engine describes, together with the exact operation
order of every row. In the formulas of that chapter ``add``, ``sub`` and
``mul`` are the FP32 operations of the next section, ``sub(a, b)`` is
``add(a, -b)`` with the sign of b flipped exactly, and the operand order is
the one written. The result of every line is a stored FP32 value.

1. Right-hand side, before the first iteration of a solve and after a swap
   of rho. For a variable row::

      b = sub(add(sub(mul(sigma, x), l), mul(rho, z)), v)

   For an equality row::

      b = sub(h, mul(lambda, rho_e_inv))

   ``b`` is written to both copies of ``w`` and to the ``b`` word of the row.
   At the end of every iteration the engine forms the same ``b`` from the
   updated values, so later iterations start from it directly.

2. Forward solve ``L y = b`` on the solve lanes (see the schedule section).

3. Diagonal scale, for every row: ``w = mul(w, dinv)`` with the active
   ``D^-1`` copy.

4. Backward solve ``L' x = y`` on the solve lanes, and the update of each
   row as soon as its ``x`` is final. ``g`` tracks ``G' lambda`` and ``t``
   tracks ``G x``. They follow from the KKT rows
   (``G x~ = h + (nu - lambda)/rho_e`` and
   ``G' nu = b - (E + (sigma + rho) I) x~``) and are blended with beta, so no
   sparse product is needed and their rounding error decays. They measure
   what the solve claims, so accuracy figures come from the model's exact
   residuals, never from these words.

5. Reduction. The primal norm is the maximum of ``prim`` over all rows and
   the dual norm the maximum of ``dual`` over variable rows. The maximum is
   taken on the magnitude bits as unsigned integers, so it is exact and the
   order of the eight-way tree does not matter. The solve has converged when
   ``prim_norm <= eps_prim`` and ``dual_norm <= eps_dual``.

``clamp(y, lo, hi)`` is: if ``y < lo`` then ``y = lo``; then if ``y > hi``
then ``y = hi``, with the comparisons below. ``abs`` clears the sign bit.

Warm start keeps ``x``, ``z``, ``v``, ``lambda``, ``g`` and ``t`` from the
previous solve, unshifted. A cold start sets them to +0.

FP32 arithmetic
---------------

Every operation is IEEE 754 binary32 with these rules, applied in the RTL and
written out in the model's own integer code:

* Round to nearest, ties to even. Multiply and add round separately.
* Subnormal operands are read as zero with their sign. This applies to every
  operand of add, mul, comparisons and clamp, including values loaded by the
  host (a lower bound of 1.0e-39 acts as +0).
* Tininess is detected after rounding. The exact result is rounded to 24
  significant bits with unbounded exponent. If the rounded magnitude is below
  2^-126 the result is zero with the sign of the exact result, otherwise it
  is kept. A product just below 2^-126 that rounds up to 2^-126 is therefore
  the smallest normal number, not zero.
* An exact zero sum is +0, except that (-0) + (-0) = -0.
* Overflow gives infinity with the sign of the result.
* Any NaN operand, inf - inf and 0 x inf give the canonical quiet NaN
  0x7FC00000.
* Comparisons are IEEE ordered comparisons after the operand flush, so
  -0 equals +0 and any comparison with NaN is false.
* The reciprocal ``recip(d)`` is the correctly rounded 1/d with the same
  flush of operand and result. recip(+-0) is +-inf.

Factor store
------------

Each solve lane owns a 2,048-entry slice of the factor store in three planes.
Entry ``e`` of lane ``l`` has the same address in all three.

======================  =====  ===========================================
Structure field         Bits   Meaning
======================  =====  ===========================================
col                     9:0    column label j of L (the operand)
row                     19:10  row label i of L
close                   20     last entry of a segment
gap                     26:21  idle slots before this entry, 0 to 63
kidx                    36:27  K value table index of K_ij, 0 for fill
======================  =====  ===========================================

An entry with ``row == col`` is a filler. It takes one slot, touches no port
and changes no lane state. The L planes A and B hold the FP32 value of
``L_ij`` of the entry. Both planes and the structure plane carry SECDED. A
solve lane uses no L value of a filler and does not check its L words, so
they need not be written and whatever they hold raises no ECC event.

SECDED code
~~~~~~~~~~~

For ``k`` data bits (37 for structure, 32 for values), data bit ``m`` gets
position ``pos(m)``, the (m+1)-th integer from 3 upward that is not a power of
two (3, 5, 6, 7, 9, ...). Check bit ``c_b`` (b = 0..5) is the XOR of every
data bit whose position has bit ``b`` set. Check bit ``c_6`` is the XOR of all
data bits and ``c_0..c_5``. The stored word is ``{c_6..c_0, data}``, 44 bits
for structure and 39 for values.

On a read the syndrome ``s`` is the recomputed ``c_0..c_5`` XOR the stored
ones, and ``p`` is the XOR of every stored bit. ``p = 1`` with ``s = pos(m)``
corrects data bit m. ``p = 1`` with ``s`` a power of two, or ``s = 0``, is a
check-bit error and the data is used as read. Both count as a corrected
error. ``p = 0`` with ``s != 0``, or ``p = 1`` with any other ``s``, is a
double error.

Vector slices
-------------

KKT row labels are chosen by the compiler. Label ``p`` lives in slice
``p mod 8`` at local row ``p >> 3``. In each slice the variable rows take
local rows ``0 .. nv_s - 1`` and the equality rows
``nv_s .. nv_s + ne_s - 1``. The words of a local row, the D^-1 check bits
and the slice program are laid out as the vector engine chapter gives. A host
write of word 0 or word 4 writes both copies of w. The scale phase reads the
active copy of ``D^-1`` through SECDED, a host read of either copy goes
through it too, and the events are counted like the L planes. Without it a
single upset in a pivot gives a wrong solution whose tracked residual still
reads zero.

Schedule
--------

The compiler orders K (nested dissection over the horizon stages, then
minimum degree inside blocks), builds the elimination tree and the pattern of
L, gives each row its etree level (height), cuts rows into segments and packs
the segments onto lanes. Every lane reads its own entry stream, one entry per
slot, all lanes in lockstep.

Accumulator phases
~~~~~~~~~~~~~~~~~~

The adder latency is 3 cycles, so slot ``t`` of a stream belongs to
accumulator phase ``t mod 3``. All entries of one segment must lie in one
phase of one lane, and no entry of another segment may lie between them in
that phase. Fillers may. Each phase therefore runs its own sequence of
segments.

Forward solve
~~~~~~~~~~~~~

The first non-filler entry of a phase, and the first after a close in that
phase, starts a segment with ``s = mul(L_ij, w[j])``. Each later entry of the
segment does ``s = add(s, mul(L_ij, w[j]))``. In the phase slot after the
close entry, the adder computes ``w[i] = sub(w[i], s)``. The entry in that
slot, if any, starts a segment and does not use the adder. When a row is cut
into several segments their subtractions are applied in slot order.

Backward solve
~~~~~~~~~~~~~~

The stream is read in reverse, and backward slot ``u = T - 1 - t``, where
``T`` is the common stream length (the largest last slot of any lane plus
one). Lane ``l`` therefore waits ``T - 1 - t_last(l)`` slots before its first
backward entry, and after each entry it waits that entry's gap. A close entry
reads ``x_i = w[i]`` into the register of its phase. Every entry of the
segment, the close entry included, does ``w[j] = sub(w[j], mul(L_ij, x_i))``.

Port timing
~~~~~~~~~~~

Times are cycles after the slot, at the slice memory. A write at cycle ``m``
is seen by a read at cycle ``m + 1`` or later.

========  =============================  =======  =========
Solve     Access                         Port     Cycle
========  =============================  =======  =========
forward   read w[j], every entry         operand  t + 4
forward   read w[i], close entry         row      t + 10
forward   write w[i], close entry        row      t + 18
backward  read w[i], close entry         row      u + 4
backward  read w[j], every entry         operand  u + 7
backward  write w[j], every entry        operand  u + 15
========  =============================  =======  =========

The compiler guarantees, and the model checks on replay:

* Ports. In one slot no two lanes read the same slice on the operand port,
  and no two close entries have row labels in the same slice. This also keeps
  writes apart, since every write is one of those accesses delayed by a fixed
  number of cycles.
* Hazards. For two entries that touch one element of w, at least one of them
  writing it, every access of the earlier entry (by slot, then by lane) is at
  least one cycle before every access of the later one. In slot distances
  this is 15 from a forward close to a read of the same element, 9 between
  two closes of one row, 9 between two backward updates of one element and
  12 from a backward update to the close read of that element. The rule holds
  in both directions, because the backward stream is the forward one
  mirrored. A schedule that breaks it in either direction is rejected.
* Capacity. Entries plus fillers of one lane, at most 2,048. A gap longer
  than 63 slots takes a filler.

The model executes entries in slot order, then lane order, which the rules
make equal to the RTL's order.

Cycles per iteration
~~~~~~~~~~~~~~~~~~~~

The compiler computes the cycles of one iteration from the schedule, its
replay of the slice programs and the constants in ``rtl/params.json``, with
the formulas of the vector engine chapter. The testbench compares it with the
figure the sequencer measures (``ITER_CYCLES``). The constants are set in
``rtl/params.json`` by the RTL that implements them, and a tool that finds
one of them zero must stop with an error.

Rho adaptation
--------------

Rho is ``2^k`` with ``k`` between ``k_min`` and ``k_max``, which you write
with the adaptation interval and threshold ``th`` into ``RHO_RANGE`` and
``ADAPT`` (interface chapter). The sequencer counts every iteration that
ends without converging, across runs, and clears the count on a core reset
and on a write of ``ADAPT``. When the count reaches a multiple of
``adapt_interval`` it takes a decision in the cycle that ends that
iteration, from the unbiased exponents ``e_p`` and ``e_d`` of ``PRIM_NORM``
and ``DUAL_NORM`` of the iteration (bits 30:23 less 127, so a zero norm
counts as -127) and ``d = e_p - e_d``:

* if ``d >= 2 th``, the new ``k`` is ``min(k + (d >> 1), k_max)``,
* else if ``d <= -2 th``, it is ``max(k - ((-d) >> 1), k_min)``,
* otherwise ``k`` stays.

The current ``k`` is the exponent of ``RHO``. No decision is taken while a
refactorization is pending (``STATUS.REFACTORING``), while
``REFACTOR_REQ`` or ``STRUCT_FAULT`` is set, while ``REF_ROWS`` is 0, or
after an iteration that set ``FACTOR_FAULT``, but the count goes on. A decision for a new ``k`` starts a refactorization of
``K(2^k)`` into the spare plane and the spare ``D^-1`` copy. The iterations
go on at the old rho until the swap, which changes rho, rho_inv,
rho_e_inv, c and the planes together at the first iteration boundary after
the engine has finished, or at once while the solver is not iterating. The
iteration after a swap begins with the right-hand side phase. The interface
chapter ("Refactorization control") gives the cycle rules.

The model's closed loop (``turini_model loop``) applies the same rule. It
keeps the decided ``k`` pending and changes rho only at a swap point, which
it takes in one of two ways:

==========================  ==============================================
Option                      Swap point
==========================  ==============================================
``--refactor-cycles N``     The model counts cycles from the first phase
                            of each solve (``--solve-start C``, default
                            ``8,197 + 6 (N + M)`` as the microarchitecture
                            chapter derives it) with the compiler's
                            iteration and right-hand side lengths. The
                            engine's ``done`` comes ``N + 2`` cycles after
                            the decision cycle, and the swap is at the
                            first iteration end after it, or before the
                            first iteration of the first solve whose first
                            phase starts after it. ``N`` is ``REF_CYCLES``
                            of a run that overlaps iterations, which is
                            longer than that of a run on an idle solver,
                            and 0 if not given.
``--swaps FILE``            Lines ``swap PERIOD ITERATIONS K``, in order:
                            the swap took place after ``ITERATIONS``
                            iterations of the solve of period
                            ``PERIOD`` (0 before its first iteration, or
                            while idle before it), to ``2^K``. The model
                            fails with exit status 4 if ``K`` is neither
                            its pending decision nor, with none pending,
                            its current ``k`` (a refactorization at the
                            current rho). The loop also fails if a swap
                            point lies after its last period.
==========================  ==============================================

A testbench that compares a run with a rho change takes the swap points
from the SWAP events of the RTL (bits 31:16 and 15:8, and the period of the
run), gives them to the model with ``--swaps``, and checks separately that
each swap took place at the first iteration end after the engine's
``done``, or at once while idle. The solve command takes the same file as
``--swaps`` with period 0 and a rho decision at every ``adapt_interval``
iterations, so that STEP and START runs can be compared word for word.
The swap point is a value the model cannot derive, because the model has no
cycle model of the engine, but everything after it is bit-exact.

Refactorization
---------------

The engine computes ``L`` and ``D^-1`` of ``K(rho)`` row by row in elimination
order (up-looking). Indices below are positions in elimination order, and
``P(k)`` is the pattern of row ``k`` of L. For row ``k``:

1. For each ``j`` in ``P(k)``, ascending: ``s = K_kj`` (+0 for a fill
   position), then for each ``m`` in ``P(j)`` that is also in ``P(k)``,
   ascending, ``s = sub(s, mul(L_jm, y_m))``. Then ``y_j = s``.
2. For each ``j`` in ``P(k)``: ``L_kj = mul(y_j, dinv_j)``.
3. ``s = K_kk``, then for each ``j`` in ``P(k)``, ascending,
   ``s = sub(s, mul(L_kj, y_j))``. Then ``dinv_k = recip(s)``.

The diagonal ``K_kk`` is ``add(E_kk, c)`` for a variable row and
``-rho_e_inv`` for an equality row. The model writes this order out in code,
and the refactorization engine follows it, so the engine's factor is
bit-exact with the model's at every rho. For bring-up you can also load the
model's factor directly (interface chapter, "Loading a factor").

Accuracy
--------

The command ``u_0`` sets the PWM compare values, whose range is 0 to 5,000
counts (see the motor I/O chapter). One count of input ``m`` is therefore
``(hi_m - lo_m) / 5000`` in the units of the problem, where ``lo_m`` and
``hi_m`` are the bounds of that input, which is 3.5e-4 to 4.5e-4 for the test
cases. The accuracy bar, against the double-precision optimum of the same QP
(``tools/dpref.py``, osqp refined by a direct KKT solve), is:

========  ===================================================================
Value     Bar
========  ===================================================================
``u_0``   input ``m`` within one count of input ``m``
``z``     every variable within one count of the input with the narrowest
          range
========  ===================================================================

The bar on ``z`` applies to every variable because the termination test does
not know which rows hold ``u_0``. It must hold at termination in every valid
period of the closed loop. After 2,000 iterations the model reaches 1e-5,
about 0.03 count, which is the floor that FP32 arithmetic sets.

The termination test uses the tracked norms. The exact primal residual
stays within 1.3e-6 of the tracked one at every rho, but the exact dual
residual can exceed the tracked dual norm by the drift ``|g - G' lambda|``,
which grows with rho: about 5e-5 at rho = 2^-3, 4e-4 at rho = 1 and 3e-2 at
rho = 2^6. From rho = 2^1 on the drift alone reaches eps_dual = 2^-10, so the
test is sound only for rho below about 2^0. A check pass that forms ``G x``
and ``G' lambda`` exactly from the K values after every tracked pass, and the
other findings of the study, are in ``runs/accuracy.md``. With that pass, a
warm start that clears ``v``, ``lambda`` and ``g`` each period and
eps_prim = eps_dual = 2^-11, both full-size cases meet the bar in every
period of their scenarios in 13 or 14 iterations. The check pass is
specified there but not built, and the present tolerances are 2^-10.
