Problem generator and schedule compiler
=======================================

A test case starts as a short definition in ``tests/cases/NAME.json``.
``tools/qpgen.py`` turns it into the MPC problem and a closed-loop scenario,
``tools/schedc.py`` orders the KKT matrix and packs the factor onto the solve
lanes, the model computes the factor values, and ``tools/mkload.py`` writes
the register writes that load the case into the testbench. The file formats
are those of the tool files chapter, and every timing constant is read from
``rtl/params.json``.

======================================  ==================================
Command                                 Result in ``build/cases/NAME/``
======================================  ==================================
``make case-NAME``                      ``problem.txt``, ``scenario.txt``,
                                        ``schedule.txt``
``make build/cases/NAME/load.hex``      ``load.hex``, after the model has
                                        written ``factor.txt``
``make cases-small``                    every case not named ``full_*``
                                        or ``reject_*``
``make cases-full``                     the ``full_*`` cases (outside CI)
``make sched-check``                    compiles the small cases and
                                        re-verifies each schedule with
                                        the independent checker
``make sched-reject``                   fails unless every ``reject_*``
                                        case is refused
``make params-vh``                      ``rtl/gen/solver_params.vh``
======================================  ==================================

You can compile against another parameter file with
``make SCHED_PARAMS=FILE ...``.

Case definitions
----------------

A case file is a JSON object. Scalars apply to every state or input, lists
give one value each, and ``null`` in a bound list means an unbounded side.

==================  ==========================================================
Field               Meaning
==================  ==========================================================
``states``          N
``inputs``          M
``horizon``         H
``plant``           ``kind`` is ``masses`` (a damped chain of N/2 masses with
                    one force per input, held for ``dt``) or ``random`` (a
                    seeded matrix scaled to spectral ``radius``, with
                    ``density`` and ``b_density``). ``seed`` fixes the plant.
                    ``drop_a`` and ``drop_b`` zero that many of the smallest
                    entries of A (off the diagonal) and B to thin the pattern.
``weights``         ``q``, ``q_terminal`` (defaults to ``q``), ``p``, ``s``
``bounds``          ``x_lo``, ``x_hi``, ``u_lo``, ``u_hi``, ``du_lo``,
                    ``du_hi``
``start``           ``x`` and ``u``, the measured state and running command
``reference``       ``kind`` ``steps``: the target is ``levels[i] * pattern``,
                    moving to the next level every ``every`` periods
``periods``         P
``late_commits``    list of ``[period, step]`` written as ``commit`` records
``admm``            ``rho_k``, ``rho_k_min``, ``rho_k_max``, ``sigma_k``,
                    ``alpha``, ``eps_prim_k``, ``eps_dual_k``,
                    ``adapt_interval``, ``adapt_th`` (the ``_k`` fields are
                    exponents of two)
==================  ==========================================================

The generator rounds every number to FP32 once, with the solver's rounding
rules. The plant is checked for stability after rounding, and a case whose
rounded A has a spectral radius of 1 or more is refused. Beta is
``sub(1, alpha)``. The linear term is ``l = mul(-E, r)`` for every variable,
with ``r`` zero for inputs and input steps, so a zero reference gives -0.
The bounds of ``x_0`` are always -inf and +inf, because ``x_0`` is fixed by
the measured state and a bound on it could make the problem infeasible.

Names carry meaning for the make rules. A ``full_*`` case is full size and
runs outside CI, and a ``reject_*`` case must be refused by the compiler.

=====================  =======  =======  ================================
Case                   Rows     L nnz    Purpose
=====================  =======  =======  ================================
``small_n2m1h4``       32       80       smallest closed loop
``small_n4m2h8``       120      616      random plant, asymmetric bounds
``underrun_n2m1h4``    32       80       late commits for the ahead FIFO
``full_n8m4h36``       1,024    14,478   row limit, mass chain
``full_n9m3h37``       1,017    15,355   store limit (15,360 off-diagonal)
``reject_overflow``    1,006    16,753   more entries than the store holds
=====================  =======  =======  ================================

With a dense plant at N = 8, M = 4, H = 36 the factor has 14,478
off-diagonal entries, so the row limit and the factor limit cannot both be
reached with one horizon. ``full_n9m3h37`` therefore takes a denser stage
(N = 9, M = 3) and drops four entries of A to land 5 entries under 15,360.

Schedule compiler
-----------------

::

   tools/schedc.py compile problem.txt -o schedule.txt [--params FILE] [--leaf-stages K] [--effort E]
   tools/schedc.py check schedule.txt [--problem problem.txt] [--params FILE]

The compiler works in five steps.

1. Ordering. The horizon is split at its middle stage, and the rows of that
   stage that couple to the next stage (the states and inputs) become the
   separator. Both halves are split again until a block holds ``K`` stages
   (``--leaf-stages``, default 1). Rows are then eliminated by minimum degree,
   and a block becomes eligible only when all blocks below it are done.
2. Symbolic factor. The elimination tree, the row patterns of L and the
   level (height) of every row are computed from the ordering.
3. Labels. Each slice gets the same number of variable and equality rows
   (within one), and rows are handed out in elimination order to the slice
   with the least operand load so far, so the columns of L spread evenly over
   the operand ports.
4. Packing. Slots are filled one at a time. Every lane runs three accumulator
   phases, and a phase that has opened a segment keeps it until the close.
   A column becomes ready 15 slots after the last close of its row, the
   closes of one row are at least 9 slots apart and so are two entries of one
   column (the backward update rule). A ready column is offered first to the
   earliest row in elimination order that uses it, and to any row after
   18 slots. When a segment places an entry, the compiler reserves the next
   entry of the same row for the same phase 3 slots later, together with its
   operand port, or closes the segment if none is free. While fewer than 128
   entries are ready, a segment can wait up to 6 slots for its next entry
   instead of closing, which keeps the top-level rows at one close each.
   Free accumulators take the row with the longest dependent chain, plus 5
   slots for each entry the row still has. A lane that has reached
   ``store_depth`` (fillers included) takes no further segment.
5. Encoding. Gaps longer than 63 slots get filler entries and K values are
   replaced by table indices.
6. Slice programs. Every slice's rows are listed and given start units by
   the rules of the vector engine chapter, the engine and the copy unit are
   replayed to find the backward phase length, and the cycle count is
   computed.

Step 4 runs once for each of six settings of its weights (``TUNINGS`` in
``tools/schedc.py``), and the shortest stream is kept. ``--effort E`` tries
only the first ``E`` settings. The full-size cases compile in about 25 s
with all six and in about 5 s with one, and the first setting alone gives a
stream about 1% longer.

All distances above follow from the port timing in ``rtl/params.json``, so a
change of pipeline offsets changes the packing without code changes.

A lane with no entries has ``count 0`` and ``wait 0``.

Report
~~~~~~

The compiler prints its progress as it runs:

===============================  =============================================
Line                             Meaning
===============================  =============================================
``problem``                      N, M, H, rows
``K value table``                distinct off-diagonal values of K
``factor``                       off-diagonal and total nonzeros of L (total
                                 counts the unit diagonal once per row), etree
                                 levels
``labels``                       rows per slice, operand load per slice
``packing trial``                ``T`` of each setting, or why it failed
``packing``                      segments, ``T``, entries per lane including
                                 fillers (min and max), fillers
``slots per solve``              ``T`` against the balanced entries per lane,
                                 which is a lower bound on ``T``
``cycles``                       every phase and the iteration, by the
                                 formulas of the vector engine chapter
``cycles backward``              the backward phase and how far the engine
                                 and the copy unit run past the crossbar's
                                 last write
``iterations``                   iterations that fit in
                                 ``solve_deadline - state_deadline`` after
                                 one right-hand side phase
===============================  =============================================

Errors
~~~~~~

Every error is one line on standard error. A refused problem leaves no
``schedule.txt``, because the file is removed before compiling and written
only at the end.

====  ==================================================================
Exit  Meaning
====  ==================================================================
0     schedule written, or the checked schedule passes
1     rejected (rows over ``rows_max``, more entries than the store, a
      lane over ``store_depth``, a slice over ``slice_rows``, more than
      1,023 K values, a row start beyond the program word's 13-bit
      field), or the checker found violations
2     bad command line, unreadable or malformed input, a record the
      reader does not know, or an engine figure (``grid``, units,
      ``length``, ``b_write``, ``w_write``), a right-hand side or scale
      figure, ``phase_gap`` or ``reduction`` that is zero in the parameter
      file
====  ==================================================================

Checker
~~~~~~~

``schedc.py check`` re-reads a written schedule with its own parser and
tests it against the rules of the solver specification, without using the
compiler's code. It checks the tables (labels against the slice counts,
elimination order, K table), capacity, gaps and slots, the segment and phase
rule, both ports, the forward and backward hazards by replaying the memory
cycles of every access, the order of reads after closes, the slice programs,
the cycle figures and the report figures. For the slice programs it decodes
every written word and checks the listing order, the kind and last-entry
bits, the ready and memory 1 rules, that no earlier grid unit was legal, and
the backward length from its own replay of the copy unit. With ``--problem`` it also eliminates the KKT
pattern in the written order and compares the entries and their K values
with the result. It prints one line per check and exits with 1 on any
violation, listing up to 20 of each kind.

Load image
----------

::

   tools/mkload.py problem.txt schedule.txt factor.txt -o load.hex [--params FILE] [--max-iter N] [--k-table]

The writes come in this order: every structure entry (high word, then low
word), L plane A, the slice rows in slice and local-row order (every word
except the check bits in word 14, with D^-1 in both copies, the cold-start
words at +0 and the slice program in word 15), and the solver registers.
``SIGMA_PLUS_RHO`` is ``add(sigma, rho)``, ``RHO_E_INV`` is
``2^(-10 - rho_k)`` and ``CONFIG`` selects plane A and D^-1 copy 0.
``BWD_CYCLES``, ``SCALE_CYCLES`` and ``RHS_CYCLES`` are the schedule's
``backward``, ``scale`` and ``rhs`` cycle figures. ``MAX_ITER`` is the
number of iterations that fit in the solve window after one right-hand side
phase unless you give ``--max-iter``. The make rule passes the model's iteration count
(``MODEL_ITERS``), so ``load.hex`` and ``expect.hex`` cover the same
iterations. ``--k-table`` adds the K value table writes, which the
refactorization engine needs. Every address comes from ``tools/regmap.py``.

Parameter header
----------------

``tools/gen_params.py`` writes ``rtl/gen/solver_params.vh`` with one
```define`` per number of ``rtl/params.json``, named ``SOLVER_`` and the key
path in capitals (``SOLVER_FORWARD_WRITE``,
``SOLVER_VECTOR_ENGINE_GRID``). The header is guarded, so you can
include it in any file. Regenerate it with ``make params-vh`` after you
change the JSON file.

Full-size figures
-----------------

The figures below come from the ``rtl/params.json`` in the tree (grid 7,
engine lengths 40 and 31, ``rhs`` 4 and 2 cycles per row with a drain of 20,
scale drain 6, phase gap 2, reduction 8). The iterations count one
right-hand side phase at the start of the window:

==============================  ===============  ===============
Figure                          full_n9m3h37     full_n8m4h36
==============================  ===============  ===============
Rows                            1,017            1,024
Off-diagonal nonzeros of L      15,355           14,478
Total nonzeros                  16,372           15,502
Etree levels                    74               74
Entries per lane (max / min)    1,949 / 1,897    1,816 / 1,803
Fillers                         0                0
Segments                        5,407            4,105
Slots T                         2,273            2,164
Balanced bound on T             1,920            1,810
Forward / backward cycles       2,292 / 3,363    2,183 / 3,216
Scale / right-hand side cycles  134 / 418        134 / 422
Cycles per iteration            5,805            5,549
Iterations in 90,112 cycles     15               16
==============================  ===============  ===============

``T`` is 84% of the balanced bound. The chain of levels alone needs
74 x 15 = 1,110 slots, so it is not the limit. Every slice also carries
nearly the same operand load as a lane, so a slot is full only when its
eight entries read eight different slices, and the rows of the top
separators, which hold the longest rows, finish in a tail where few lanes
have work. Closing that gap needs a better choice of which row gets a
contested operand port, which the compiler does not attempt.
