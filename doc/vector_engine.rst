Vector engine
=============

Each of the eight vector slices has one FP32 multiplier and one FP32 adder
of its own and a fixed datapath for each kind of row. The solve lanes keep
their arithmetic to themselves. The row work of an iteration (update, partial
norms and the next right-hand side) runs while the backward solve is still in
progress, as soon as a row's result is final, so the engine's single adder
costs no more cycles than the two arithmetic pairs it replaces. This chapter
defines the slice's storage, the order of operations, the schedule the
compiler writes for each slice and the iteration time. It replaces the
two-pair micro-program of earlier builds.

Iteration
---------

An iteration is four phases, each followed by ``phase_gap`` cycles:

1. Forward solve ``L y = b`` on the solve lanes, unchanged.
2. Scale. Every slice runs ``w = mul(w, dinv)`` for its rows, one row per
   cycle in local row order.
3. Backward solve ``L' x = y`` on the solve lanes, with the slice engine
   working under it. The engine takes each row as soon as the backward solve
   has finished with it and computes the update, the partial norms and the
   right-hand side ``b`` of the next iteration. The phase lasts until the
   last row of the last slice is done and the new ``b`` of every row is in
   both copies of ``w``.
4. Reduction in the sequencer, unchanged.

The right-hand side phase of earlier builds runs only when ``b`` cannot come
from the previous iteration: before the first iteration of a solve (the
period changed ``h`` and ``l``) and after a swap of rho (``b`` depends on
rho). It computes ``b`` from the stored ``x``, ``z``, ``v`` and ``lambda``
with the formulas below and writes it to ``b`` and both copies of ``w``.

Because the next ``b`` is formed with the same formula and the same inputs,
whether at the end of one iteration or at the start of the next, the values
of an iteration do not depend on which of the two computed it.

Storage
-------

A slice keeps 128 local rows of 16 words in four 512 x 32 memories, one block
RAM each, with one read and one write port. Memory ``m`` holds words ``4m``
to ``4m + 3`` of every row. The layout separates the words that the crossbar
uses (memories 0 and 1) from the words that the engine uses while the
backward solve runs (memories 2 and 3, and read-only words of memory 1):

=====  ==================  =====================  ======  ===================
Word   Variable row        Equality row           Memory  Used by
=====  ==================  =====================  ======  ===================
0      w (copy A)          w (copy A)             0       crossbar, scale
1      D^-1 copy 0         D^-1 copy 0            0       scale
2      D^-1 copy 1         D^-1 copy 1            0       scale
3      unused, 0           unused, 0              0
4      w (copy B)          w (copy B)             1       crossbar, scale,
                                                          engine
5      lo                  unused, 0              1       engine, read only
6      hi                  unused, 0              1       engine, read only
7      E                   unused, 0              1       engine, read only
8      x                   h                      2       engine
9      z                   unused, 0              2       engine
10     v                   lambda                 2       engine
11     g                   t                      2       engine
12     l                   unused, 0              3       engine
13     b                   b                      3       engine
14     D^-1 check bits     D^-1 check bits        3       scale
15     program word        program word           3       engine
=====  ==================  =====================  ======  ===================

Word 14 holds the SECDED check bits of D^-1 copy 0 in bits 6:0 and of copy 1
in bits 14:8. Word 15 of local row ``k`` holds entry ``k`` of the slice
program (see below), not data of row ``k``.

The scale phase reads ``w`` from word 4 (memory 1), the active ``D^-1`` copy
from memory 0 and its check bits from memory 3, all three in the same cycle,
and writes words 0 and 4. Each of the three reads uses a different memory,
so the phase takes one row per cycle. The corrected ``D^-1`` and the
registered ``w`` are both ready two cycles after the reads, when the
multiplication starts. An equality row keeps ``h`` in word 8 of memory 2,
which the crossbar never uses, so the equality program reads it without a
memory 1 slot.

While the backward solve runs, the crossbar reads memory 0 for operands,
reads memory 1 at close entries and writes both. The engine therefore never
touches memory 0 during the backward solve, and reads memory 1 only in
cycles that the compiler has checked to be free of a crossbar row read. It
never writes memories 0 and 1 before the backward solve has ended.

Order of operations
-------------------

The notation is that of the solver specification. ``xt`` is word 4 after
the backward solve (x tilde for a variable row, nu for an equality row),
``c = add(sigma, rho)``. A variable row computes::

   a1   = mul(alpha, xt)
   xn   = add(a1, mul(beta, x))
   zr0  = add(a1, mul(beta, z))
   zr   = add(zr0, mul(v, rho_inv))
   zn   = clamp(zr, lo, hi)
   vn   = mul(rho, sub(zr, zn))
   d    = add(E, c)
   gnu  = sub(b, mul(d, xt))
   gn   = add(mul(alpha, gnu), mul(beta, g))
   prim = abs(sub(xn, zn))
   dual = abs(add(add(add(mul(E, xn), l), vn), gn))
   bn   = sub(add(sub(mul(sigma, xn), l), mul(rho, zn)), vn)

and stores ``x = xn``, ``z = zn``, ``v = vn``, ``g = gn`` and ``b = bn``.
The dual update ``vn`` is ``rho (zr - zn)``, which equals
``v + rho (zr0 - zn)`` in exact arithmetic and saves one addition. An
equality row computes::

   dn   = sub(xt, lambda)
   ln   = add(lambda, mul(alpha, dn))
   zt   = add(h, mul(dn, rho_e_inv))
   tn   = add(mul(alpha, zt), mul(beta, t))
   prim = abs(sub(tn, h))
   bn   = sub(h, mul(ln, rho_e_inv))

and stores ``lambda = ln``, ``t = tn`` and ``b = bn``. The right-hand side
phase computes ``bn`` with the last line of each list from the stored
values (``x``, ``z``, ``v`` or ``lambda``). A variable row needs 14
additions and 11 multiplications, an equality row 6 and 5.

Engine
------

The engine starts rows on a grid of ``grid`` cycles (7). A variable row
occupies two grid units and an equality row one. Within its units a row's
operations sit at fixed cycle offsets from its start, the same for every row
of the kind, and they may reach past its own units while the next rows
start. The offsets are chosen so that any sequence of rows started on the
grid never uses the adder, the multiplier, the clamp or a memory port twice
in one cycle. ``tools/vecprog.py`` derives the two programs, proves this
property for every pair of row kinds at every start distance, replays both
programs symbolically against the formulas above, and writes the offsets
into ``rtl/gen/vec_program.vh`` and the program lengths into
``rtl/params.json``.

Each unit input has a short fixed list of sources (the memory read
registers, the multiplier and adder results, a few row registers and the
constants), selected by the offset within the program, not by a stored
micro-instruction. The partial norms are running maxima of the magnitude
bits, cleared at the start of the forward solve. ``b``, ``x``, ``z``, ``v``,
``g``, ``lambda`` and ``t`` are written to memories 2 and 3 when they are
formed.

Read timing
~~~~~~~~~~~

The block RAMs are used without their output register, so the read data of
memories 1, 2 and 3 goes through a read register before it can reach an
operand select. An operand read issued in cycle ``c`` can therefore be used
in cycle ``c + 2`` or later. The read register of memory ``m`` loads only in
the cycle after an operand read of that memory (engine, right-hand side,
scale or period control) and holds the value until the next one, because the
crossbar and the host read the same memories in between. The crossbar, the
copy unit, the program entry, the D^-1 check and the host port take the
memory output directly, one cycle after the read. ``tools/vecprog.py``
replays the programs with this rule.

Every program reads its operands exactly two cycles before it uses them,
so each unit input keeps the short source list above. A variable row takes
40 cycles and an equality row 31. The right-hand side programs run as
follows, with cycles counted from the start of the row:

==============  ========================  ======================
Step            Variable row              Equality row
==============  ========================  ======================
Reads           ``x`` 0, ``l`` and        ``lambda`` 0, ``h`` 3
                ``z`` 3, ``v`` 9
Multiplies      2, 5                      2
Adds            5, 8, 11                  5
Write of ``b``  14                        8
==============  ========================  ======================

Both fit the ``rhs`` figures of ``rtl/params.json`` (4 and 2 cycles per row,
drain 20).

Slice program
~~~~~~~~~~~~~

The compiler decides when each row starts. Cycles are counted at the slice
memories from the start pulse of the backward phase (cycle 0). Backward slot
``u = T - 1 - t`` reaches the slice memories one cycle after the start
pulse, so its access with port offset ``o`` happens in cycle ``u + o + 1``
(offsets of the solver specification: ``backward.row_read`` 4,
``operand_read`` 7, ``write`` 15). Label ``p`` is ready in cycle
``ready(p)``, one after the latest of these accesses:

* the row read ``u + 5`` of every close entry of row ``p``
* the write ``u + 16`` of every entry whose column is ``p``

A row with no such access is ready in cycle 0. The rows of a slice are
listed in the order of their ready cycles, ties in local row order, and each
row of kind ``K`` gets the first grid unit ``g`` (start cycle ``grid g``)
that meets three rules:

1. ``grid g + xt_read(K) >= ready(p)``, so the engine reads ``xt`` after the
   last crossbar access.
2. ``g`` is at or after the unit of the row before it plus that row's units
   (``units_var`` 2, ``units_eq`` 1).
3. No memory 1 read of the row (``grid g + o`` for each ``o`` in
   ``mem1_read(K)``) falls in a cycle in which a close entry whose row lives
   in the same slice reads memory 1 (``u + 5``).

The offsets of a row's accesses are counted in cycles from its start:

==============  =================  ===============
Offset          Variable row       Equality row
==============  =================  ===============
``xt_read``     4                  3
``mem1_read``   3, 4, 6 and 19     3
``mem3_read``   0, 9, 19 and 22    4
``b_write``     33                 23
``w_write``     33                 23
length          40                 31
==============  =================  ===============

Entry ``k`` of the list is stored in word 15 of local row ``k``:

=======  ==========================================================
Bits     Field
=======  ==========================================================
6:0      local row
7        kind (0 variable, 1 equality)
8        last entry of the list
21:9     start, in grid units from the start of the backward phase
31:22    0
=======  ==========================================================

The engine reads entry ``k + 1`` while row ``k`` runs and starts it at its
grid unit. The host loads the list with the rest of the slice, and it
depends only on the schedule, not on rho or the problem's values. A start
beyond 8,191 units does not fit the field, and the compiler rejects such a
schedule.

New right-hand side into w
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every row writes ``bn`` into word 13 in cycle ``grid g + b_write(K)``. The
crossbar writes ``w`` until cycle ``T + backward.write``. A row whose
``w`` write cycle ``grid g + w_write(K)`` comes later writes ``bn`` into
words 0 and 4 in that cycle as well. Every other row joins the copy list,
in the order of its ``b_write`` cycles (ties by start).

The copy unit starts in cycle ``T + backward.write + 1`` and moves one row of
the list per cycle. It takes the next row in the first cycle ``c`` in which
no engine row reads memory 3 (cycle ``grid g + o`` for ``o`` in
``mem3_read(K)``) and no engine row writes words 0 and 4 in ``c + 1``. It
reads word 13 in cycle ``c`` and writes words 0 and 4 in ``c + 1``. The
phase ends when the engine and the copy unit are both done::

   backward = max(T + backward.write + 1,
                  1 + the last program cycle of any row (grid g + length(K) - 1),
                  2 + the last copy cycle)

The compiler computes this length for every slice and writes the largest
into the schedule, so the iteration time is still known in advance. The
sequencer takes it from ``BWD_CYCLES``.

Other writers
-------------

Three units write the slice outside the engine:

* The refactorization engine writes the spare D^-1 copy of a row and its
  half of word 14. The slice holds one such write and performs it in a cycle
  in which memory 0's write port and memory 3's ports are free, and answers
  ready when it is done. The swap waits until every slice has no write held.
* The sequencer writes ``l`` (word 12) from the trajectory window, formed as
  ``mul(E, -r)``, and ``h`` (word 8) of the state and command rows before a
  solve, while the solver is idle.
* The host reads and writes every word while the solver is idle, as before.
  A write of word 0 or 4 writes both copies of ``w``.

Cycles per iteration
--------------------

::

   iteration = forward + scale + backward + reduction + 4 phase_gap
   forward   = T + forward.write + 1
   scale     = max over slices of (nv_s + ne_s) + scale.drain
   backward  = the length of the section above

A solve adds one right-hand side phase and its ``phase_gap`` before the first
iteration, and a swap of rho adds one before the next iteration::

   rhs = max over slices of (rhs.var nv_s + rhs.eq ne_s) + rhs.drain

The iterations that fit in the solve window are therefore
``(solve_deadline - state_deadline - rhs - phase_gap) / iteration``, rounded
down. The sequencer takes the scale and right-hand side lengths from
``SCALE_CYCLES`` and ``RHS_CYCLES``.

The compiler chapter lists the figures of the full-size cases. With the
engine the backward phase of ``full_n9m3h37`` takes 3,363 cycles against
2,289 for the crossbar alone, and the iteration 5,805 cycles, where the
two-pair phases of earlier builds needed 5,845. Most rows of a slice become
ready in the last few hundred cycles of the backward solve, because the
stream ends with the rows of the leaf blocks. In ``full_n9m3h37`` half of the
rows of every slice are ready after cycle 1,990, so the engine runs for
1,074 cycles after the crossbar's last write. The memory 1 rule accounts for
427 of them (2,936 cycles without it).

Checks
------

The model replays the programs with its own code. It fails with a schedule
error if a program word in the schedule differs from its replay, if a row
starts before it is ready, if a memory 1 read meets a crossbar row read, if
the engine, the crossbar and the copy unit use one memory port in the same
cycle, or if a phase length differs from the compiler's figure.
``schedc.py check`` decodes the written words and checks the same rules,
including that no earlier grid unit was legal for any row.
