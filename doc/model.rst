Bit-exact model
===============

The model runs the solver exactly as the RTL does. It keeps the vector slices
in their word layout (label ``p`` in slice ``p mod 8`` at local row
``p >> 3``), does every FP32 operation in its own integer code with the
flush, rounding and NaN rules of the solver specification, and replays the
compiled schedule slot by slot. Its words therefore match the RTL bit for bit,
and the testbench compares against the files it writes. Convergence and
accuracy figures come from the model, judged by exact residuals in double
precision.

You build it with ``make model-bin``, which gives ``build/model/turini_model``
(C++17, ``-O2``, no host-specific flags). It reads the timing constants from
``rtl/params.json`` and never uses the processor's floating-point modes for a
solver result.

Commands
--------

=====================================  ==========================================
Command                                What it does
=====================================  ==========================================
``check PROBLEM SCHEDULE``             reads both files and checks the schedule
``factor PROBLEM SCHEDULE``            writes ``factor.txt`` at the problem's rho
``solve PROBLEM SCHEDULE``             runs ``--iters`` iterations at fixed rho and
                                       writes ``expect.hex``, ``solve.log``,
                                       ``solution.txt`` and ``residuals.txt``
``loop PROBLEM SCHEDULE SCENARIO``     runs the closed loop and writes
                                       ``loop.txt``
``rhscheck PROBLEM SCHEDULE``          runs ``--iters`` iterations twice and
                                       compares every word (see below)
``fpcheck``                            compares add, mul and recip with a
                                       double-precision reference
``fpeval [FILE]``                      evaluates ``OP A B [EXPECTED]`` lines
=====================================  ==========================================

Every command that reads a schedule runs all checks first and writes nothing
if one fails. Progress goes to standard output, errors to standard error.

=======================  ============================================================
Option                   Meaning
=======================  ============================================================
``--params FILE``        timing constants, default ``rtl/params.json``
``--out DIR``            output folder, default the folder of the problem file
``--iters K``            ``solve``, ``rhscheck``: iterations, default 50
``--cold``               ``loop``: start every period from zero vectors and the
                         problem's rho
``--fixed-rho``          ``loop``: no rho adaptation
``--no-delay``           ``loop``: drive the plant with the period's own solution
``--late LIST``          ``loop``: periods whose state misses the deadline (``3,7``)
``--refactor-cycles N``
                         ``loop``: the engine's run time (``REF_CYCLES``), which
                         places the swap after a rho decision, default 0
``--solve-start C``
                         ``loop``: cycle of the first phase of each solve, default
                         the state deadline plus ``5 + 6 (N + M)``
``--swaps FILE``         ``loop``, ``solve``: take rho decisions but swap only at the
                         points listed as ``swap PERIOD ITERATIONS K``, as the
                         testbench reads them from the solver's SWAP events
``--count N``            ``fpcheck``: random cases per group, default 1,000,000
``--seed S``             ``fpcheck``: random seed, default 1
=======================  ============================================================

======  ===================================================================
Status  Meaning
======  ===================================================================
0       success
1       bad command line
2       an input file is missing or rejected (format, count, consistency)
3       the schedule breaks a segment, port, hazard, order or slice
        program rule, or a cycle figure differs from the replay
4       ``fpcheck``, ``fpeval`` or ``rhscheck`` found a mismatch
5       an output file cannot be written
======  ===================================================================

The make rules ``$(BUILD)/cases/%/factor.txt`` and
``$(BUILD)/cases/%/expect.hex`` run ``factor`` and ``solve`` on a case folder.
``MODEL_ITERS`` sets the iterations in ``expect.hex`` (default 4, so the
testbench run stays short).

Schedule checks
---------------

The readers follow the tool-file rules strictly. An unknown record, a missing
record, a second copy of a record and a count that does not match are
rejected with the file and line. The model then checks the schedule against
the problem:

* The labels fit the slice layout, variable rows below equality rows in each
  slice, and the ``slice`` records count them.
* Every slot follows from the gaps, ``slots`` is the last slot plus one, and
  every lane's backward wait is ``T - 1 - t_last`` (``T`` for an empty lane).
  The ``stat`` records are only printed.
* Every entry of L is below the diagonal in elimination order, appears once,
  and has the K table value of its G entry (index 0 where K is zero). Every
  entry of G is covered, and the pattern holds all fill that the elimination
  order creates.
* Each accumulator phase of a lane runs whole segments of one row, each ending
  in a close.

The replay then lists every access of every entry at its memory cycle, in
both directions, and checks the port and hazard rules of the solver
specification (section "Port timing"). A slice has one operand-read, one
row-read and one write port per cycle. The model also checks the data order
that the rules leave to the compiler: in the forward solve no entry reads
``w[j]`` before every segment of row ``j`` has closed, and in the backward
solve no close reads ``w[i]`` before every update of ``w[i]`` is done. A
violation stops the run with status 3 and names the direction, both lanes,
their slots and labels, for example::

   schedule rejected: backward hazard on w[0]: lane 0 slot 0 (backward slot
   30) label 4 col 0 accesses it in cycle 37, lane 0 slot 3 (backward slot
   27) label 5 col 0 in cycle 42

Slice programs
~~~~~~~~~~~~~~

The model then replays the backward phase of every slice with its own code.
It takes the ready cycles and the crossbar's row reads and writes from the
backward replay, decodes the ``prog`` words of the schedule, and fails with
status 3 in these cases:

* A word has a wrong kind or last-entry bit, lists a local row twice or sets
  bits above the start field.
* A row starts before it is ready, a memory 1 read of a row meets a crossbar
  row read, or a row starts inside the units of the row before it.
* A word differs from the program that the rules of the vector engine chapter
  give.
* The crossbar, an engine row and the copy unit use the memory 1 read,
  memory 3 read, memory 3 write or ``w`` write port of a slice in the same
  cycle. The copy unit is run cycle by cycle as the vector engine chapter
  describes.
* A ``cycles`` record differs from the model's own figure. The model computes
  the forward, scale, right-hand side and reduction phases from
  ``rtl/params.json`` and the slice counts, the backward phase from its
  replay, and the iteration from these.

For example::

   schedule rejected: slice 5 program entry 1 (label 21, unit 37) starts
   before its row is ready: reads w in cycle 263, the last crossbar access
   ends in cycle 268

Solve at fixed rho
------------------

``solve`` factors K at the problem's rho, starts cold, and runs exactly
``--iters`` iterations without the termination test or rho adaptation. Each
iteration runs the forward solve, the scale, the backward solve and the
update of every row in the order of the specification, with entries executed
in slot order, then lane order. The update also forms the next ``b`` and
writes it to words 0, 4 and 13. ``expect.hex`` carries the cycles per
iteration copied from the schedule's ``cycles iteration`` record.

The model keeps a flag that says whether ``b`` in the slices is valid. A
cold start, a swap of rho and the start of every solve clear it, and an
iteration that finds it clear runs the right-hand side phase first. ``solve``
therefore starts with the right-hand side phase, and ``loop`` runs one after
it has written ``h`` and ``l`` for each period.

``rhscheck`` shows that a carried ``b`` gives the same result. It runs two
solvers side by side for ``--iters`` iterations. One carries ``b`` from the
previous iteration, the other forms it again at the start of every iteration.
A third of the way through, both swap rho by one step, and two thirds of the
way through, both start a new solve with the predicted state in ``h``. After
every iteration the norms and all 16 words of every row must be equal, or
the command stops with status 4 and names the first word that differs.

=================  ===========================================================
File               Content
=================  ===========================================================
``expect.hex``     testbench expectation, format in the tool-files chapter
``factor.txt``     L per lane entry and D^-1 per label (``factor`` only)
``solve.log``      norms of every iteration (hex and decimal), the converged
                   flag and the exact residuals
``solution.txt``   ``var i x z v x_decimal`` and ``eq e lambda lambda_decimal``
                   in natural order
``residuals.txt``  residuals of the last iterate, and the first iteration that
                   met the termination test
=================  ===========================================================

The residuals are computed in double precision from the problem's own G,
never from the tracked products:

==================  ========================================
Name                Value
==================  ========================================
``eq_res_x``        max over rows of ``|G x - h|``
``eq_res_z``        max over rows of ``|G z - h|``
``bound_viol_x``    max over variables of ``lo - x`` and ``x - hi``
``dual_res``        max over variables of
                    ``|E x + l + v + G' lambda|``
==================  ========================================

Compare ``solution.txt`` with an independent double-precision solution of the
same QP to judge accuracy.

Closed loop
-----------

``loop`` runs the periods of a scenario. In each period it does the
following, in this order:

1. Shift the trajectory window (from the second period on) as described
   below.
2. Form ``l = -E r`` for every predicted state. The model flips the sign of
   ``mul(E, r)``, which equals ``mul(-E, r)`` bit for bit. Input and
   input-step rows keep the problem's ``l``.
3. Round the plant state to FP32 (nearest even, with flush) and write it into
   the rows ``x_0 = x_meas`` of ``h``. Write the command that is running into
   the rows ``u_0 - du_0 = u_prev``.
4. Iterate until the termination test passes or the solve window is used up.
   The right-hand side phase before the first iteration and after every swap
   of rho costs ``rhs + phase_gap`` cycles of the window, and each iteration
   costs ``cycles iteration``, from ``rtl/params.json`` and the schedule.
5. Take ``u_0`` from ``z`` of the last complete iteration, flagged
   unconverged if the test never passed.
6. Step the plant once in double precision.

The plant runs on the period timeline. The command solved in period ``p``
loads into the PWM at cycle 0 of period ``p + 1``, so the plant moves through
period ``p`` with the command already running. ``--no-delay`` instead drives
it with the period's own result, which is the textbook MPC loop.

A period is invalid, and the running command is held, when its state is late
(``--late``) or when no iteration fits in the solve window. A held command is
written into ``h`` for the next solve like any other. Factor faults and ADC
sample sets are outside the model.

The window holds ``H + 1`` reference steps and starts with steps 0 to ``H``.
Steps from ``H + 1`` on reach the ahead FIFO at their ``commit`` period, or in
time (period ``step - H``) when the scenario has no ``commit`` record. Commits
must come in step order. At each period boundary the window drops its first
step and takes the next committed step. If none is waiting it repeats its last
step, raises the underrun flag and counts a missed step. Each missed step
discards one later committed step, so the step taken in period ``p`` is always
step ``p + H`` or a repeat. The FIFO capacity is not modelled, and the summary
reports its peak occupancy instead.

Rho adapts as in the solver specification (section "Rho adaptation"). The
decision follows the termination test of an iteration, so a converged
iteration never changes rho. The model takes these choices where the
specification is silent:

* The adaptation counter runs on across periods and is reset only by a cold
  start. With the default interval of 25 and about 14 iterations per period at
  full size, a counter that restarts every period would never adapt.
* The model refactors at once, so the new rho and factor take effect at the
  next iteration boundary after the decision and no decision finds a
  refactorization pending. Factors are kept per rho, since each one depends
  only on rho.
* The spare plane and the spare ``D^-1`` copy become active at each change,
  as in the RTL. Word 14 (the ``D^-1`` check bits) is not computed.

``--cold`` clears ``x``, ``z``, ``v``, ``lambda``, ``g`` and ``t`` and returns
to the problem's rho before every period, to measure what the warm start
saves.

``loop.txt`` has one line per period:

=============  ============================================================
Column         Content
=============  ============================================================
period         period number from 0
iters          complete iterations
converged      1 when the termination test passed
valid          0 for a held command
underrun       1 when the window repeated its last step
step           reference step at the end of the window
rho_k          rho exponent after the period
prim, dual     norms of the last iteration (FP32 hex, 0 without one)
eq_res_x       ``max |G x - h|`` of the last iterate
dual_res       ``max |E x + l + v + G' lambda|`` of the last iterate
command        ``M`` words of the command loaded at the next period
state          ``N`` words of the measured state
=============  ============================================================

FP32 self-check
---------------

``fpcheck`` compares add, mul and recip with a reference that computes in
host double precision and rounds once more to FP32 with the same flush rules.
The second rounding is harmless because 53 >= 2 x 24 + 2. The cases are all
pairs of edge operands, random bit patterns, sums with close exponents and
cancellation, sums and products near 2^-126, products near overflow,
products ending in exact ties, and reciprocals near both ends of the range.
The run fails if any result differs or if no product below 2^-126 rounded up
to the smallest normal number, because then the subnormal boundary was not
reached.

``fpeval`` reads lines ``OP A B`` with 8-digit hex operands, where ``OP`` is
``add``, ``sub``, ``mul``, ``recip``, ``abs``, ``lt``, ``le`` or ``eq``
(``recip`` and ``abs`` ignore ``B``), or ``clamp Y LO HI``. It prints one
result word per line. Comparisons print 1 or 0. When a line carries one more
word, that word is the expected result, and a mismatch is marked and gives
status 4. Text after ``#`` is ignored.
