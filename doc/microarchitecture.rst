Solver microarchitecture
========================

The solver top (``rtl/solver/solver.v``) holds eight slices, the crossbar
between them, the sequencer and the register-bus target. A slice is one solve
lane and one vector slice behind a shared clock gate. The solve lanes run the
triangular solves, the vector slices hold the vectors and run the three vector
phases, and the sequencer starts every phase at a cycle fixed by the schedule
registers. No unit waits on another, so an iteration takes exactly the cycles
that the schedule compiler predicts.

Ports
-----

=============  ===  ======  ==============================================
Port           Dir  Width   Content
=============  ===  ======  ==============================================
clk            in   1       core clock, 50 MHz
rst_n          in   1       core reset, asynchronous assert
bus_valid      in   1       request, held until ``bus_ready``
bus_write      in   1       1 write, 0 read
bus_addr       in   23:2    word address on the register bus
bus_wdata      in   32      write data
bus_ready      out  1       one-cycle answer
bus_rdata      out  32      read data, valid with ``bus_ready``
bus_error      out  2       0 OK, 1 decode, 2 busy
period_start   in   1       cycle 0 of every period, from motor_io
period_cycle   in   16:0    cycle within the period
sample_valid   in   1       the sample set of the period is released
period_valid   out  1       the ending period produced an applicable
                            command, sampled by motor_io at
                            ``period_start``
event_valid    out  1       solver event, one-cycle strobe
event_code     out  8       event code (interface chapter, "Solver events")
event_data     out  32      event data
=============  ===  ======  ==============================================

The target decodes the solver registers (0x00_1000), the factor store windows
(0x10_0000 + l 64K) and the vector slices (0x20_0000 + s 8K). Everything else
that the bus sends to the solver, the K value table included, answers with a
decode error. A register access is answered in the cycle after the request,
and an access to offsets 0x100 to 0xFFF, which go to the period controller,
one cycle later.
A store or slice access turns on the clock of its slice in the request
cycle, reaches the unit one cycle later and is answered five cycles after the
request. While the
solver runs, store and slice accesses answer BUSY with data 0, and so do
writes of the registers marked "idle" in the interface chapter.

Clock gating
------------

Every slice has one ``clock_gate`` wrapper, and all flops and memories of the
slice run on its ``gclk`` and update only on its ``gce``. The enable goes to
the wrapper one cycle ahead. It is high while the sequencer runs, while a
host access to that slice's lane or vector slice is in flight, and while a
slice request of the period controller is pending or in flight. The sequencer
raises it two cycles before the first phase, so the slices are clocked when
the first start pulse arrives. The crossbar and the sequencer are not gated.

The enable also stays high for the first cycle after a run stops, whatever
stopped it. In that cycle the sequencer's ``halt`` makes every lane drop its
stream and every vector slice drop its phase and the operations in flight.
A slice whose gate opens later for the host, the period controller or the
refactorization engine therefore finds no work left to resume. In a run
loaded from the compiler's schedule every lane and slice has finished by
then, so ``halt`` changes nothing.

Solve lanes and crossbar
------------------------

A lane reads its entry stream one entry per slot and reaches the slice
memories at the fixed offsets of ``rtl/params.json`` (``forward`` and
``backward``). The crossbar registers requests and data at both ends and has
no arbiter, because the compiler keeps every slice port to one request per
cycle. The slice answers a crossbar read in the cycle after the request,
straight from the memory output register. Operand reads use copy A of ``w``
(memory 0), row reads use copy B (memory 1), and a write goes to both copies.

The lane keeps its multiplier and adder to itself. The vector slice has its
own pair.

Every write completes a read of the same lane on the same slice eight cycles
earlier. A forward close writes the row it read on the row port, and a
backward entry writes the column it read on the operand port. The crossbar
therefore delays the address of each slice's own read request by eight
cycles and uses it as the write address, and a lane sends only the slice of
its write (``wr_slice``) with the data. The direction comes from the lanes'
``backward`` outputs, which are equal because all lanes take the same start
pulses. For a request in the slice memory cycle ``m`` the crossbar stages
are:

==============================  ==========================================
Stage                           Cycle
==============================  ==========================================
lane request flops              ``m - 1``
slice-side request flops        ``m``, which is also the write cycle of a
                                write request
slice-side return flops         ``m + 2``
lane-side return flops          ``m + 3`` (``op_rd_data``, ``row_rd_data``)
write address from this read    ``m + 8``
==============================  ==========================================

Each slice port picks its lane with one-hot terms decoded once from the
request (valid and slice bits), and each lane return picks its slice with
the same terms delayed to the return stage, so every select is an AND-OR.
A return with no request reads as 0. In simulation the crossbar stops on two
requests for one slice port in one cycle, and on a write whose slice saw no
read on the port of its direction eight cycles earlier.

A lane reads its first entry in the cycle of the start pulse (``c``), holds
each word one cycle in a raw register ahead of the SECDED decoders, and
issues slot ``t`` (backward slot ``u``) in cycle ``c + 3 + t``. The last
entry read is tagged and carried to issue, where it starts the drain. The
timing seen at its ports is:

==================  ========================================================
Event               Cycle
==================  ========================================================
request on outputs  one cycle before the slice memory cycle of the schedule
read data back      three cycles after the slice memory cycle
``busy``            ``c + 1`` up to the cycle of the last request on the
                    outputs, ``c + 18 + t_last`` forward and
                    ``c + 15 + u_last`` backward (``c + 15`` and ``c + 12``
                    for a lane without entries)
``halt``            ``busy`` and every request are clear from the cycle
                    after ``halt``, and the stream is dropped
``backward``        set by ``start_bwd``, cleared by ``start_fwd``
host request        ``host_en`` in cycle ``h``, which is also the store
                    cycle, ``host_ack`` and ``host_rdata`` in ``h + 3``
ECC event           the first cycle of the entry in the decode stage, or
                    with ``host_ack`` for a host read
==================  ========================================================

``ecc_corrected`` pulses once per corrected word, so a structure word and its
L value count as two events, and the second pulse follows one cycle later
when both are corrected in one read. ``ecc_double`` pulses for a double error
in an L plane and ``ecc_double_struct`` for one in the structure plane. The
stream checks the L value only of an entry whose corrected structure word has
``row != col`` and no double error, because the lane uses no other value. A
host read checks every word it returns.
``fault`` is set by either pulse and cleared by the next start pulse. A
structure word with a double error is issued as a filler with a gap of 0, so
that neither its labels nor its gap are used. The later entries of the
stream no longer keep their slots, so the lane issues them as fillers too,
and the stream still ends within its phase.

One ``lane_encode`` in the solver top forms the code of every host write for
the eight lanes (``host_code``). It encodes the write data as the low word
of a structure entry or as an L value, and applies the ``ECC_INJECT`` flips
in the layout of the plane, except on a high-word write, whose bits 4:0 the
lane stages unchanged. The code is linear, so a lane adds the check bits of
its staged high bits, which sit at code positions 39 to 43, to the shared
code when it stores a structure entry. ``factor_store`` with ``ENCODE`` set
to 1 encodes host writes itself, which is how the refactorization testbench
uses it.

The ``ECC_INJECT`` flips are taken with ``host_en`` and apply to that write.
A host access whose store cycle meets a start pulse or a busy lane is
dropped and reads as 0, which cannot happen while the bus target answers
BUSY. Port B of the three factor planes is reserved for the refactorization
engine. ``factor_store`` carries it as raw stored words, and ``solve_lane``
ties it off until the engine is built.

Vector slice
------------

Each slice keeps its 128 local rows in four 512 x 32 simple dual-port
memories, one EBR each, with the word layout of the vector engine chapter.
Memory ``m`` holds words ``4m`` to ``4m + 3`` at address ``{row, word[1:0]}``.
Every memory has one read and one write port. The crossbar uses memories 0
and 1 during the solves. The engine, the scale phase, the right-hand side
phase, the copy unit, the period control port, the refactorization writes
and the host share the ports in the cycles that the compiler and the rules
of the vector engine chapter give them. A simulation stops with an error if
two of them use one port in one cycle. The check counts every requester
separately, each engine operation included.

Because the requesters never meet, every read address, write address and
write data is an AND-OR of its requesters with one-hot enables rather than a
priority chain. Memories 0 and 1 share one write address and one write data
bus. ``w`` goes to both copies, and every other writer of either memory uses
a word whose address bits 1:0 are zero or writes memory 0 alone, so only the
two write enables differ.

The host and the period controller reach a slice through fields that the
solver top registers once for all eight slices:

=============  =====  ========  ===============================================
Signal         Width  Scope     Content
=============  =====  ========  ===============================================
host_en        1      slice     host access, in cycle ``h``
host_we        1      shared    write, registered in ``h``
host_word      4      shared    word of the row, registered in ``h``
host_check     7      shared    check bits and flips of a D^-1 write
aux_en         1      slice     period controller request
aux_op         2      shared    request kind
ext_row        7      shared    host row from ``h + 1``, or the request's row
                                with ``aux_en``
ext_data       32     shared    host write data from ``h + 1``, or the
                                request's value with ``aux_en``
ext_rdata      32     slice     read data with ``host_ack`` or ``aux_ack``
=============  =====  ========  ===============================================

The top selects the controller's row and value onto ``ext_row`` and
``ext_data`` only while a request is delivered, which never happens while a
host access waits, and it takes the read data of both ports through one 8:1
selection. The slice returns no data for a host write, and the top answers
such a write with data 0 as before.

D^-1 is stored as data only. Its check bits sit in word 14, copy 0 in bits
6:0 and copy 1 in bits 14:8. One encoder in ``solver.v`` forms the check
bits and the ``ECC_INJECT`` flips of a host write of word 1 or 2. The slice
writes the word and, one cycle later, its half of word 14 from the word
read in the cycle of the write. The scale phase reads the active copy from
memory 0 and word 14 from memory 3 in one cycle and corrects the value on
its way into the multiplier. Host reads of words 1 and 2 return corrected
data. Both count their events.

Vector engine
-------------

The engine has one FP32 multiplier and one FP32 adder. It starts rows on a
grid of seven cycles, from the slice program that the compiler writes into
word 15 of the rows (see the vector engine chapter). A variable row takes
two grid units and an equality row one. Every operation of a row sits at a
fixed offset from its start, in ``rtl/gen/vec_program.vh``, which
``tools/vecprog.py`` writes.

The block RAMs have no output register. The read data of memories 1, 2 and
3 goes through an operand read register (``eng_dout``) before it reaches a
unit input, the clamp bound or a hold register, so an operand read in cycle
``c`` is used in ``c + 2``. ``eng_dout`` loads only in the cycle after an
operand read of its memory and holds the value until the next, because the
crossbar and the host read the same memories in between. The crossbar, the
copy unit, the program entry, the D^-1 check of the scale phase and the host
port take the memory output directly. An operation's flag is taken from a
flop one cycle ahead, so every unit input select starts at a register.

Since rows start on the grid, the row of an operation at offset ``o``
started ``o / 7`` grid units ago, and the operation can only fall in grid
phase ``o mod 7``. The engine therefore keeps the rows in flight in a short
register per grid unit (valid, kind, local row) rather than a register per
cycle, and decodes each operation from the grid phase and that register.

Each unit input selects among a fixed list of sources with one-hot terms,
one per operation:

===========  ==============================================================
Input        Sources
===========  ==============================================================
mul a        the six constants, the held ``xt`` and ``E``
mul b        memory 1 and 2 read data, adder result, held ``xn``, ``zn``
             and ``dn``
add a        memory 1 and 3 read data, adder and multiplier results, two
             shared hold registers and the held ``xn``
add b        ``c``, multiplier result, memory 2 read data, held ``bg``,
             ``zn``, ``vn`` and ``gn``
===========  ==============================================================

An addition takes its operands in either order, so the programs put memory 2
read data and ``bg`` on input b only and the multiplier result on both
inputs, which is the assignment with the fewest sources.

A hold register is loaded at a fixed offset and read at others. Where two
values never live at once, for any sequence of rows, they share one register
(``a1`` and ``alpha gnu``, ``zr0``, ``zr`` and ``d1``). An equality row
keeps ``ln`` in the register of ``xn``, ``tn`` in that of ``gn`` and ``bt``
in that of ``bg``.

The clamp compares the adder result with the flushed lower and upper bounds
side by side and registers ``zn``. One flush on ``eng_dout`` of memory 1
serves both bounds: the lower bound is flushed when it is loaded into its
hold register, the upper bound when it is used. The comparators take no
subnormal input, because the adder never returns one and the bounds are
flushed, so a value counts as zero exactly when its exponent is zero. The partial norms
are running maxima of the magnitude bits of the adder result. They have no
asynchronous reset, and the backward start pulse clears them through the
synchronous reset of their flops.

The right-hand side phase runs the variable rows every four cycles and then
the equality rows every two, with fixed offsets of their own. The scale
phase runs one row per cycle. A row that finishes while the crossbar still
writes leaves ``b`` in word 13 and joins a 128 x 7 list in distributed RAM
(the ``mem_dist`` wrapper). The copy unit moves those rows into words 0 and
4 once the crossbar has written for the last time, in the cycles the rule of
the vector engine chapter leaves free.

Programs
~~~~~~~~

``tools/vecprog.py`` holds the two row programs as tables of offsets. It
replays every sequence of up to six rows, with up to two idle grid units
between them, cycle by cycle and symbolically: every unit, memory port,
hold register and norm input is tracked, and every stored word and norm is
compared with the formulas of the vector engine chapter. It also checks
that the figures in ``rtl/params.json`` match the tables. The offsets were
found with a constraint solver run once outside the flow and are kept in
the tool. After a change, run ``make vec-rom`` and then ``make vec-check``.

Sequencer
---------

The sequencer holds the solver registers and runs the phases forward, scale,
backward and reduction, each followed by ``phase_gap`` cycles, and the
right-hand side phase before them when a run starts with START, or with
STEP after anything has written the slices or an idle register. A phase
begins with its start pulse, which is the first cycle of the phase:

=========  =========================================================
Phase      Cycles
=========  =========================================================
rhs        ``RHS_CYCLES``
forward    ``NUM_SLOTS + 19``
scale      ``SCALE_CYCLES``
backward   ``BWD_CYCLES``
reduction  8
=========  =========================================================

The compiler writes the three vector phase lengths, because the backward
phase depends on its replay of the slice programs. The reduction phase takes
the maximum over the slices in a three-level registered tree, compares both
norms with the tolerances (IEEE ``<=`` after the flush) and latches
``PRIM_NORM`` and ``DUAL_NORM`` at its end. The decision follows at the end
of the gap that closes the iteration. ``ITER_CYCLES`` counts from the first
forward cycle to that point, so it equals the compiler's figure.
``RUN_CYCLES`` counts from the accepted START or STEP write to the last busy
cycle, including the two cycles of clock start-up.

A run stops after the iteration in which the solve converges, after
``MAX_ITER`` iterations, or after one iteration for STEP. ABORT stops it at
the end of the current iteration, so that every row holds the same
iteration. A double error in an L plane or D^-1 (``FACTOR_FAULT``) and a
double error in the structure plane or the K value table
(``STRUCT_FAULT``) stop the run at the end of the current phase. START and
STEP clear ``CONVERGED``, ``ITER_LIMIT``, ``FACTOR_FAULT`` and ``ABORTED``.
``STRUCT_FAULT`` stays set until the host writes a structure entry or a K
value, and it clears ``FACTOR_VALID``, so START and STEP answer BUSY.

Refactorization control
~~~~~~~~~~~~~~~~~~~~~~~

The sequencer also drives the refactorization engine (``rtl/solver/refactor.v``),
which the solver top connects to port B of every lane's factor store, to the
slices' ``rf_*`` port and to the register bus at 0x01_0000. The rules are
those of the interface chapter ("Refactorization control"). The control adds
these registers to the sequencer:

==================  ======================================================
Register            Use
==================  ======================================================
``refactoring``     a start was taken and its factor is not swapped in
``factor_ready``    the engine's ``done`` was seen, so the next boundary
                    swaps
``target_exp``      biased exponent of the target rho, from which the
                    engine's ``rho`` and ``rho_e_inv`` and the swapped
                    ``RHO``, ``RHO_INV`` and ``RHO_E_INV`` are formed by
                    exponent arithmetic
``adapt_count``     unconverged iterations since the last decision point
``factor_valid``    ``STATUS.FACTOR_VALID``
``swap_pending``    a SWAP event waits for a free event cycle
==================  ======================================================

The rho decision uses the exponent fields of ``PRIM_NORM`` and ``DUAL_NORM``,
which are latched when the reduction ends, in the cycle that ends the
iteration, so it needs an 11-bit subtraction, a shift and two clamps, and no
FP unit. The engine forms ``add(SIGMA, 2^k)`` itself and the sequencer takes
it at the swap. A swap at the end of an iteration sends the run to the
right-hand side phase instead of the forward phase, and the deadline check
of that boundary adds ``RHS_CYCLES + 2``.

The solver top keeps every slice's clock gate open while the engine is busy,
because its structure and L value reads and its D^-1 writes can reach any
slice at any time. One SECDED encoder in the top forms the check bits of the
engine's D^-1 words for the slices. The slice takes a D^-1 word only in a
forward phase or while it is idle, so an engine run that overlaps iterations
takes longer than one on an idle solver (31,590 against 27,608 cycles for
``small_n4m2h8``). Host accesses to the factor stores and to the D^-1 words
answer BUSY while ``refactoring`` is set.

The connection added the following, as yosys ``synth_ecp5 -noflatten``
counts the solver with the FPGA wrappers (the command of ``make
vec-synth``), before and after, on the working tree over commit
``2d02471``:

=====================  ======  =====  ======  ====  ===========
Unit                   LUT4    CCU2C  Flops   EBRs  Multipliers
=====================  ======  =====  ======  ====  ===========
solver, no engine      54,799  3,814  25,283  155   64
solver with engine     58,792  4,177  27,466  180   72
sequencer before       2,679   420    1,508   0     0
sequencer after        3,102   499    1,604   0     0
=====================  ======  =====  ======  ====  ===========

The engine with its arithmetic, SECDED blocks and tables comes to 3,497
LUT4, 284 CCU2C, 2,086 flops, 25 block RAMs and 8 multipliers of the
difference. The sequencer grew by 423 LUT4, 79 CCU2C and 96 flops for the
decision, the start and swap control, the new registers and the SWAP event.
Out of context (``make ooc-vec`` with the sequencer harness, nextpnr-ecp5 at
67 MHz, one thread) the sequencer reaches 71.27 and 70.23 MHz on seeds 1
and 2, against 74.67 and 76.08 MHz before. Its critical path now runs from
the registered bus write through the refusal decode of CTRL to the run
start. The engine's routes to the eight lanes are not in any
out-of-context figure.

Period controller path
----------------------

The period controller (``rtl/solver/period_ctl.v``, ``doc/period.rst``) sits
next to the sequencer in the core domain. Its ``solve_start`` starts a run as
a START write does, with ``b`` marked stale so that the run begins with the
right-hand side phase. Such a run checks before the right-hand side phase and
before every later iteration that the iteration can end before the solve
deadline, as the interface chapter gives. The sequencer answers with
``solve_done`` one cycle after the last busy cycle of a run that the
controller started, together with ``solve_converged``,
``solve_iterations`` and ``solve_fault`` (factor or structure fault). A
``solve_start`` that finds the sequencer running or stopped by a structure
fault is answered at once with no iteration, so the period is invalid.

The controller's slice requests (``aux_*``) go to the vector slice of the
label's bits 2:0. They pass one register stage in the solver top:

1. ``aux_en`` from the controller raises the clock-gate enable of the slice
   and sets a pending flag.
2. In a later cycle, when the gate is open and no host store or slice access
   is in flight, the request reaches the slice.
3. The gate stays open up to and including the cycle of the slice's
   ``aux_ack``, so the slice clears its acknowledge before its clock stops.

The slice tracks a request with a five-stage token, and the ``l`` write
takes its product from the last stage. The clock of an ``h`` write or a
``z`` read stops with that token still in an early stage, so every
``aux_en`` restarts the token at the first stage and a left token never
acts for the next request.

A host store or slice access waits while a request is pending or in flight,
because both use the slice's memory ports. The controller issues requests
only while the sequencer is idle, and the sequencer holds the first phase of
a run until no request is pending or in flight, so a host START never meets
a request in a slice. With the request taken in the cycle after ``aux_en``,
the latency from ``aux_en`` to ``aux_ack`` seen by the controller is
``a = 3`` for ``aux_op`` 0 and 2, and 6 for ``aux_op`` 1.

The ``h`` writes of a period therefore take ``6 (N + M)`` cycles from the
state deadline, the run starts 2 cycles later, and its first phase 3 cycles
after that, at cycle ``8,197 + 6 (N + M)``. That is cycle 8,215 for the
small period case and 8,269 at full size. The model's closed loop counts
its solve window from the state deadline, so the two agree on the number of
iterations only while the start falls within the margin that the window
leaves after its last whole iteration. ``tb/period_loop.py`` refuses a case
whose margin is shorter than the ``h`` writes, and the testbench checks the
measured start against the margin.

Solver events
~~~~~~~~~~~~~

The sequencer gives the trace events of the interface chapter ("Solver
events"): the start of a run, the end of every iteration (with the converged
one marked), the end of a run with its STATUS word, double errors and
swaps. The
top level passes them to ``trace_top`` (``sol_ev_*``).

Resources
---------

``make vec-size`` synthesizes one slice with its units for the device,
flattened (yosys ``synth_ecp5 -nowidelut``), and compares it with the
slice's budget of 1,700 LUT4 equivalents (LUT4 plus two per CCU2C). ``make
vec-synth`` synthesizes the solver alone, keeps the hierarchy and prints the
cell counts of the vector slice, the sequencer and the FP32 units. A slice
synthesized alone with ``-nowidelut -noflatten`` at commit b83d750, each
part counted without its submodules, is made of:

==================  =====  =====  =====  =======  ====  ===========
Unit                LUT4   CCU2C  Flops  DPR16X4  EBRs  Multipliers
==================  =====  =====  =====  =======  ====  ===========
vector slice        2,158  161    951    0        0     0
fp_add              428    44     142    0        0     0
fp_mul              100    60     203    0        0     4
secded decoder      155    0      0      0        0     0
copy list           52     0      0      16       0     0
memories (4)        8      0      0      0        4     0
==================  =====  =====  =====  =======  ====  ===========

Flattened (``make vec-size``), the slice comes to 2,771 LUT4 and 273 CCU2C,
which is 3,317 LUT4 equivalents and 1,296 flops, so the eight slices need
about 26,500 against 13,600. Without the three arithmetic units the slice's own logic is mostly
the selection of the four unit inputs among 28 sources of 32 bits, the
addresses and write data of the four memories, the clamp's three IEEE
comparisons and the host port. ``runs/vector-engine.md`` ("Size, second
pass") gives each share and the steps that led here. The sequencer took
2,674 LUT4 and 1,681 flops after the timing fixes of
``runs/ooc-vector-slice.md``.

The period controller path added the following to the whole solver, as
``make vec-synth`` counts it with submodules (yosys ``synth_ecp5
-noflatten``, FPGA wrappers):

======================  ======  =====  ======  ====  ===========
Solver                  LUT4    CCU2C  Flops   EBRs  Multipliers
======================  ======  =====  ======  ====  ===========
without the controller  56,817  4,359  24,336  152   64
with the controller     57,943  4,478  24,627  155   64
======================  ======  =====  ======  ====  ===========

The controller itself takes 673 LUT4, 74 CCU2C, 241 flops and its three
block RAMs. The sequencer grew by 287 LUT4, 45 CCU2C and 47 flops for the
deadline check, the run report and the events, and the solver top by 88
LUT4 for the side-port path and the extra wait state.
