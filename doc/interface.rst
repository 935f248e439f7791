Interface
=========

You reach the prototype through the USB FIFO host port, which carries framed
register-bus reads and writes and, later, the trace stream. The CPU reaches
the same register bus through its own bus map. This chapter lists every port
and register seen from outside and says what happens when two requests meet
on one address or resource.

Host port framing
-----------------

The host port is an 8-bit synchronous FIFO bridge (FT232H style) clocked by
its 60 MHz CLKOUT. Bytes from the host form request frames. Addresses are
byte addresses on the register bus and must be word aligned. Words are sent
least significant byte first. The address field is big-endian.

=========  ==========================================  ======================
Request    Bytes                                       Response
=========  ==========================================  ======================
write      0x01, addr[23:16], addr[15:8], addr[7:0],   0x81, status
           count, then 4 (count + 1) data bytes
read       0x02, addr[23:16], addr[15:8], addr[7:0],   0x82, then
           count                                       4 (count + 1) bytes,
                                                       then status
=========  ==========================================  ======================

A frame moves ``count + 1`` words (1 to 256) at ascending addresses, wrapping
from 0xFFFFFC to 0x000000. Bits 1:0 of the address are ignored. Responses
come back in request order. The status of a read comes after its data, so the
data can stream while the bus is still being read. Any other first byte is
answered with ``0xFF, 0x04``. The bridge then discards input bytes, without
further answers, until the next 0x01 or 0x02, which starts a frame. A frame
that the bridge has already begun can still need up to 1,024 bytes, so the
host resynchronizes by sending 1,024 bytes of 0x00 (a no-op byte, which gets
no response), discarding whatever comes back, and then sending its next
frame. The host does the same after a reset of the USB domain.

======  ===================  ==============================================
Status  Name                 Meaning
======  ===================  ==============================================
0x00    OK                   every word was transferred
0x01    DECODE               an address of the frame decodes to nothing
0x02    BUSY                 the target refused (for example, a store write
                             while the solver runs)
0x03    RESET                the core domain was in reset, or went into
                             reset while the frame was in flight
0x04    FRAME                unknown request byte
======  ===================  ==============================================

The status is that of the first word that failed. Words of a write frame after
a failing word are not written. A read frame always returns ``4 (count + 1)``
data bytes, and words from the failing one on read as 0.

0x00 is a no-op byte between frames.

Register bus
------------

The register bus runs in the core domain. A master holds ``valid`` with
``write``, ``addr[23:2]`` and ``wdata`` until the target answers with a
one-cycle ``ready`` that also carries ``rdata`` and ``error[1:0]`` (0 OK,
1 decode, 2 busy). One transfer is outstanding per master. The host bridge and
the CPU are the two masters; an arbiter grants them in turn, so when both
address one register in the same cycle the order between them is free and
each transfer is applied whole. Bits outside a register's listed fields are
ignored on a write and read as 0.

Address map
-----------

==================  =========  ===========================================
Base                Size       Contents
==================  =========  ===========================================
0x00_0000           4 KB       system registers
0x00_1000           4 KB       solver registers
0x01_0000           64 KB      refactorization engine: K value table and
                               engine tables (``doc/refactor.rst``)
0x10_0000 + l 64K   32 KB      factor store of lane l (l = 0..7)
0x20_0000 + s 8K    8 KB       vector slice s (s = 0..7)
0x30_0000           4 KB       CPU control (``doc/cpu.rst``)
0x30_2000           24 KB      motor I/O: period timer, PWM, encoders, ADC
                               port, kill logic, UART and LEDs
                               (``doc/motor_io.rst``)
0x38_0000           32 KB      CPU SRAM window, BUSY while CPU_CTRL.RUN is
                               set (``doc/cpu.rst``)
0x40_0000           64 KB      Ethernet MAC registers and frame buffers
                               (``doc/ethernet.rst``)
0x50_0000           4 KB       trace and HyperRAM registers
                               (``doc/trace.rst``)
==================  =========  ===========================================

Unmapped addresses answer with a decode error. Regions of units that are not
built yet answer with a decode error too, and are listed in the README's
known issues.

System registers
~~~~~~~~~~~~~~~~

======  ==============  ====  ============================================
Offset  Name            Type  Content
======  ==============  ====  ============================================
0x00    ID              RO    0x54524E31
0x04    VERSION         RO    0x00010000
0x08    SCRATCH         RW    any value, reset 0
0x0C    RESET_CAUSE     RW1C  bit n set when domain n left reset since the
                              last clear: 0 core, 1 hram, 2 eth_tx,
                              3 eth_rx, 4 usb. Exits during a core
                              reset are recorded as the core leaves
                              it, so a reset of the core alone reads
                              0x01, a PLL lock loss 0x07 and a board
                              reset 0x17.
0x10    CYCLE_LO        RO    core cycle counter, low word (latches high)
0x14    CYCLE_HI        RO    high word latched by the last CYCLE_LO read
======  ==============  ====  ============================================

Solver registers
~~~~~~~~~~~~~~~~

FP32 registers hold IEEE bit patterns. Writes to registers marked "idle"
answer BUSY while ``STATUS.BUSY`` is set and change nothing. Writes to
registers marked "factor" also answer BUSY while ``STATUS.REFACTORING`` is
set.

======  ================  ====  =========================================
Offset  Name              Type  Content
======  ================  ====  =========================================
0x000   CTRL              W     bit 0 START: run iterations until
                                converged or MAX_ITER. Bit 1 STEP: run one
                                iteration. Bit 2 ABORT: stop at the end
                                of the current iteration (the first one
                                when it comes during the right-hand side
                                phase). ABORTED stays clear if that
                                iteration converged. Bit 3 FACTORIZE: factorize
                                ``K(RHO)`` into the spare L plane and D^-1
                                copy. START, STEP and FACTORIZE are idle
                                writes.
0x004   STATUS            RO    bit 0 BUSY, bit 1 CONVERGED, bit 2
                                ITER_LIMIT, bit 3 FACTOR_FAULT (double
                                error in an L plane or D^-1), bit 4
                                STRUCT_FAULT (double error in the
                                structure plane or the K value table),
                                bit 5 ABORTED, bit 6 REFACTOR_REQ (an ECC
                                event waits for a refactorization), bit 7
                                FACTOR_VALID, bit 8 DEADLINE (a periodic
                                solve stopped because its next iteration
                                would end after the solve deadline), bit 9
                                REFACTORING (the engine runs, or has
                                finished and waits for the swap), bits
                                31:16 iterations of the last run
0x008   CONFIG            RW    idle, factor. bit 0 active L plane (0 A,
                                1 B), bit 1 active D^-1 copy (0 or 1). A
                                write sets FACTOR_VALID
0x00C   MAX_ITER          RW    idle. 1 to 65535
0x010   NUM_SLOTS         RW    idle. stream length T
0x014   BWD_CYCLES        RW    idle. cycles of the backward phase, the
                                schedule's ``cycles backward``
0x018   SCALE_CYCLES      RW    idle. cycles of the scale phase
0x01C   RHS_CYCLES        RW    idle. cycles of the right-hand side phase
0x020   SIGMA             RW    idle, factor. FP32
0x024   RHO               RW    idle, factor. FP32, 2^k with
                                -126 <= k <= 116
0x028   RHO_INV           RW    idle, factor. FP32, 2^-k
0x02C   RHO_E_INV         RW    idle, factor. FP32, 2^(-10-k)
0x030   ALPHA             RW    idle. FP32
0x034   BETA              RW    idle. FP32, 1 - alpha
0x038   SIGMA_PLUS_RHO    RW    idle, factor. FP32, add(sigma, rho)
0x03C   EPS_PRIM          RW    idle. FP32
0x040   EPS_DUAL          RW    idle. FP32
0x044   ADAPT             RW    idle. bits 15:0 adapt_interval (0 turns
                                rho adaptation off), bits 23:16 adapt_th.
                                Reset 0. A write clears the adaptation
                                count
0x048   RHO_RANGE         RW    idle. bits 7:0 k_min, bits 15:8 k_max,
                                two's complement. Reset 0
0x060   PRIM_NORM         RO    FP32, last completed iteration
0x064   DUAL_NORM         RO    FP32, last completed iteration
0x068   ITER_CYCLES       RO    core cycles of the last iteration
0x06C   RUN_CYCLES        RO    core cycles of the last run
0x070   ECC_CORRECTED     RW1C  corrected errors, all planes and D^-1,
                                saturating; any write clears
0x074   ECC_DOUBLE        RW1C  double errors, saturating
0x078   ECC_INJECT        RW    bits 5:0 first bit to flip, bit 6 enable,
                                bits 13:8 second bit, bit 14 enable. The
                                flips apply to the stored word (data and
                                check bits) of the next host write to a
                                factor store plane or a D^-1 word, then the
                                register clears.
0x080   LANE_ENTRIES[l]   RW    idle. 0x080 + 4 l, entries in lane l
0x0A0   LANE_BWD_WAIT[l]  RW    idle. 0x0A0 + 4 l, T - 1 - t_last(l)
0x0C0   SLICE_ROWS[s]     RW    idle. 0x0C0 + 4 s, bits 7:0 nv_s,
                                bits 15:8 ne_s
0x100   STATE[i]          RW    0x100 + 4 i, i < 16. Measured state
                                x_meas, FP32
0x140   STATE_COMMIT      W     any write before cycle 8,192: the state
                                of this period is complete
0x180   COMMAND[j]        RO    0x180 + 4 j, j < 8. u_0 of the result
                                applied for the next period, FP32, reset
                                +0
0x1A0   PERIOD_STATUS     RO    bit 0 VALID (period_valid), bit 1
                                CONVERGED, bit 2 UNDERRUN, bit 3
                                STATE_LATE, bit 4 FACTOR_FAULT, bit 5
                                SAMPLE_MISSING, bit 6 STREAM_LATE, bit 7
                                DONE, bits 31:16 iterations. Clears at
                                period_start
0x1C0   TRAJ_DATA         W     next value of the open ahead step, FP32.
                                BUSY with N values open or the FIFO full
0x1C4   TRAJ_COMMIT       W     commit the open step. BUSY unless N
                                values are open and fewer than 255 steps
                                wait
0x1C8   TRAJ_STATUS       RO    bits 7:0 committed steps waiting, bit 8
                                UNDERRUN, bit 9 LOADED, bits 14:10 values
                                of the open step, bits 31:16 missed steps
0x1D0   PERIOD_CTRL       RW    bit 0 PERIODIC: start a solve at every
                                state deadline. Bit 1 LOAD: move H + 1
                                committed steps into the window. Bit 2
                                FLUSH: empty the FIFO, clear the missed
                                count, unload the window. LOAD and FLUSH
                                read as 0 and are BUSY unless PERIODIC is
                                clear and the controller is idle, LOAD
                                also until H + 1 steps are committed
0x1E0   DIMS              RW    bits 4:0 N (1 to 16), bits 11:8 M (1 to
                                8), bits 24:16 H. Reset N = 1, M = 1,
                                H = 0. BUSY like FLUSH and for N or M out
                                of range. A write flushes
0x200   STATE_LABEL[i]    RW    0x200 + 4 i, i < 16. Bits 9:0 label of the
                                state row x_0 = x_meas of state i
0x240   COMMAND_LABEL[j]  RW    0x240 + 4 j, j < 8. Bits 9:0 label of the
                                command row u_0 - du_0 = u_prev of input j
0x260   INPUT_LABEL[j]    RW    0x260 + 4 j, j < 8. Bits 9:0 label of the
                                variable u_0 of input j
0x800   ROW_MAP[p]        RW    0x800 + 4 p, p < 512. Bits 9:0 label of
                                variable p = k N + c of the window
======  ================  ====  =========================================

Offsets 0x100 to 0xFFF belong to the period controller
(``rtl/solver/period_ctl.v``, ``doc/period.rst``), which answers one cycle
later than the other solver registers. For 32 cycles after a core reset
every period register answers BUSY while STATE and COMMAND are cleared.
Writes of COMMAND, PERIOD_STATUS and TRAJ_STATUS are answered OK and
ignored, and reads of STATE_COMMIT, TRAJ_DATA and TRAJ_COMMIT return 0.

START and STEP clear CONVERGED, ITER_LIMIT, FACTOR_FAULT and ABORTED. A run
stops after the iteration that converges, after MAX_ITER iterations, or after
one iteration for STEP. A double error stops it at the end of the current
phase, ABORT at the end of the current iteration. START and a periodic solve
begin with the right-hand side phase. A STEP skips it when the run before it
ended with an iteration and since then no idle register and no slice word
has been written (a write of the read-only word 14 counts) and no swap has
taken place. START and STEP answer BUSY while FACTOR_VALID is clear, and a
CTRL write that is answered BUSY starts nothing. STRUCT_FAULT stays set
until the host writes a structure entry's low word or a K value table entry.
REFACTOR_REQ is cleared by a write of CONFIG and as the refactorization
control section gives. RUN_CYCLES counts from the accepted START or
STEP write to the last busy cycle. RUN_CYCLES is 3 plus the ITER_CYCLES of
each iteration, plus RHS_CYCLES + 2 when the run begins with the right-hand
side phase. ECC_INJECT applies to a write of a
structure entry's low word, an L plane entry or a D^-1 word, and host reads
of these words count their ECC events too. Offsets of the solver window that
are not listed answer a decode error, and writes of read-only registers are
answered OK and ignored.

The period controller's ``solve_start`` starts a run as START does, and
every start clears DEADLINE. Such a run starts no iteration that would
end after the solve deadline. Before the right-hand side phase or the next
iteration, the sequencer requires ``c + 1 + len <= 98,304``, where ``c`` is
the cycle within the period and ``len`` is the iteration length from the
phase registers,
``NUM_SLOTS + 19 + SCALE_CYCLES + BWD_CYCLES + 8 + 4 x 2`` cycles, plus
``RHS_CYCLES + 2`` before the first iteration. If the check fails the run
ends with DEADLINE set, and the period controller applies ``z`` of the
last complete iteration. A run that the host started is never cut by the
deadline.

Factor store
~~~~~~~~~~~~

In the 64 KB window of lane ``l``:

==========  ==============================================================
Offset      Content
==========  ==============================================================
0x0000      structure entry e at 8 e (low word, bits 31:0) and 8 e + 4
            (high word, bits 4:0 = entry bits 36:32). A write of the high
            word is held in a staging register of the lane; a write of the
            low word stores the whole entry with the staged high bits.
0x4000      L plane A, entry e at 4 e
0x6000      L plane B, entry e at 4 e
==========  ==============================================================

Reads return the corrected data. Every write generates the check bits.
Store reads and writes answer BUSY while the solver runs or
``STATUS.REFACTORING`` is set.

Vector slices
~~~~~~~~~~~~~

In the 8 KB window of slice ``s``, word ``k`` of local row ``r`` is at
``(16 r + k) 4``, with the word layout of the solver specification. Reads and
writes answer BUSY while the solver runs. Reads and writes of the D^-1 words
(1, 2 and 14) also answer BUSY while ``STATUS.REFACTORING`` is set. A write of word 0 or 4 writes both
copies of w. Word 14 holds the check bits of both D^-1 copies, which the
writes of words 1 and 2 form. It is read-only, and a write of it is answered
OK and ignored. Word 15 holds the slice program entry that the host loads.

Refactorization control
~~~~~~~~~~~~~~~~~~~~~~~

The refactorization engine (see the refactorization engine chapter) computes
the factor of ``K(2^k)`` into the L plane and the D^-1 copy that CONFIG does
not name, while the solve lanes keep iterating on the active ones. When it
has finished, the sequencer swaps the new factor in together with its rho.
The rules below follow the factor-plane handoff model (see the protocol
models chapter).

Three requests start the engine. Each is taken in one cycle, called its
start cycle ``t``. ``STATUS.REFACTORING`` is set from cycle ``t + 1``, the
engine sees its start in cycle ``t + 1`` and is busy from cycle ``t + 2``.

==============  ======================================  ==================
Request         Start cycle                             k of the factor
==============  ======================================  ==================
FACTORIZE       the cycle in which the sequencer        exponent of RHO
                accepts the CTRL write                  (bits 30:23 - 127)
rho decision    the cycle that ends an iteration, as    the decided k
                the solver chapter ("Rho adaptation")
                gives
ECC request     any cycle with REFACTOR_REQ set in      exponent of RHO
                which neither of the others starts
==============  ======================================  ==================

A FACTORIZE write answers BUSY, and starts nothing, while the solver runs,
in the cycle of the period controller's ``solve_start``, while REFACTORING
or STRUCT_FAULT is set, and while ``REF_ROWS`` is 0 (the engine has no
tables). A rho decision and an ECC request start the engine only while
REFACTORING and STRUCT_FAULT are clear and ``REF_ROWS`` is not 0. A rho
decision also needs REFACTOR_REQ clear. The priority is host FACTORIZE, rho
decision, ECC request, but only FACTORIZE and an ECC request can meet in one
cycle, because FACTORIZE is refused while the solver runs and a rho decision
needs REFACTOR_REQ clear. FACTORIZE then starts the engine and the ECC
request is merged into it.

REFACTOR_REQ is set in the cycle after an ECC event is counted
(``ECC_CORRECTED`` or ``ECC_DOUBLE``). The ECC request's start cycle
clears it, and so does every cycle in which REFACTORING is set, because the
swap retires the plane and the copy that gave the event. A new event in the
same cycle wins over either clear. An ECC event during a refactorization is
therefore merged into it, and REFACTOR_REQ reads as set for one cycle only.
With ``REF_ROWS`` at 0 nothing clears REFACTOR_REQ but a CONFIG write, as
in the bring-up flow below.

The engine's ``done`` pulse marks its cycle ``t_d``. The swap takes place
in the first cycle after ``t_d`` in which the sequencer ends an iteration
(the cycle before the strobe of its ITERATION or CONVERGED event) or is not
iterating (idle, or in the start-up cycles of a run before the strobe of its
first phase). In the swap cycle these registers change together, and the
new values are seen from the next cycle:

==================  ==================================================
Register            Value after the swap
==================  ==================================================
CONFIG bit 0        the L plane the engine wrote
CONFIG bit 1        the D^-1 copy the engine wrote
RHO                 2^k
RHO_INV             2^-k
RHO_E_INV           2^(-10-k)
SIGMA_PLUS_RHO      ``add(SIGMA, 2^k)``, formed by the engine
STATUS              FACTOR_VALID set, REFACTORING clear
==================  ==================================================

The swap also marks ``b`` stale. If the run goes on after a swap at the end
of an iteration, the next iteration begins with the right-hand side phase,
and the deadline check of a periodic run counts ``RHS_CYCLES + 2`` more
cycles for it, as it does before the first iteration. A run that starts
after an idle swap begins with the right-hand side phase too, STEP
included. Every swap gives the SWAP trace event.

FACTOR_VALID is set by a swap or by an accepted CONFIG write, and cleared
by a core reset and whenever STRUCT_FAULT is set. START and STEP answer
BUSY while it is clear, and a ``solve_start`` of the period controller ends
at once with no iteration, so the period is invalid.

An engine run can end in three ways:

=================================  ========================================
Event                              Outcome
=================================  ========================================
``done``                           the swap as above
double error in a structure word   STRUCT_FAULT, FACTOR_VALID clear,
or K value read by the engine      REFACTORING clear, no swap
double error in an L value the     REFACTORING clear, no swap,
engine wrote earlier in the run    REFACTOR_REQ set, so the refactorization
                                   starts again and rewrites the spare
                                   plane
=================================  ========================================

STRUCT_FAULT set by any other reader (a solve lane, or a host read of a
structure entry or K value) also stops the engine, with the same outcome as
the second row. A core reset stops it and clears every register above, so
CONFIG returns to plane A and copy 0.

Double errors
~~~~~~~~~~~~~

===================================  =====================================
Double error                         Outcome
===================================  =====================================
L plane or D^-1, read by an          the run stops at the end of the
iteration                            phase, FACTOR_FAULT, REFACTOR_REQ.
                                     FACTOR_VALID stays set, so the next
                                     START runs on the old factor until
                                     the swap of the refactorization
structure plane or K value table,    STRUCT_FAULT, the run and the engine
read by anyone                       stop, FACTOR_VALID clear. The host
                                     must rewrite the word, and either
                                     write CONFIG after loading a factor
                                     or write FACTORIZE
===================================  =====================================

A factor fault makes the period invalid, and after ``KILL_LIMIT`` invalid
periods in a row the kill logic turns PWM off (see the motor I/O chapter).

Loading a factor
~~~~~~~~~~~~~~~~

For bring-up you load the factor yourself. Write the structure entries, the
L values into the plane and the D^-1 words into the copy that you name in
CONFIG, the slice rows and the parameters, and then CONFIG. The CONFIG write
sets FACTOR_VALID. Leave ``REF_ROWS`` at 0 if the engine tables are not
loaded, so that ECC events and ``ADAPT`` start nothing.

With the engine you write the structure entries, the K value table, the
engine's tables and ``REF_ROWS`` (see the refactorization engine chapter,
``tools/refprog.py --writes``), the slice rows and the parameters with RHO,
then FACTORIZE. The solver is idle, so the swap follows in the cycle after
``done``. Poll STATUS until FACTOR_VALID is set before you write START. A
factorization of the full-size case takes about 1,015,000 cycles.

Requests that meet
------------------

===============================================  ===========================
Case                                             Outcome
===============================================  ===========================
Host and CPU write one register in one cycle     order free, both applied
                                                 whole, last grant wins
Host writes a parameter during a solve           BUSY, no effect
Host reads a store or slice during a solve       BUSY, data 0
Host reads a status register during a solve      allowed, value of the
                                                 cycle of the read
Engine D^-1 write to a slice while the period    the engine write waits
controller's request to that slice is in flight  until the request is done
ABORT during a solve                             solve stops at the end of
                                                 the current iteration,
                                                 STATUS.ABORTED
Core reset during a host frame                   RESET status, rest of the
                                                 frame discarded
USB domain reset during a frame                  frame lost, no response
Double error read by an iteration                iteration stops at the end
                                                 of its phase, FACTOR_FAULT
                                                 or STRUCT_FAULT, ABORTED
                                                 stays clear, vectors hold a
                                                 mixed state until the host
                                                 reloads them
Double error read by the host                    data bits as stored, not
                                                 corrected, ECC_DOUBLE
                                                 counts
Host accesses the CPU SRAM window while          BUSY, data 0, no effect
CPU_CTRL.RUN is set
RUN cleared during a CPU bus transfer            the transfer completes, then
                                                 the CPU is held in reset
ECC event on any read of a factor word,          counted, and sets
including the host's and the spare plane's       REFACTOR_REQ (single or
                                                 double), and a double
                                                 error sets FACTOR_FAULT
                                                 or STRUCT_FAULT
FACTORIZE and an ECC request in one cycle        FACTORIZE starts the
                                                 engine, the request is
                                                 merged into it
ECC event while REFACTORING is set               merged, REFACTOR_REQ
                                                 clears in the next cycle
FACTORIZE, CONFIG, RHO, RHO_INV, RHO_E_INV,      BUSY, no effect
SIGMA, SIGMA_PLUS_RHO, a factor store access
or a D^-1 word while REFACTORING is set
Rho decision due while REFACTORING or            no decision, the
REFACTOR_REQ is set                              adaptation count goes on
Engine ``done`` in the cycle that ends an        swap at the end of the
iteration                                        next iteration, or when
                                                 the run ends
Engine ``done`` while idle, START written in     swap in the START's
the next cycle                                   cycle, the run begins
                                                 with the right-hand side
                                                 phase on the new factor.
                                                 START answers BUSY if
                                                 FACTOR_VALID was clear
                                                 before that cycle
FACTORIZE in the cycle of the period             BUSY, no effect, the
controller's ``solve_start``                     periodic run starts
FACTORIZE in the cycle before ``solve_start``    taken, the periodic run
                                                 starts anyway and the swap
                                                 comes at an iteration end
Core reset while REFACTORING is set              engine stopped, no swap,
                                                 CONFIG 0, FACTOR_VALID
                                                 clear
Structure or K value double error while          engine stopped, no swap,
REFACTORING is set                               STRUCT_FAULT, FACTOR_VALID
                                                 clear
TRAJ_COMMIT in the cycle of period_start         counts at the next boundary
STATE_COMMIT in the cycle of period_start        counts for the new period
STATE_COMMIT at cycle 8,192 or later             ignored, STATE_LATE
STATE[i] written after the state deadline        accepted, order against the
                                                 h writes free
LOAD, FLUSH or DIMS during the period's work or  BUSY, no effect
in the cycle of period_start
Period boundary during a LOAD                    held until the LOAD ends,
                                                 taken without a shift
Host-started solve running at the state          no h writes, no solve,
deadline                                         STREAM_LATE, period invalid
Host START or STEP in the cycle of the period    BUSY, the periodic solve
controller's solve_start                         runs
Host starts a solve between the state deadline   the periodic solve ends at
check and solve_start                            once with no iteration,
                                                 period invalid
Host store or slice access while a slice         the access waits until the
request of the period controller is in flight    request is acknowledged,
                                                 and a request waits for an
                                                 access in flight
===============================================  ===========================

Solver events
-------------

The solver reports events to the trace unit as one-cycle strobes
(``sol_ev_valid``, ``sol_ev_code``, ``sol_ev_data``). At most one event is
given per cycle.

=====  ===========  ==========================================================
Code   Event        Data
=====  ===========  ==========================================================
0x10   RUN_START    bit 17 set for a start by the period controller, bits
                    16:0 the cycle within the period
0x11   ITERATION    an iteration ended without converging. Bits 31:16
                    iterations of the run so far, bits 15:0 the
                    iteration's cycles
0x12   CONVERGED    the iteration that converged, data as ITERATION
0x13   RUN_END      the STATUS word after the run ended
0x14   FAULT        a double error was read. Bit 0 FACTOR_FAULT and bit 1
                    STRUCT_FAULT as they stand after it
0x15   SWAP         a new factor was swapped in. Bit 0 the new CONFIG bit 0,
                    bit 1 the new CONFIG bit 1, bit 2 set for a swap at the
                    end of an iteration and clear for one while not
                    iterating, bits 15:8 k (two's complement), bits 31:16
                    iterations of the present run completed at the swap (0
                    while not iterating)
=====  ===========  ==========================================================

A FAULT or SWAP event that meets another event waits for the next free
cycle, and a waiting FAULT goes before a waiting SWAP. The cycle of a SWAP
event is therefore not always the swap cycle, but bit 2 and bits 31:16 tell
where the swap took place. A run that starts in the cycle that reports the
RUN_END of the run before it gives its RUN_START one cycle later.

Events often come in consecutive cycles. The longest such sequence has eight
events: a waiting FAULT or SWAP, the last ITERATION or CONVERGED of a run, its
RUN_END, the RUN_START of a run started at once, a FAULT and a SWAP that
waited, and the RUN_END and RUN_START of a period-controller run that stopped
at its deadline before its first iteration followed by another start. Each
FAULT in it needs a double error of its own. Double errors read in many
consecutive cycles give a FAULT in every free cycle, so their sequence has
no bound.

Ethernet MAC
------------

The MAC's registers, frame windows and resets are specified in the Ethernet
chapter. An eth_rx or eth_tx reset of any length takes the MAC's core side
down from the core cycle after the reset asserts until the crossing is up
again, so the port never accepts a frame transfer while the logic behind it
is in reset.

===============================================  ===========================
Case                                             Outcome
===============================================  ===========================
Access in the first core cycle after an eth_rx   ``STATUS.RX_UP`` clear,
reset ends                                       ``RX_FRAME`` 0, RX window
                                                 and ``RX_RELEASE`` BUSY
Access in the first core cycle after an eth_tx   ``STATUS.TX_UP`` clear,
reset ends                                       ``TX_SEND`` and TX window
                                                 BUSY, ``TX_STATUS.FREE`` 0
Access in the core cycle in which an eth_rx or   order free, answered as
eth_tx reset asserts                             before the reset or as
                                                 while down
===============================================  ===========================

Trace
-----

``RATE`` (0x50_0020) sets the throttle in 1/128 byte per core cycle, bits
7:0. It resets to 205, which allows 80.08 MB/s at 50 MHz, and a write of a
larger value is stored as 205. The trace chapter gives the other registers.

CPU
---

The CSRs ``time`` and ``timeh`` read the machine timer ``mtime``, the counter
at CPU address 0x0200_BFF8. A fetch outside the 32 KB SRAM (CPU addresses
0x0000_0000 to 0x0000_7FFF) raises an instruction access fault with mcause 1
and ``mtval`` and ``mepc`` equal to the fetch address. The CPU chapter gives
the full CSR and trap tables.
