Refactorization engine
======================

The engine computes ``L`` and ``D^-1`` of ``K(rho)`` into the spare L plane
and the spare ``D^-1`` copy while the solve lanes keep iterating on the
active ones. It follows the up-looking order of the solver specification
("Refactorization") operation for operation, so its factor is bit-exact with
the model's ``Solver::factorize`` at every rho. The order is unchanged, and
the model was not changed.

Design
------

The engine works through the rows in elimination order. For row ``k`` it
makes these passes over the row's entry list:

1. Mark. Each entry ``(k, j)`` writes ``K_kj`` (+0 for a fill position) into
   the row buffer at label ``j`` and sets the word's mark bit.
2. Gather, once per entry ``j`` of the row in ascending order. The engine
   starts ``y_j`` at ``K_kj``, walks the list of row ``j``, and for every
   ``m`` whose mark is set it forms ``mul(L_jm, y_m)`` and subtracts it from
   ``y_j`` in list order. The final ``y_j`` goes back to the row buffer.
3. Scale. Each entry forms ``L_kj = mul(y_j, dinv_j)``, writes it with its
   check bits into the spare plane, clears the mark of ``j`` and subtracts
   ``mul(L_kj, y_j)`` from the pivot sum, which started at ``add(E_kk, c)``
   or ``-rho_e_inv``.
4. Pivot. ``recip`` of the pivot sum is kept in the pivot buffer for later
   rows and sent to the vector slice of label ``k``.

The mark and gather passes are interleaved. The gather of ``j`` reads only
marks of columns before ``j``, so the mark entry of ``j`` need only come
before it. The mark entry also reads the list range of ``j`` and hands the
gather its range and ``K_kj``. Mark entries run up to eight gathers ahead, so
a gather starts in the cycle after the one before it has issued its last
entry, and a gather of an empty list is dropped at its mark entry.

Every entry goes through one pipeline. The front end reads the entry's list
word, then its structure word and, for a gather, the L value of its lane
through factor store port B, and decodes them. It takes one entry per cycle.
Decoded entries wait in a 16-entry queue, and the queue head reads the row
buffer, the pivot buffer, the list range or the K value table. The front end
is stages 1 to 4, and the reads of the queue head are stage 5. In stage 6
mark and scale entries write the row buffer and products go to the
multipliers.

Each sum (the ``y_j`` of a gather, or the pivot of a row) holds one of four
contexts. A context has its own accumulator, a 32-entry product queue and
32 credits. A gather or scale entry takes a credit of its sum as it leaves
the queue head and gives it back as a miss or as its product enters the
adder, so a product queue never overflows. The adder takes one product per
cycle from any context whose previous subtraction has left the adder, so up
to four sums share it while each subtracts its own products in list order,
which keeps the order of the specification. The adder latency is 3 cycles,
so one sum takes a product every third cycle, and a sum that another entry
waits on is served first. A finished gather writes ``y_j`` back to the row
buffer in a cycle that stage 6 leaves free, and a finished pivot goes to the
reciprocal while the next row proceeds.

The queue head is held in these cases, and every entry behind it waits:

* a gather entry whose ``m`` is a gather still in flight, because ``y_m`` is
  not final until that gather has written it back,
* a scale entry whose ``j`` is a gather in flight, or the row of a pivot
  whose ``D^-1`` is not yet in the pivot buffer,
* a gather or scale entry whose sum has no credit left.

A held entry goes in the cycle its gather writes ``y`` back and takes that
value with it, which saves the two cycles of the row buffer write.

The front end holds a gather of row ``k + 1`` while L values of row ``k``
are still on their way to port B, because its L reads use the same port and
some of them read those values. Reads of the row buffer need no wait for the
mark writes. A gather of ``j`` reads only columns whose mark entries passed
stage 6 before that of ``j``, and the scale pass starts after the last mark
entry of the row has passed it.

=========================  =================================================
Unit                       Content
=========================  =================================================
``fp_mul`` (2)             gather products and ``L_kj``, then ``L_kj y_j``
``fp_add``                 subtractions of all four contexts and
                           ``E_kk + c``
``fp_recip``               correctly rounded reciprocal, one quotient bit
                           per cycle, 26 cycles
SECDED decoders            structure word, L value, K value
SECDED encoders            L value for the spare plane, K value on host writes
=========================  =================================================

The reciprocal divides ``2^48`` by the 24-bit significand with a restoring
divider and rounds the 25-bit quotient with the remainder as sticky bit. The
biased exponent of the result is ``253 - e``, or ``254 - e`` after a carry
out of the rounding. A result whose rounded exponent is 0 or below flushes to
a signed zero, so tininess is detected after rounding as the specification
requires. Zero, infinity, NaN and exact powers of two are settled in the
first cycle.

Tables
------

The host loads the tables once per schedule, as it loads the structure plane.
The engine refuses table accesses with BUSY while it runs. The tables keep
their contents over a core reset, and ``REF_ROWS`` does not.

==================  ========================  ============================
Table               Depth x width             Content
==================  ========================  ============================
K value table       1,024 x 39                K values and every distinct E,
                                              SECDED
Row order           1,024 x 21                label, kind and E index of the
                                              row at each elimination
                                              position
List range          1,024 x 24                first list entry and count of
                                              each label
Entry list          16,384 x 14 (8,192 x 28)  lane and entry index of every
                                              entry of L, by row and then by
                                              column position
Row buffer          1,024 x 33                ``y`` by label, mark bit
Pivot buffer        1,024 x 32                ``D^-1`` by label
==================  ========================  ============================

The row order and list range are written by ``tools/refprog.py``, which reads
``problem.txt`` and ``schedule.txt`` and never changes the schedule. E values
that are not already in the K value table are placed after the schedule's K
values. A row longer than 1,023 entries, more than 16,384 list entries or a
K table past index 1,023 is refused with exit status 2.

::

   tools/refprog.py problem.txt schedule.txt -o refprog.txt [--writes engine.hex]

``--writes`` also writes the register-bus writes that load the tables, in the
``load.hex`` format of the tool files chapter.

``refprog.txt``
~~~~~~~~~~~~~~~

================================  ==========================================
Record                            Meaning
================================  ==========================================
``refprog 1``                     first line, format version
``rows n entries``                rows and list entries
``k idx HEX``                     K value table entry, E values included
``order pos label kind eidx``     row at elimination position ``pos``, kind
                                  0 variable or 1 equality, K index of its E
                                  (0 for an equality row)
``range label first count``       list entries of the label
``list i lane idx``               list entry ``i``
================================  ==========================================

Registers
---------

The engine answers the 64 KB window at 0x01_0000 through the solver top's
bus target, whether the solver runs or not. Every request is answered three
cycles after the engine sees it, with OK, DECODE for an offset not listed,
or BUSY for a table access or a REF_ROWS write while the engine runs. A
write of a K value clears STRUCT_FAULT, as a structure write does.

==============  ==========  ====  ===========================================
Offset          Name        Type  Content
==============  ==========  ====  ===========================================
0x0000 + 4 i    K[i]        RW    idle. K value table entry i, FP32. Reads
                                  return the corrected word and count ECC
                                  events. ECC_INJECT applies to writes.
0x1000 + 4 k    ORDER[k]    RW    idle. bits 9:0 label, bit 10 equality row,
                                  bits 25:16 E index
0x2000 + 4 p    RANGE[p]    RW    idle. bits 13:0 first list entry, bits
                                  25:16 count
0x3000          REF_ROWS    RW    idle. rows n, 0 after a core reset
0x3004          REF_CYCLES  RO    cycles of the last or present run
0x3008          REF_STATUS  RO    bit 0 busy, bit 1 last run done, bit 2
                                  last run stopped by a fault, bits 31:22
                                  elimination position reached
0x8000 + 4 w    LIST[w]     RW    idle. entries 2w (bits 13:0) and 2w + 1
                                  (bits 29:16), each lane 13:11 and entry
                                  index 10:0
==============  ==========  ====  ===========================================

Control
-------

The engine takes its operands from the sequencer at ``start`` and keeps them
for the run. It forms ``c = add(sigma, rho)`` with its own adder while it
clears the row buffer, because the sequencer has no FP adder, and returns it
for the swap. It writes only the plane and copy that it was given, so the
sequencer passes the ones that are not active.

==================  ====  ==================================================
Port                Dir   Meaning
==================  ====  ==================================================
``start``           in    one-cycle pulse, taken while idle
``cancel``          in    stop at once, nothing is reported as done
``sigma``           in    SIGMA
``rho``             in    the new rho, a power of two
``rho_e_inv``       in    ``2^-10 / rho`` of the new rho
``sigma_plus_rho``  out   ``add(sigma, rho)`` of the last run, which the
                          sequencer loads into SIGMA_PLUS_RHO at the swap
``spare_plane``     in    L plane to write (0 A, 1 B)
``spare_copy``      in    ``D^-1`` copy to write
``busy``            out   high from the cycle after ``start`` until done
                          or a stop
``done``            out   one-cycle pulse after the last L value and the
                          last ``D^-1`` were accepted
``fault_struct``    out   pulse, double error in a structure word or K
                          value, the run stops (STRUCT_FAULT)
``fault_factor``    out   pulse, double error in an L value the engine
                          wrote earlier in the run, the run stops
``ecc_corrected``   out   one pulse per corrected error, queued
``ecc_double``      out   pulse per double error, engine or host read
``loaded``          out   ``REF_ROWS`` is not 0
``table_double``    out   pulse, double error in a K value read by the host
==================  ====  ==================================================

The sequencer starts the engine for a host FACTORIZE, a rho decision or an
ECC request, and swaps the planes, the ``D^-1`` copy and rho after ``done``
at the first iteration boundary, or at once while the solver is not
iterating. The interface chapter ("Refactorization control") gives the
cycle rules. The sequencer passes ``rho = 2^k`` and ``rho_e_inv =
2^(-10-k)`` of the target ``k``, ``SIGMA``, and the plane and copy that
CONFIG does not name. It raises ``cancel`` when STRUCT_FAULT is set. A core
reset clears the engine with every other core register, so ``done`` never
follows a half-written factor and FACTOR_VALID stays clear until a complete
factor is swapped in. After a fault the sequencer does not swap, because the
spare plane holds a partial factor.

``loaded`` is high while ``REF_ROWS`` is not 0, and ``table_double`` pulses
for a double error in a K value that a host read finds, which the sequencer
treats like one the engine finds. The engine's ``ecc_corrected`` and
``ecc_double`` pulses are counted in ``ECC_CORRECTED`` and ``ECC_DOUBLE``
with the solve lanes' and slices' events.

Factor store and slices
~~~~~~~~~~~~~~~~~~~~~~~

The engine drives port B of every lane with registered requests and takes
the raw stored words back one cycle later. Only one lane is enabled per
cycle, so the address and write buses are shared.

=====================  ====  ==============================================
Port                   Dir   Meaning
=====================  ====  ==============================================
``rf_struct_en[7:0]``  out   structure read, one lane
``rf_struct_addr``     out   entry index, 11 bits
``rf_struct_rdata``    in    45 bits per lane, lane ``l`` at ``45 l``
``rf_value_en[7:0]``   out   L plane access, one lane
``rf_value_we``        out   write the spare plane
``rf_value_plane``     out   plane of the access, ``spare_plane``
``rf_value_addr``      out   entry index, 11 bits
``rf_value_wdata``     out   39-bit stored word, check bits generated
``rf_value_rdata``     in    39 bits per lane, lane ``l`` at ``39 l``
=====================  ====  ==============================================

The factor store clocks port B with the lane's clock enable, so the lane's
clock gate must stay on while ``busy`` is high.

``D^-1`` leaves through a valid and ready pair. The engine holds
``dinv_valid``, ``dinv_label[9:0]`` and ``dinv_data[31:0]`` until
``dinv_ready``. The slice of the label is ``label mod 8`` and its local row
``label >> 3``. Each slice needs one port, "write ``D^-1`` copy ``k`` of
local row ``r``", that writes word 1 or 2 and the matching half of the check
word 14, as a host write of those words does (``doc/vector_engine.rst``). The
slice takes the write while the forward solve runs or the slice is idle, in
a cycle in which the write port of memories 0 and 1 and both ports of
memory 3 are free: not in a phase start cycle, not eight cycles after a
crossbar read, and not while a period-controller request is in flight. It
answers ready in the cycle after it takes the write. The slice may delay
ready for as long as it needs, so it can give its own phases priority.

Cycles
------

At full size (``full_n9m3h37``) the up-looking order needs 160,293
multiply-adds for the scaled rows, 15,355 multiplies for ``L`` and 15,355
multiply-adds for the pivots, 191,003 operations in all, and 1,017
reciprocals. The gather pass visits 333,765 list entries, because half of the
entries of ``P(j)`` fail the mark test. The small case (``small_n4m2h8``)
needs 3,271 operations.

The front end is the limit. Every entry needs its structure word, and port B
reads one lane per cycle, so each list entry takes one issue cycle whether it
passes the mark test or not. At full size the three kinds of entry need
15,355 (mark) + 333,765 (gather) + 15,355 (scale) = 364,475 issue cycles.
The adder is not the limit, because four contexts share it and its 175,648
subtractions fill 38% of its cycles.

The testbench counts what the issue slot and the queue head do in every busy
cycle. The measured split at full size is:

==================================================  ===========
Issue slot                                          Cycles
==================================================  ===========
mark, gather and scale entries                      364,475
held, entry queue full behind a held head           57,327
waiting for a context for a gather                  12,588
waiting for the next gather's mark entry            11,075
waiting for a context or E + c for the scale pass   5,675
row setup and pass changes                          4,068
clearing the row buffer                             1,024
held, L writes of the row before                    197
waiting for the last D^-1                           176
total, ``REF_CYCLES``                               456,605
==================================================  ===========

The head of the entry queue was held for a sum in flight in 39,290 cycles and
for credits in 36,816. Both causes come from the serial sums. A gather ``j``
that reads ``y_m`` of the gather just before it must wait for that sum to
finish, and a gather with ``h`` hits needs at least ``3 h`` cycles in the
adder, so a long gather with many hits uses up its credits while its list is
still being read.

The changes were measured one at a time on the full case:

=====================================================================  ===========
Engine                                                                 Cycles
=====================================================================  ===========
one chain, one gather at a time                                        1,015,427
four contexts, queues of 16 products, entry queue of 8, fetch 4 ahead  521,741
queues of 32 products, the waited sum first                            487,854
entry queue of 16                                                      486,645
``y`` taken at its write-back                                          480,583
fetch eight gathers ahead                                              476,019
credits taken at the queue head                                        473,195
mark entry fetches its gather, mark and gather passes interleaved      456,605
=====================================================================  ===========

Two further steps were measured on the engine with an entry queue of 16,
before the later steps, and left out because they exceed the logic budget.
Queues of 64 products gave 467,978 cycles for 64 more DPR16X4 and about 290
more LUT4, which takes the count with LUT RAM blocks to about 5,670. Gathers
that go on past a sum in flight, with their product deferred until that sum
is final, gave 471,480 cycles with queues of 32 and 444,221 with queues of
64, at 5,705 and 6,080 LUT4 counting two per carry cell.

=================  ==============  ==========  ==========  ===============
Case               Operations      One chain   Contexts    Source
=================  ==============  ==========  ==========  ===============
``small_n4m2h8``   3,271           27,608      9,996       testbench,
                                                           ``REF_CYCLES``
``full_n9m3h37``   191,003         1,015,427   456,605     testbench,
                                                           ``REF_CYCLES``
=================  ==============  ==========  ==========  ===============

The count does not depend on rho, because no hold depends on a value. The
full case gave 456,605 cycles at rho 2^-2 and 2^3.

The design target, one control period of 100,000 cycles at full size, is not
met. The engine takes 4.6 periods, so a rho change takes effect about five
periods after the decision, and an ECC request repairs the factor after the
same delay. The issue cycles alone are 3.6 periods. To get below one period,
the engine must skip the entries that fail the mark test without reading
their structure word. This needs the column label in the entry list (16,384
x 24 bits, about 10 more block RAMs), and then port B becomes the limit,
with 160,293 L reads and 15,355 L writes on one lane per cycle. Below
100,000 cycles also needs a port B address for each lane, so that the reads
of different lanes proceed together, and a second adder for the 175,648
subtractions.

Resources and timing
--------------------

The figures below come from yosys ``synth_ecp5 -nowidelut`` of the engine
alone with the FPGA wrappers (``make ooc-refactor``), and from nextpnr-ecp5
``--out-of-context`` at 67 MHz on two seeds, at commit ``1028feb``. The
engine before the contexts is given beside it, from the same tools and the
multiplier before its rounding change.

==========================================  ========  =========  ========
Resource                                    Budget    One chain  Contexts
==========================================  ========  =========  ========
LUT4                                                  2,956      4,581
CCU2C                                                 294        349
LUT4, two per carry cell                    5,500     3,544      5,279
LUT RAM (DPR16X4)                                     8          99
LUT4, two per carry cell and LUT RAM block  5,500     3,560      5,477
logic cells in nextpnr                                3,754      6,107
flip-flops                                            2,086      2,827
MULT18X18D                                  24        8          8
block RAM                                   6         25         25
==========================================  ========  =========  ========

Every memory of the engine is a ``mem_sdp`` wrapper, which is a
register-file or SRAM macro in the ASIC build. On the FPGA the product
queues, the entry queue and the gather descriptors map to LUT RAM and the
tables to block RAM.

=====================  ========  ==================================  =======
Memory                 Size      Read                                DPR16X4
=====================  ========  ==================================  =======
product queue, each    32 x 32   at the pick, into the adder input   16
of four contexts
entry queue            16 x 71   at the next head, a cycle ahead     18
gather descriptors     8 x 66    at the next head, a cycle ahead     17
=====================  ========  ==================================  =======

The entry queue and the descriptors are read at the address that their head
pointer takes next. A word written to that address in the same cycle is taken
from a bypass register instead, because the macro leaves such a read
undefined. The head then equals the stored word in every cycle, stale words
of an empty queue included, which matters because the product pick reads
the head's column while the queue is empty. The product queues are one
memory per context, because a single 128-word queue maps to a block RAM
whose 5 ns clock-to-output leaves too little of the cycle for the adder's
alignment stage (63 and 66 MHz on seeds 1 and 2). The output registers and
the bypass registers are the 372 flip-flops the wrappers added.

Each LUT RAM block takes two LUT sites. The logic cells that nextpnr reports
also count the feed-through cells of its packing, so that figure is above the
synthesis count for both engines and above 5,500 for the engine with contexts.

==========  ==============================  ==================================
Seed        Fmax after routing              Limit
==========  ==============================  ==================================
1           72.9 MHz                        entry queue read to the queue head
2           71.8 MHz                        add and normalize in ``fp_add``
==========  ==============================  ==================================

These figures are at commit ``1028feb``. ``fp_mul`` forms the carry out of
its rounding increment on the significand's bits and sums the exponent
from registers while the significand rounds, so no carry chain follows
another in its last stage. The product pick uses the hold test of the queue
head from the cycle before, because taking it in the same cycle put the
queue head, the hold test and the product queue read on one path (62.6 MHz
on seed 2). The preference only orders independent sums, so the late value
costs nothing in correctness, and the full-size count did not change.

Three registers keep the block RAM and decoder paths short. The K value
passes a raw register ahead of its decoder, the decoder verdicts are
registered before they stop the engine, and the corrected-event flags are
registered before they are summed. The out-of-context runs place the engine
alone, so the routes to the eight lanes' port B across the die are not in
these figures.

Block RAMs
----------

The entry list is what the budget of six block RAMs does not cover. The
schedule places the entries of a row wherever the solve needs them, a row
spans up to 1,291 slots, and the engine needs the address of every entry of
``P(j)`` for every ``j`` in ``P(k)``. Scanning the structure plane for them
instead would take about 6.3 million cycles at full size. The list needs
16,384 x 14 bits, 14 block RAMs, and the engine has 24 in all:

=====================  ==========  ======
Memory                 Budget      Design
=====================  ==========  ======
K value table          3           3
Row table              1           4 (row order 2, list range 2)
Row work buffer        2           2
Entry list             0           14
Pivot buffer           0           2
Total                  6           25
=====================  ==========  ======

The figures are yosys's mapping of the engine alone. With the solver's 185 the
design needs 204 of the device's 208 block RAMs.

Verification
------------

``tb/refactor/run_refactor.py`` builds the testbench with the eight real
``factor_store`` instances, loads the structure plane through their host
ports and the engine tables through the engine's own port, reads every table
word back, fills the spare plane with a NaN pattern, runs one factorization
(with a K write in the middle, which must answer BUSY) and compares every L
value of the spare plane and every ``D^-1`` with the model's ``factor.txt``
for the same rho. The model's factor at another rho comes from a copy of
``problem.txt`` with ``rho_k`` changed. The slice port answers ready on three
cycles in four at random. The testbench also fails if the engine ever asks
for an L read and an L write on port B in one cycle, and it prints the
cycle split of the issue slot that the Cycles section gives.

===============================  ==========================================
Check                            Result
===============================  ==========================================
small case, rho 2^-4 and 2^3     every word equal
full case, rho 2^-2 and 2^3      16,373 words equal (L, D^-1 and c),
                                 9,822 table words read back, 456,605
                                 cycles
small case in Icarus with the    every word equal, no unknown value
ASIC and FPGA wrappers
core reset 9,000 cycles into a   no done, busy low after the reset, the
run, then a new run              new run is bit-exact
single-bit structure error       corrected, counted, result bit-exact
double-bit structure error       run stops with ``fault_struct``, no done
reciprocal                       classes by hand, 2,000,000 random
                                 operands, every mantissa of exponents 1,
                                 2, 127, 253 and 254 with alternating
                                 signs, against ``turini_model fpeval``,
                                 41,943,040 operands, no mismatch
===============================  ==========================================

The reciprocal figures were taken before the engine had contexts.
``fp_recip.v`` has not changed since, and only the 50,000-operand run of
``tests/test_refactor.py`` was repeated.

Each check was seen to fail on a planted fault: the factor compared against
the model's factor at another rho, copies of the engine that add the products
instead of subtracting them, answer OK instead of BUSY, pack the row order
wrongly on a read and never answer DECODE, a single-error run with nothing
injected and a double-error run with nothing injected. Six planted faults
cover the contexts. Five give wrong words in the small case: a gather that
does not wait for the ``y_m`` of a gather in flight, a scale entry that does
not wait for the ``D^-1`` of a pivot in flight, a gather write-back that
collides with a stage 6 write, a held entry that reads the row buffer instead
of the ``y`` it was released with, and a sum that counts every entry as its
last. The sixth, a gather that does not wait for the L writes of the row
before, still gave the right factor in the small case, so neither of its two
clashes reached a product, and the port B check caught it. The small case
never fills a product queue of 32, so the credit check is tested on a copy
with queues of four products, which must pass, and on the same copy without
the credit check, which must fail. It did, with wrong words and no ``done``.
Two more drop the bypass register of the entry queue and of the
descriptors, and each gave wrong words and no ``done`` in the small case.
A planted fault that took the last entry of a sum from every entry other than
a mark entry passed, and it is equivalent, because only gather and scale
entries belong to a sum. The reciprocal check caught a copy whose sticky bit
is stuck at zero and a copy that keeps a result with a zero exponent instead
of flushing it. A copy that rounds every guard bit up passed, and it is
equivalent, because a reciprocal that is not a power of two never falls
exactly halfway. ``tests/test_refactor.py`` runs the small case, the
four-state run, these planted faults, the random reciprocal check and two
malformed schedules that ``refprog.py`` must refuse in CI, in about 300 s.
The full case and the exhaustive reciprocal runs are outside CI.

The engine's own tables (row order, list range, entry list, row and pivot
buffers) and its queues carry no ECC. An upset there gives a wrong factor without an event.

Refactorization control in the solver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make tb-refactor-ctl`` runs the whole solver (``tb/refactor/tb_swap.v``)
on the register bus with ``tb/refactor/run_swap.py``, which writes the bus
steps, runs them and checks every answer, the trace events and the slice
words against the model. The case is ``small_n4m2h8`` with two copies of its
problem, one that adapts rho every 4 iterations with ``adapt_th`` 1 and one
with adaptation off, both with tolerances of 2^-40 so that no run converges.
The testbench also checks the swap rule itself on every swap. After each
``done`` of the engine it expects the swap in the first later cycle that ends
an iteration (the cycle before an ITERATION or CONVERGED event) or in which
the solver is not iterating (idle, or busy before its first phase pulse), and
it fails on a missing swap and on a swap anywhere else. The model gets the
swap points from the SWAP events (``turini_model solve --swaps``). The START
run is 33 iterations long so that it ends while the refactorization of its
second rho decision is still running. Its length depends on the engine's
cycle count, and it must be set again when that count changes.

=========================================  =================================
Section                                    Checks
=========================================  =================================
FACTORIZE after a reset, with NaN in both  START, STEP and FACTORIZE (with
planes and D^-1 copies                     ``REF_ROWS`` 0) answer BUSY, then
                                           FACTORIZE is taken, CONFIG, RHO,
                                           SIGMA_PLUS_RHO, a plane word, a
                                           D^-1 read, a second FACTORIZE
                                           and a K write answer BUSY while
                                           it runs, FACTOR_VALID after the
                                           idle swap, CONFIG 3, the rho
                                           registers, three STEPs equal to
                                           the model word for word
rho decision in a 33-iteration START run   the engine starts in the cycle
                                           after the deciding iteration, the
                                           swap at the end of iteration 18
                                           (2^-2 to 2^-3), a second decision
                                           swapped in while idle after the
                                           run, the last iteration and two
                                           STEPs after the idle swap equal
                                           to the model
ECC single error in the active plane       the request is taken at once, the
after a direct load (CONFIG write)         swap at the current rho while
                                           idle, CONFIG 3, the STEPs before
                                           and after equal to the model
ECC double error in the new active plane   FACTOR_FAULT, no iteration,
                                           FACTOR_VALID stays set, a STEP
                                           before the swap runs on the old
                                           factor and faults again, the swap
                                           repairs it, two STEPs after a
                                           reload equal to the model
structure double error met by FACTORIZE    STRUCT_FAULT, FACTOR_VALID clear,
                                           no swap, START and FACTORIZE
                                           BUSY, the rewrite clears
                                           STRUCT_FAULT, STEP stays BUSY,
                                           FACTORIZE and a STEP equal to
                                           the model
core reset 3,000 cycles into a run         STATUS 0 and CONFIG 0 in the
                                           first accesses, START BUSY, the
                                           engine idle, no ``done`` after
                                           the reset
K value double error read by the host      ECC_INJECT used by the K write,
                                           STRUCT_FAULT and FACTOR_VALID
                                           clear after the read, a FAULT
                                           event, STEP BUSY, the rewrite
                                           clears STRUCT_FAULT
=========================================  =================================

The run takes about 40 s. ``make tb-refactor-ctl-planted`` plants ten
faults in copies of the solver RTL and requires each run to fail on a check
(exit status 1, not a build or set-up failure): a swap only while idle, a
swap that keeps the carried right-hand side, CONFIG and the rho registers
not held while refactoring, START without FACTOR_VALID, an ECC request that
is not merged, a rho decision while a refactorization is pending, a
structure fault that keeps FACTOR_VALID, an engine that writes the active
plane, a K value double error that sets no STRUCT_FAULT, and a K write that
leaves ECC_INJECT armed. Each was caught. The same run with the ASIC
wrappers (``--wrap asic``) passes too.
