Verification
============

The design is checked at three levels. A top-level testbench drives the real
``turini_top`` through its USB FIFO pins and compares every result with the
bit-exact model's expectation. Unit tests in pytest check the FP arithmetic,
the schedule compiler's limits and hazard rules, and the testbench itself. A
double-precision reference checks the model's solutions and gives the
convergence figures in ``runs/convergence.md``.

Every check fails on a missing input, an unparsed line or a time-out. None of
them skips.

Top-level testbench
-------------------

``tb/tb_top.v`` instantiates ``turini_top`` with an idle board around it
(with PHY and HyperRAM models in the fault build, see `Corner cases`_) and
``tb/usb_fifo_model.v``, a model of an FT232H in synchronous 245 FIFO mode.
The model moves a byte on every CLKOUT edge where RXF# and RD# (or TXE# and
WR#) are both low. It stops with an error if RD# goes low without OE# low a
clock earlier, or if WR# goes low while OE# is low.

===========================  ==============================================
Model setting                Value
===========================  ==============================================
CLKOUT                       60 MHz, starting 150 ppm slow
Drift                        random walk of 1 ppm every 2,000 cycles,
                             limited to +-400 ppm
RXF# and TXE# stalls         a stall starts with probability 8/256 per
                             clock and lasts 1 to 12 clocks
Queues                       64 KB each way (``TB_USB_QUEUE_BITS``). A full
                             send queue makes the host wait, as a driver
                             does
Seed                         ``+usb_seed=N``
===========================  ==============================================

Because the drift is deterministic for a seed, two runs with the same seed
see the same clock edges.

The testbench reads ``load.hex`` and ``expect.hex`` (see the tool files
chapter) from ``+case=DIR``. It groups runs of ascending addresses into write
frames of up to 256 words, keeps up to eight frames in flight, and requires
an OK status for each. For every iteration of ``expect.hex`` it then writes
``CTRL.STEP``, polls ``STATUS`` until ``BUSY`` clears, reads ``PRIM_NORM``,
``DUAL_NORM`` and ``ITER_CYCLES``, and reads every label's slice row in
frames of 16 rows. Words 0, 1, 2, 3, 5 and 13 of each label and both norms
must equal the expectation bit for bit, and ``ITER_CYCLES`` must equal the
compiler's cycles per iteration. Each iteration prints the words checked and
the mismatches, and any mismatch ends the run with ``$fatal``.

With ``+trace=FILE`` the testbench writes one line per register-bus
transfer: the core cycle counted from the first core reset release, the
master (``H`` host, ``C`` CPU), ``W`` or ``R``, the byte address, the data
and the error code.

=====================  ====================================================
Plusarg                Meaning
=====================  ====================================================
``+case=DIR``          case folder holding ``load.hex`` and ``expect.hex``
``+directed=N``        0 none, 1 ID and scratch only, 2 every directed
                       case (default)
``+iterations=N``      check only the first N iterations
``+trace=FILE``        cycle-stamped register-bus trace
``+xcheck=N``          fail on any unknown control output from eight core
                       cycles after the core reset release, and hold the
                       run N USB cycles at the end
``+timeout=N``         USB cycles to wait for a response byte (400,000)
``+usb_log=1``         print every byte at the FIFO pins
=====================  ====================================================

Directed host-port cases
~~~~~~~~~~~~~~~~~~~~~~~~

With ``+directed=2`` these run before the case is loaded, and the probes of a
running solve run during the first iteration.

========================  =================================================
Case                      Checked
========================  =================================================
Registers                 ID, VERSION, SCRATCH write and read back, a
                          two-word read
Unknown frame byte        0x55 is answered 0xFF 0x04, 1,024 no-op bytes get
                          no answer, the next read of ID is correct
Decode error              an unmapped read answers DECODE with data 0, an
                          unmapped write answers DECODE, a read running past
                          ``CYCLE_HI`` gives DECODE and 0 for the failing
                          word, and a write frame whose first word is
                          unmapped leaves ``SIGMA`` unchanged
USB reset in a write      the usb domain is reset alone in mid-frame, the
                          FIFO is purged, and 1,024 no-op bytes and a new
                          256-word frame wait for the first cycle out of
                          reset. The new frame must answer OK and land
                          exactly once, at most one word of the old frame
                          (the transfer already on the bus) may complete,
                          and only before the new frame, nothing else may
                          come back, and ``RESET_CAUSE`` must read 0x10
USB reset in a read       the same in mid-response, followed by a read of ID
Core reset in a write     the core domain is reset alone in mid-frame. The
                          frame answers RESET, a read during the reset
                          answers RESET with data 0, and no word of the cut
                          frame crosses afterwards. A frame waiting when the
                          reset ends must either land whole (OK) or only up
                          to the word that failed (RESET), a following frame
                          must land exactly once, and ``RESET_CAUSE`` must
                          read 0x01
Requests during a solve   a slice write, a factor store write and a
                          ``SIGMA`` write answer BUSY and change nothing, a slice read answers BUSY with
                          data 0, and ``STATUS`` reads OK with ``BUSY`` set
========================  =================================================

The frames of these cases go to a block of 256 words in L plane A of lane 0,
because its words read back as written, unlike a slice row. A domain is
reset alone by forcing the ``rst_in_n`` input of its reset
synchronizer, as the clocks and resets chapter describes. Forces and
releases happen on a falling edge to avoid races with the domain's flops.
Writes into the watched block are counted on the register bus by their top
data nibble, which is how stale and duplicated words are found.

Make targets
~~~~~~~~~~~~

=========================  ================================================
Target                     Run
=========================  ================================================
``tb-short``               Verilator with FPGA wrappers and line coverage,
                           the short cases ``TB_SHORT`` with the directed
                           cases on the first, then the percentage of RTL
                           lines hit, leaving out the primitive models in
                           ``rtl/wrap/fpga/sim`` (``COVERAGE_MIN`` fails
                           below it). Every case runs, and the target fails
                           at the end if any of them failed
``tb-full``                the full-size case ``TB_FULL``, outside CI
``tb-period-loop``         the closed loop of the control period chapter on
                           ``period_loop_n2m1h4``, with host ``l`` writes
                           that meet the stream on memory 3
``tb-period-loop-margin``  the same on ``period_loop_n2m1h3``, whose solves
                           start 59 cycles before the latest start that the
                           model allows, outside CI
``tb-icarus``              Icarus, four-state, ID and scratch, then 6,000
                           USB cycles with every control output checked
``tb-compare-wrappers``    the first short case with ASIC and with FPGA
                           wrappers, then ``tools/runtb.py compare`` on the
                           two traces, which must be identical
``tb-selftest``            the testbench against its self-test host port
``pytest``                 every test below
=========================  ================================================

The case files come from the rules of the compiler and the model, so a
missing tool or case stops the target. To keep your runs apart from other
build folders, pass your own build root, for example
``make BUILD=build/verif/root tb-short``.

Unit tests
----------

Run them with ``make pytest``. The tests find the model binary through
``TURINI_MODEL`` and write under ``$(BUILD)/verif/pytest``.

==============================  ===========================================
Test file                       Checked
==============================  ===========================================
``test_fp_model.py``            The FP32 reference (``tb/fp/fp32_oracle.py``,
                                exact rationals) against the hand-derived
                                vectors of ``tests/cases/verif_fp_boundary.txt``
                                and against IEEE float32 in the normal
                                range. The model's ``fpeval`` against the
                                same vectors and 20,000 random vectors
                                aimed at the subnormal boundary, including
                                products that round up to 2^-126 and a
                                lower bound of 1.0e-39 in clamp (R9)
``test_fp_rtl.py``              ``fp_add`` and ``fp_mul`` in Verilator
                                (``tb/fp/tb_fp.v``, random clock-enable
                                holds) against the model and the reference,
                                directed and 40,000 random vectors (R9)
``test_schedule_capacity.py``   The full-size cases fit the store, with
                                entries per lane, fillers and slots reported
                                and accepted by both checkers, and
                                ``reject_verif_overflow`` is rejected with
                                exit 1 and no schedule written (R1)
``test_schedule_hazard.py``     A compiled schedule is moved, one lane
                                suffix by a multiple of three slots, until
                                its own checker finds ports and forward
                                accesses legal and a backward hazard. Both
                                ``schedc.py check`` and ``turini_model
                                check`` must reject it for the backward
                                hazard alone (R6)
``test_dpref.py``               The model's solution against the
                                double-precision optimum, warm against cold
                                start, and a malformed problem rejected
``test_tb_selftest.py``         The testbench against ``tb/selftest/ref_host.v``
                                in Verilator and Icarus. A correct run must
                                pass, also with 512-byte FIFO queues, and runs with a wrong expected word, a
                                missing file, a short ``expect.hex``, a host
                                port that leaks stale words after a usb
                                reset, and an unknown control output must
                                each fail
``test_static_checks.py``       ``fpga/check_resets.py`` on two small
                                domains (``tests/cases/static``). A flop
                                cleared by its own domain's reset passes, one
                                cleared by either domain's reset and read
                                by the other is reported, a waiver clears
                                it, and a stale waiver or a missing clock
                                table fails
==============================  ===========================================

Double-precision reference
--------------------------

``tools/dpref.py`` reads ``problem.txt`` with its own parser and solves the
QP with osqp at tolerances of 1e-10. It then solves the KKT system exactly on
the active set that osqp found and accepts the optimum only when every KKT
residual is below 1e-8.

==================================================  =======================
Command                                             Result
==================================================  =======================
``dpref.py accuracy PROBLEM SCHEDULE --out DIR``    error of the model's x
                                                    and z and of the
                                                    objective, at first
                                                    convergence and after
                                                    ``--iters`` iterations
``dpref.py loop PROBLEM SCHEDULE SCENARIO --out``   iterations per period
                                                    warm and cold, and the
                                                    applied command against
                                                    each period's optimum
``dpref.py reference PROBLEM``                      the optimum only
==================================================  =======================

``make dpref-small dpref-full`` runs both on ``verif_small`` and the full
case.

Limits
------

The testbench ties the ADCs, the encoders and the gate drivers idle, and it
models the Ethernet PHY and the HyperRAM only in the fault build. The short
cases therefore do not check the MAC, the trace readout, the kill path or
period timing.
A run that ends in ``$fatal`` writes no coverage data, so the coverage
figure comes from the cases that passed. ``RESET_CAUSE`` after a core reset
is checked strictly against the register
description, which lists only the domains that left reset.

Fault tests
-----------

The fault cases run in the top-level testbench when it is built with
``TB_FAULTS`` defined and started with ``+faults=1``. They need a loaded case,
so each one loads ``load.hex`` again, which also clears ``STRUCT_FAULT`` and
``REFACTOR_REQ``, and a run ends in a STEP that must match iteration 0 of
``expect.hex`` bit for bit. Run them on ``small_n2m1h4`` with
``make tb-faults``. ``+fault_mask=HEX`` picks cases by the bit in the first
column below.

The flipped words are structure entry 0 and L plane A entry 0 of lane 0, and
word 8 or 9 of label 0 (slice 0, row 0), which every compiled case uses.
Flips are set in ``ECC_INJECT`` ahead of the write of the word, and a
structure entry gets its high word first.

===  ===========================  ===========================================
Bit  Case                         Checked
===  ===========================  ===========================================
0    ``fault_single_struct``      one data bit of the structure low word. A
                                  host read returns the loaded word and
                                  ``ECC_CORRECTED`` reads 1, ``ECC_INJECT``
                                  has cleared, every iteration of
                                  ``expect.hex`` matches, the counter has
                                  grown, ``ECC_DOUBLE`` stays 0, neither
                                  fault bit is set, ``REFACTOR_REQ`` is set
                                  and a CONFIG write clears it
1    ``fault_single_plane``       the same for L plane A
2    ``fault_single_dinv``        the same for word 8 with CONFIG 0
3    ``fault_single_dinv_copy1``  a check bit of word 9 with CONFIG bit 1 set
4    ``fault_double_struct``      two bits of the structure low word. The
                                  STEP ends with ``STRUCT_FAULT`` alone, no
                                  iteration counted, ``REFACTOR_REQ`` set,
                                  ``ECC_DOUBLE`` counted, norms and
                                  ``ITER_CYCLES`` unchanged, and
                                  ``RUN_CYCLES`` at the end of the forward
                                  phase. A host read counts once more, a
                                  STEP is ignored, and a write of the entry
                                  clears ``STRUCT_FAULT``
5    ``fault_double_plane``       the same for L plane A with
                                  ``FACTOR_FAULT``
6    ``fault_double_dinv``        the same for word 8, stopping at the end of
                                  the scale phase
7    ``fault_dinv_spare``         two bits of word 9 with CONFIG 0. The STEP
                                  matches, with no fault, no double error and
                                  no ``REFACTOR_REQ``
8    ``fault_abort``              ABORT during a START run with MAX_ITER
                                  1,000, sent once an iteration has ended.
                                  ``ABORTED`` is set, ``BUSY``, ``CONVERGED``,
                                  ``ITER_LIMIT`` and the fault bits are
                                  clear, the run stops at the first phase end
                                  after the ABORT, the iteration count and
                                  both norms are those of the last completed
                                  iteration, and a new load and STEP match
9    ``fault_busy_writes``        during a START run, writes of SIGMA, CONFIG,
                                  MAX_ITER, a structure word, two L plane A
                                  words and words 8 and 10 of a slice row,
                                  and START and STEP, answer BUSY. A store
                                  read answers BUSY with data 0, STATUS and
                                  the norms read OK with ``BUSY`` set. After
                                  an ABORT every target holds its old value
10   ``fault_core_reset_edge``    twelve core resets alone, each released
                                  between 20 USB cycles before and 13 after
                                  the first byte of a one-word store write.
                                  An OK frame must be written exactly once,
                                  a RESET frame not at all, and no bus
                                  transfer may happen in reset
===  ===========================  ===========================================

Phase ends are placed with the compiler's phase lengths from the ``cycles``
records of ``schedule.txt`` and the phase gap that makes them add up to the
iteration. A clean STEP fixes the offset between ``RUN_CYCLES`` and the
iteration, and a stop must fall within two cycles of the phase end.

The directed case for a core reset already sends a frame that is waiting when
the reset ends, but it does not say when that frame reaches the register bus.
``fault_core_reset_edge`` reports it. In the present build every frame that
starts after the release is written 32 to 42 core cycles after it, and
every frame that starts before it answers RESET.

The register description now states that a double error leaves
``ABORTED`` clear, that a host read returns the stored data bits
uncorrected, and that the vectors hold a mixed state after a stop. The cases
check the first and report the other two without checking them. Each case has been seen
to fail on a fault planted in a copy of ``rtl/`` with
``make tb-faults-planted``, which reads the faults from
``tests/cases/fault_planted.tsv`` and needs every listed case to fail.

Solver corner cases
-------------------

The solver corner cases run on the same fault build with ``+corner=HEX`` and
need cases of their own, which ``make tb-corner-solver`` compiles and finds
through ``+corner_root=DIR``. Each case starts with a core reset, so it does
not depend on the cases before it, and each failed check prints a line
``[tb] FAIL <case>: ...``. The run takes about 30 s once the testbench is
built.

===  ========================  ================================================
Bit  Case                      Checked
===  ========================  ================================================
0    ``corner_new_schedule``   ``corner_n3m2h4`` is loaded with the bring-up
                               flow and stepped once. Then the same problem
                               packed with every lane stream on the next lane
                               down (``tools/relane.py``) is loaded into the
                               structure, L plane A and the registers, which
                               read back as written. The STEP must match the
                               second iteration of that schedule's
                               ``expect.hex``
1    ``corner_filler_word``    a double error is written into the L plane A
                               word of the first filler of ``corner_n3m2h4``.
                               The STEP must count no ECC event, leave
                               ``FACTOR_FAULT`` and ``REFACTOR_REQ`` clear and
                               match iteration 0
2    ``corner_filler_engine``  the engine flow (``tools/engine_load.py``), with
                               a double error and a single error planted in
                               the filler words of L plane B before
                               FACTORIZE. After the swap ``CONFIG`` must read
                               3, and the STEP must count no ECC event, start
                               no refactorization and match iteration 0
3    ``corner_phase_stop``     ``corner_n2m1h3`` stepped once, then bits 26
                               and 2 flipped in the structure entry whose
                               longer gap pushes the most entries past the end
                               of its stream. The STEP must end with
                               ``STRUCT_FAULT`` and ``REFACTOR_REQ`` alone.
                               After the documented recovery (the entry
                               rewritten, every slice word reloaded, CONFIG)
                               no lane may have requested the crossbar while
                               the solver was idle, and the STEP must match
                               iteration 0
4    ``corner_period_l``       three periods of the closed loop of
                               ``corner_loop_n3m1h3``, in which the host
                               writes the next step, the state and
                               ``STATE_COMMIT`` right after each boundary and
                               touches no slice (``tools/quiet_loop.py``).
                               ``PERIOD_STATUS``, both norms and ``COMMAND``
                               must equal the model's loop in every period,
                               and ``l`` and ``h`` of the window after the
                               last one
===  ========================  ================================================

In ``corner_loop_n3m1h3`` the label of ``u_0`` shares slice 0 with two window
rows, so the ``z`` read that ends a period is the last side request of that
slice before the next ``l`` stream. The design's own crossbar and memory port
checks would stop the run at their first message, so the target raises
Verilator's error limit, lets every case reach its own checks and then fails
on any such message in the log.

Corner cases
------------

The corner cases also run in the ``TB_FAULTS`` build, on ``small_n2m1h4``,
and you pick them with ``+corner=HEX``. Bits 0 to 7 select solver cases and
bits 8 to 15 board cases. Each failing check prints ``[tb] FAIL <case>:``
with its reason, and the run fails if any case failed. ``make
tb-corner-board`` runs every board case (about 7 s).

In this build the board carries the PHY model of the MAC acceptance bench
on the RGMII and MDIO pins and the HyperRAM model of the trace unit
testbench on the HyperRAM pins. The PHY starts its receive clock only when
the MAC releases ``phy_rst_n``, so the other fault cases see the eth_rx
domain held in reset as before. Any error reported by either model fails
the run at its end.

Trace frames reach the host in the same byte stream as the register
responses. Wherever a response header is due, the host tasks take a frame
that starts with 0x13 (a 512-byte burst) or 0x62 (an 8-byte marker) and
store it. Between requests the cases take frames until the port has been
quiet for 300 USB cycles. Before and after its traffic, a trace case stops
capture with the readout on and reads ``BURSTS`` and ``STATUS`` until every
committed burst has arrived, the memory is ready and no loss is pending. The
parser checks the burst headers, burst numbers, packet types and lengths
and the zero padding, and it forms each packet's full capture time from the
BURST and TIME packets before it.

Two probes are used. Both are the signals that ``+trace`` and the event
macros of ``tb/tb_dut.vh`` already read.

=====================  ==========================================  ==============================
Probe                  Signals                                     Use
=====================  ==========================================  ==============================
register-bus transfer  ``dut.u_bus``: ``busy``, ``target_ready``,   the transfers that the trace
                       ``owner``, ``bus_write``, ``bus_addr``,      bus source can capture, with
                       ``bus_wdata``, ``target_rdata``,             their core cycle
                       ``target_error``
solver event           ``dut.sol_ev_valid``, ``dut.sol_ev_code``    the RUN_END strobes, printed
                                                                    and not checked
=====================  ==========================================  ==============================

===  ====================  ==================================================
Bit  Case                  Checked
===  ====================  ==================================================
8    ``board_pause_once``  The MAC is brought up as the Ethernet chapter
                           describes. A PAUSE of 100 quanta from the partner
                           holds a 66-byte frame, which must start within
                           1 us after the pause time. Then marks of 40 and
                           10 words, ``PAUSE_QUANTA`` 200 and ``FLOW``, and
                           eight 64-byte frames from the partner 12 bytes
                           apart. 20 us after the first PAUSE there must be
                           one PAUSE on the wire, ``TX_PAUSE`` 1 and XOFF
                           set, and 65 us after it exactly one repeat. Once
                           every frame is released, XOFF must be clear, the
                           last PAUSE must carry 0 quanta, and ``TX_PAUSE``,
                           ``RX_FRAMES`` and ``TX_FRAMES`` must equal the
                           wire. Two PAUSE frames of 0 quanta never follow
                           each other, and two of 200 come at least 99
                           quanta (50.7 us) apart, because the transmitter
                           counts whole quanta from a free-running prescaler
9    ``board_loss_order``  ``CTRL`` 0x15, ``RATE`` 60, ``DEPTH`` 1 and
                           ``FLUSH_TIME`` 100, then 160 steps from a fixed
                           seed, each a ``SCRATCH`` write and 0 to 96 idle
                           USB cycles or a TX window read of 64 to 256
                           words. Every BUS packet must match a later
                           transfer in address, data, master, write, error
                           and capture time, and the LOSS counts since the
                           previous BUS packet must equal the transfers
                           skipped. The same holds after the last packet,
                           ``PACKETS`` plus ``LOST`` must equal the
                           transfers, and both registers the frames. The
                           case fails if nothing was lost or no BUS packet
                           lay between two markers
10   ``board_run_end``     ``CTRL`` 0x13 at the reset throttle settings, a
                           load, a STEP and a START with ``MAX_ITER`` 40.
                           Each run must give RUN_START, one ITERATION or
                           CONVERGED event per iteration in ``STATUS`` bits
                           31:16, then RUN_END with the ``STATUS`` word that
                           the host reads after the run. Any LOSS packet
                           fails the case
===  ====================  ==================================================

Faults planted by hand in copies of ``rtl/``, one at a time, made the checks
aimed at them fail, and so did a tCSM of 1 us in the HyperRAM model. These
checks have not been seen to fail: the MAC crossings never coming up, the
held frame missing or leaving more than 1 us late, XOFF clear too early, a
wrong received ``LENGTH`` or ``TX_FRAMES``, a bad PAUSE frame or quanta
other than 0 and 200, two PAUSE frames of 0 quanta in a row, a bad burst
header, packet type, length or padding, a packet of a source that was not
enabled, the sum of ``PACKETS`` and ``LOST`` against the transfers, the
checks that losses and held packets occurred at all, and a START that ends
neither converged nor at ``MAX_ITER``.

Refactorization control testbench
---------------------------------

``tb/refctl/tb_refctl.v`` drives ``turini_top`` through the USB FIFO port with
the board, host model and frame tasks of the top-level testbench, and runs
the cases below on one compiled case. Its load image comes from
``tb/refctl/refctl_load.py``. It holds the structure plane, the K value table
and the engine's tables (``tools/refprog.py``), the slice rows and the
parameters, with ``ADAPT`` and ``RHO_RANGE`` from the problem, and no CONFIG
write. Both L planes hold ``0x7FA00000 | lane << 12 | entry`` and both
``D^-1`` copies hold ``0x7FB00000 | label``, so a solve on a factor that the
engine did not write cannot match the model. Every case begins with a reset
of the core domain alone.

The testbench checks the answers on the register bus and the STATUS bits
itself. It also watches the engine's ``start`` and ``done``, the solver's
``refactoring`` flag and the trace events, and checks the cycle of every
swap against the rule of the interface chapter: the first cycle after
``done`` that ends an iteration or in which the solver is not iterating.
Everything that depends on the numbers goes into a log (``+refctl_log``).
It holds the engine starts with their ``k``, every ``done`` and swap, the
norms of every iteration, words 0, 8 to 11 and 13 of every label after each
run, and the factor read back from the active plane and copy.

``tb/refctl/refctl_check.cpp`` is built with the model's solver and replays
the log. It iterates the model, applies the adaptation rule of the solver
chapter with the count running across runs, and requires an engine start for
every decision it predicts (in the cycle that ends the iteration, for the
decided ``k``), for every FACTORIZE and for every ECC event (at the current
``k``). It applies each swap where the RTL placed it and compares every
norm, word and factor value bit for bit. The swap points come from the RTL,
which is sound only because the testbench checks each of them against the
rule. The checker fails on a line it cannot parse, on a word that is not
eight hex digits, on a short readback and on a log that ends before the
testbench finished.

=====  ======================  ===============================================
Mask   Case                    Checked
=====  ======================  ===============================================
0x001  ``factorize_idle``      START and STEP answer BUSY without a factor.
                               FACTORIZE is taken, and while the engine runs
                               CONFIG, RHO, RHO_INV, RHO_E_INV, SIGMA,
                               SIGMA_PLUS_RHO, an L plane A and B write, a
                               ``D^-1`` write, a K value write, a second
                               FACTORIZE, START and STEP answer BUSY and an L
                               plane read answers BUSY with data 0. STATUS
                               shows REFACTORING. The idle swap gives
                               FACTOR_VALID, CONFIG 3 and its SWAP event,
                               no refused write has landed, plane B and copy
                               1 equal the model's factor, plane A and copy 0
                               still hold the pattern, and three STEPs and a
                               START run of four iterations equal the model
0x002  ``adapt_run``           a START run of ``+adapt_iterations`` with
                               adaptation on. At least one decision starts
                               the engine, an iteration runs while it works,
                               every swap is at its place, every norm of the
                               run and every word after it equal the model,
                               then two STEPs and the idle swap after them
0x004  ``ecc_single``          one flipped bit in entry 0 of lane 0 of the
                               active plane. The first iteration starts one
                               refactorization at the current rho, later
                               reads of the word start no other, the swap
                               comes at its place, ECC_CORRECTED counts and
                               ECC_DOUBLE does not, every result equals the
                               model, plane A holds the model's factor, and
                               after the swap a STEP counts no event
0x008  ``ecc_double``          two flipped bits in that entry. The run stops
                               with FACTOR_FAULT alone and no iteration,
                               FACTOR_VALID stays set, ECC_DOUBLE counts, a
                               refactorization at the current rho repairs the
                               factor without a host write of the plane, and
                               after a reload of the slice rows two STEPs
                               equal the model with no new double error
0x010  ``struct_double``       two flipped bits in structure entry 0 of lane
                               0. STRUCT_FAULT with FACTOR_VALID and
                               REFACTORING clear, START and FACTORIZE BUSY,
                               no engine start. The rewrite clears
                               STRUCT_FAULT, exactly one refactorization
                               follows (see below), and two STEPs equal the
                               model
0x020  ``ktable_double``       two flipped bits in the K value of that entry.
                               FACTORIZE stops on it with STRUCT_FAULT and
                               FACTOR_VALID clear and no swap, STEP answers
                               BUSY, the K value write clears STRUCT_FAULT,
                               and the repair is as above
0x040  ``reset_mid_refactor``  six rounds, each a core reset 200 to 950
                               cycles after FACTORIZE, with the engine
                               running, and one access in the first core
                               cycle after the reset: STATUS (OK, no bit
                               set), START (BUSY), REF_STATUS (OK, not busy),
                               an L plane write (OK, and it lands), FACTORIZE
                               (BUSY, ``REF_ROWS`` is 0) and CONFIG (OK, sets
                               FACTOR_VALID). No ``done`` and no swap follow,
                               CONFIG and ``REF_ROWS`` are 0, and a reload
                               and FACTORIZE give the model's factor and a
                               STEP equal to the model
0x080  ``H1``                  adaptation every iteration and one flipped bit
                               in the active plane. The model would change
                               rho after iteration 1, but the refactorization
                               that the ECC event starts holds the decision
                               back, one start only, at the current rho, and
                               RHO unchanged after the swap
0x100  ``H2``                  the first factor swapped into plane B and copy
                               1, then a core reset. START answers BUSY,
                               CONFIG reads 0, FACTOR_VALID is clear and no
                               forward phase starts
0x200  ``H3``                  a core reset, the load and FACTORIZE. The
                               factor is swapped in while idle and START runs
0x400  ``swap_startup``        a reset, the load and FACTORIZE, with START in
                               the cycle after ``done``. START answers BUSY,
                               the first factor is swapped in that cycle and
                               a START after it runs. Then seven rounds place
                               a STEP or START at ``t_d + 1 - lead`` against
                               the cycle ``t_d`` of ``done``: a STEP with lead
                               2, then STARTs with leads 0, 1, 2, -1, 3 and 4.
                               Leads 0 to 2 swap in the cycle after ``done``
                               with SWAP bit 2 clear and no iteration counted,
                               lead -1 swaps while idle in the cycle before
                               START, leads 3 and 4 swap at the end of the
                               first iteration. Every norm and the words
                               after the case equal the model
=====  ======================  ===============================================

The access in the first cycle after a reset is made by forcing the host
master inputs of the register-bus arbiter, because a frame from the host
port reaches the bus 32 to 42 cycles after the release. The testbench checks
that the arbiter takes it at the edge that ends the first cycle.

``swap_startup`` writes FACTORIZE, START and STEP at exact core cycles in the
same way (``tb/refctl/refctl_meet.vh``). The port is driven from the falling
edge of the cycle before, so the sequencer takes the write in the target
cycle. Before each access the testbench checks that the host port and the
arbiter are quiet, and after it that the arbiter took the request in the next
cycle. A monitor on the falling edge records the cycles of ``go``, ``done``,
the swap, the CTRL write and the rho decision, and every round compares them
with its targets, so a round whose ``done`` or START misses its cycle fails.

The start-up cycles of a host run are the cycle of ``go`` and the two cycles
of ``pre`` after it. ``done`` is predicted from an idle FACTORIZE in the same
case, 2,234 cycles from the FACTORIZE cycle, which holds because the engine
runs alone until ``done`` in every round. Each round starts from a rho
decision at the last iteration end of a START run of one adaptation interval
(``MAX_ITER`` equal to ``adapt_interval``), so its swap changes rho and a
misplaced swap or a skipped right-hand side phase changes the norms. When the
norms give no decision the round falls back to FACTORIZE at the current rho,
which shows the cycles but not the values. The STEP round comes first and
must have a decision, because only a new rho shows that the right-hand side
phase was skipped, and only a STEP keeps ``b`` valid into the last start-up
cycle.

``tb/refctl/handoff_cases.py`` reads ``tests/cases/murphi_factor_handoff.txt``
and fails when a scenario has no case, when a case replays no scenario, or
when the steps of a scenario differ from those that its case replays, so a
changed scenario needs a revised case. In the RTL every L plane entry is read
in the forward phase before the backward phase, and a refactorization request
starts the engine within cycles, so ``H1`` replays the outcome of the
scenario (one start at the current rho, the decision held back) with the
decision held back by the pending refactorization rather than by
REFACTOR_REQ alone.

After a structure or K value double error, REFACTOR_REQ stays set while
STRUCT_FAULT stops the engine, so the rewrite can let the ECC request start
the engine before the host writes FACTORIZE. The cases therefore write
FACTORIZE after the rewrite and accept BUSY when a refactorization is already
under way, and they require exactly one refactorization. In the present RTL
FACTORIZE answers BUSY after a structure error that a lane found, and OK
after a K value error that the engine found, because REFACTORING was set
when the engine's event came and cleared REFACTOR_REQ.

=============================  ==============================================
Target                         Run
=============================  ==============================================
``tb-refctl``                  the scenario check, then every case on
                               ``refctl_n2m1h4`` and the checker (CI)
``tb-refctl-full``             ``adapt_run`` on ``refctl_full_n9m3h37`` with
                               220 iterations (outside CI)
``tb-refctl-planted``          the faults of ``tests/cases/refctl_planted.tsv``
``refctl-handoff``             the scenario check alone
=============================  ==============================================

``REFCTL_ROOT`` names the tree whose ``rtl/`` and ``model/`` are built, so you
can run the cases against another tree without copying it in. Both cases
start rho far from its best value (2^2 and 2^3), adapt every four iterations
with a threshold of 1 and use tolerances of 2^-24, so no run converges.

Results
~~~~~~~

The ``tb-refctl`` figures come from the RTL of ``55027b5``, whose arbiter
decodes the whole 64 KB engine window. The ``tb-refctl-full`` figures are
older and were not taken again with ``swap_startup``.

===========================  ==============================================
Run                          Result
===========================  ==============================================
``tb-refctl``                16 cases passed, 11,997 testbench checks, and
                             7,437 checks by the model of 145 iterations
                             and 6,192 words, 38 s with the Verilator
                             build done
``tb-refctl-full``           ``adapt_run`` passed. The engine run of the
                             decision after iteration 4 (2^3 to 2^-2) gave
                             ``done`` during iteration 205 and was swapped
                             in at its end. A second decision (2^-4) after
                             iteration 208 was swapped in while idle after
                             the run.
                             222 iterations and 24,408 words equal the
                             model, 25,778 checks, 391 s in Verilator
===========================  ==============================================

In the short case every swap that came during a run fell one iteration
after ``done`` (377 cycles), because ``done`` came in the cycle that ends an
iteration each time. The rule then puts the swap at the end of the next
iteration, so the iterations between the decision and the swap include one
that the timing of ``done`` alone does not explain.

In ``swap_startup`` every ``done`` came in its predicted cycle, and every
swap came where the rule puts it:

=====  ===========  ====  ============================  ===================
Round  Request      Lead  Engine started by             Swap
=====  ===========  ====  ============================  ===================
first  START        0     FACTORIZE, no factor before   in the START's
                                                        cycle, START BUSY
0      STEP         2     decision                      ``go`` + 2
1      START        0     decision                      ``go``
2      START        1     decision                      ``go`` + 1
3      START        2     decision                      ``go`` + 2
4      START        -1    decision                      ``go`` - 1, idle
5      START        3     FACTORIZE, no decision        end of iteration 1
6      START        4     decision                      end of iteration 1
=====  ===========  ====  ============================  ===================

Planted faults
~~~~~~~~~~~~~~

``tb-refctl-planted`` runs ``tb/refctl/refctl_planted.py`` over
``tests/cases/refctl_planted.tsv``. An ``rtl`` row changes one place in a
copy of ``rtl/`` (it fails if the text is not found exactly once), builds
the testbench on it and runs the cases of its mask. A ``log`` row changes
the log of a clean run and runs the checker on it. A row counts as caught
only if the run fails with a message that matches its pattern. Use
``ONLY=name,name`` to run some rows and ``REFCTL_JOBS`` to set the number of
builds side by side (3 at most).

The table holds 61 faults in the RTL (sequencer, solver top, engine and
arbiter), 38 in logs and 2 in the testbench's plusargs. An ``arg`` row runs
the clean testbench with the plusargs of its cases column, which move the
testbench's own alignment so that its guards are seen to fail. In the last
runs of the first 93 rows, split over four invocations that took about an
hour with three builds side by side, 92 were caught. The eight rows of
``swap_startup`` were run alone afterwards (``ONLY=`` with their names), and
each was caught, in 6 minutes with three builds side by side:

========================  ============================================  ==============================
Fault                     Change                                        Caught by
========================  ============================================  ==============================
``startup_swap_late``     no swap in the ``pre`` cycles                 the swap rule, the start-up
                                                                        swap check, the SWAP event
``startup_go_cycle``      no swap in the cycle of ``go``                the swap rule, the start-up
                                                                        swap check
``startup_start_early``   START taken once the factor is ready, before  START BUSY in the swap cycle
                          FACTOR_VALID is set                           of the first factor
``startup_event_bit``     SWAP bit 2 set for a swap in a running run    the start-up SWAP event check
``startup_step_stale_b``  a swap in the last ``pre`` cycle keeps ``b``  the checker's norms from
                                                                        iteration 7 on
``startup_no_decision``   no rho decision is ever taken                 the STEP round's need of a
                                                                        decision
``startup_done_skew``     the engine time taken one cycle too long      the predicted cycle of
                          (``+meet_skew=1``)                            ``done``
``startup_bus_busy``      a host read in flight at the first exact      the quiet bus check
                          access (``+meet_noisy=1``)
========================  ============================================  ==============================

``refactoring_after_reset`` (REFACTORING and a finished factor as reset
values) is missed. The stray swap in the first
cycle clears REFACTORING before the solver decodes the first access, so the
fault is equivalent for these cases, and the row stays listed. The first
access refusals that it aimed at were seen to fail with
``reset_bus_late``.

These checks have not been seen to fail: the testbench's check that
structure entry 0 has a K index (a guard on the load image), that a faulted
engine run neither swaps nor keeps REFACTORING (a fault that keeps it set
hangs the case in its time-out instead), that the first access gets an
answer, and that the first factor after a reset is swapped in while idle (a
fault that prevents it ends in the time-out of the wait), and the checker's
check of a decision start missing at the very end of a case and of a log
without any case.

Not covered
~~~~~~~~~~~

The cases run with the FPGA wrappers in Verilator only, not with the ASIC
wrappers or in Icarus. The full-size case runs ``adapt_run`` alone. The
testbench reads solver internals through hierarchical names, listed in
``tb/refctl/refctl_probes.vh`` and ``tb/refctl/refctl_meet.vh``, so a
renamed signal stops the build. FACTORIZE around ``solve_start`` and the
periodic solve after a swap run in ``tb-period-rho-events``. The kill after
invalid periods is not run here, and the one-cycle meeting of REFACTOR_REQ
and a rho decision of the model's ``H1`` is not reached from the host port.
In ``swap_startup`` the round with lead 3 found no rho decision and fell back
to FACTORIZE at the current rho, so its values do not show where the swap
fell, only its cycle does. These checks of ``swap_startup`` have not been
seen to fail: that an exact access gets an answer, that the idle FACTORIZE is
taken, that the first factor gives one run of two iterations, that a round's
engine start is a rho decision, that the round's START or STEP is taken in
its cycle and that each round swaps once.

Rho changes in the periodic loop
--------------------------------

``tb/periodrho/tb_periodrho.v`` runs the periodic closed loop of
``tb-period-loop`` with rho adaptation on. It drives ``turini_top`` through
the host port with the period actions of ``tb/tb_period.vh``, so every
check of that test applies. The load image from
``tb/periodrho/periodrho_load.py`` holds the model's factor at the problem's
rho with its CONFIG write, the engine's tables and ``REF_ROWS``, and
``RHO_RANGE`` and ``ADAPT`` from the problem. Rho decisions therefore start
the engine while the periods go on, and every swap comes from the RTL.

The monitor (``tb/periodrho/periodrho_probes.vh``) watches the engine's
``start`` and ``done``, the solver's ``refactoring`` flag and the trace
events. It checks every swap against the rule of the interface chapter
(the first cycle after ``done`` that ends an iteration or in which the
solver is not iterating), the iteration count of every SWAP event, that
REFACTORING never clears without a ``done``, that no ``done`` is left
without a swap at the end and that no FAULT event comes. It writes a log
with every run, every engine start (period, iteration of the run, ``k`` and
its cause, a decision, FACTORIZE or an ECC request), every ``done`` and every
swap. A swap at an iteration end belongs to the
period of its run. A swap while idle belongs to the next periodic run, so it
is listed as ``swap P 0 K`` for the period whose solve follows it.

``tb/periodrho/run_periodrho.py`` compares the run with the model's closed
loop given the RTL's swap points. You get these steps:

1. The expected results come from ``turini_model loop --refactor-cycles N``,
   the model's own guess of the swap points for an engine run of ``N``
   cycles, and the testbench runs on them.
2. The SWAP events of the run give ``rtl_swaps.txt``, and the expected
   results are formed again with ``--swaps rtl_swaps.txt``. If they are the
   same file, the run has been compared with the model at the RTL's swap
   points. Otherwise the testbench runs a second time on the new file, and
   its swap points must equal those of the first run.
3. The engine starts of rho decisions must equal the model's decisions
   (period, iteration and ``k``), each in the cycle that ends its iteration.
4. The case must have at least one decision and one swap. The full-size
   case must also have a swap at an iteration end of a later period than
   its decision.

The words compared are those of ``tb-period-loop``: ``l`` of the window,
``h`` of the state and command rows, ``PERIOD_STATUS``, ``COMMAND``,
``period_valid`` at each boundary, the iteration events and the solve start
against the margin of the model's window. ``PRIM_NORM`` and ``DUAL_NORM`` of
the last iteration are compared in every period with an iteration, in
``tb-period-loop`` too. A swap inside a solve costs one more right-hand side
phase, so the start bound of that period follows from the window less
``1 + s`` right-hand side phases, where ``s`` is the number of such swaps
before its last iteration. At full size the host cannot read all 342
``l`` words between the end of the stream and the solve start, so it reads
100 of them per period in turn, and every word is read at least twice in
the ten periods. A swap after the last period's run has nothing left to
compare and is not given to the model, but its rule is still checked.

=========================  ================================================
Target                     Run
=========================  ================================================
``tb-period-rho``          ``periodrho_n2m1h4``, 8 periods, adaptation
                           every 10 iterations (CI)
``tb-period-rho-full``     ``periodrho_full_n9m3h37``, 10 periods, rho from
                           2^3, adaptation every 4 iterations (outside CI)
``tb-period-rho-events``   the first four periods of ``periodrho_n2m1h4``
                           with the requests of the next section (CI)
``tb-period-rho-planted``  a clean ``tb-period-rho`` and
                           ``tb-period-rho-events``, then the seventeen
                           faults below, each of which must fail
=========================  ================================================

``PERIODRHO_CYCLES`` and ``PERIODRHO_FULL_CYCLES`` set the first guess. They
hold the engine times measured in a run that overlaps iterations (2,699
and 534,681 cycles), so a clean run needs one pass.

Results
~~~~~~~

=========================  ================================================
Run                        Result
=========================  ================================================
``tb-period-rho``          PASS in one pass, 70 s in Verilator. 10
                           decisions and 10 swaps. Four swaps fall at an
                           iteration end of the deciding run and five
                           while idle before the next period's solve (the
                           engine outlasted a run that converged), one
                           after the last period. 3,740 checks, every word
                           equal to the model
``tb-period-rho-full``     FAIL. The decision after iteration 4 of period
                           0 (2^3 to 2^-2) ran the engine for 534,681
                           cycles over five boundaries, its ``done`` came
                           in iteration 9 of period 5 and the swap at the
                           end of iteration 10, and periods 0 to 5 equal
                           the model word for word. The second decision
                           (2^-4, period 5, iteration 13) was still
                           running at the end. In period 6 the slice
                           check on memory ports stopped the run, see
                           below
``tb-period-rho-planted``  17 of 17 faults caught, 29 minutes, on the RTL
                           of ``55027b5`` and again on ``243ca43``
=========================  ================================================

In period 6 of the full-size run the engine's ``D^-1`` check word write
(``rf_check``) and the period controller's ``l`` write (``aux_l_w``) met
on the memory 3 write port of slice 5 at cycle 99 of the period, and of
slices 1, 0 and 5 again in the same stream. The slice takes a
refactorization write (``rf_go``) only in a cycle without ``aux_en``, and
writes its check word one cycle later. The ``l`` write of a request comes
five cycles after ``aux_en``, so a refactorization write taken four cycles
after it meets the ``l`` write. Both
addresses and data are ORed on the port. A run with
``+verilator+error+limit+100000`` goes on past the check and shows the
effect: ``PRIM_NORM``, ``DUAL_NORM`` and ``COMMAND`` of periods 6 to 9
differ from the model, so the command applied is wrong. The refactorization
engine chapter says the slice answers ready when its memories 2 and 3 are
free, and names words 8, 9 and 12, which are no longer the ``D^-1`` words.
The interface chapter has no row for an engine ``D^-1`` write meeting a
slice request of the period controller. The test expects both writes to
land, as a user would. In a copy of ``rtl/`` whose slice also holds
``rf_go`` low while ``aux_tok[3]`` carries an ``l`` request (the cycle
before the ``l`` write), ``tb-period-rho-full`` passes. Every one of the
ten periods equals the model, with 60,669 checks, in 153 s of simulation.
With the USB transmit stage register (commit 5009ce1) the host accesses land
a few cycles later and the run gives 60,029 checks, still with every word
equal to the model.

``tb/periodrho/periodrho_planted.py`` plants the faults below. An RTL row
changes one place in a copy of ``rtl/`` and builds the testbench on it. A
row counts as caught only if the run fails with its message. Use
``ONLY=name,name`` to run some rows.

=====================  ===============================================  ==========================
Fault                  Change                                           Caught by
=====================  ===============================================  ==========================
``swap_only_idle``     the sequencer swaps only while not iterating     the swap rule. The second
                                                                        run equals the model at
                                                                        the RTL's swap points, so
                                                                        only this check sees it
``swap_event_count``   SWAP events report one iteration too few         the SWAP event check
``decide_threshold``   a rho decision needs ``d > 2 th``                engine starts against the
                                                                        model's decisions
``swap_one_late``      the last swap at an iteration end one iteration  the word comparison
                       late in the swaps file of the expected results
``swap_wrong_k``       the first swap point with another ``k``          the model (status 4)
``no_crossing``        the short case run with ``--min-crossing 1``     the crossing count
``norm_changed``       one bit of an expected ``PRIM_NORM``             the norm check
=====================  ===============================================  ==========================

The rows below run ``tb-period-rho-events`` instead. The last four change
the run, not the RTL, so that the testbench's own guards are seen to fail.

=============================  ===============================================  ==============================
Fault                          Change                                           Caught by
=============================  ===============================================  ==============================
``ecc_after_run``              an ECC request waits until the run has ended     the ECC start while iterating
``factorize_at_start_taken``   FACTORIZE taken in the cycle of                  the BUSY check of FACTORIZE
                               ``solve_start``
``periodic_waits_for_engine``  ``solve_start`` starts no run while              the periodic start check
                               REFACTORING is set
``ecc_request_kept``           REFACTOR_REQ not cleared while REFACTORING is    the count of ECC starts and
                               set                                              swaps
``ecc_wrong_rho``              an ECC request refactorizes at ``2^(k+1)``       the rho of the ECC start
``startup_swap_late``          no swap in the ``pre`` cycles                    the start-up swap check
``held_decision``              FACTORIZE before ``solve_start`` in period 2,    the held decision check
                               whose decision after iteration 2 it holds back
``host_not_quiet``             no quiet window for the host                     the quiet bus check
``factorize_skew``             each FACTORIZE one cycle late                    the FACTORIZE cycle check
``startup_skew``               the start-up FACTORIZE five cycles late          the start-up cycle check
=============================  ===============================================  ==============================

The first swap point moved by one iteration changes the later decisions,
so the model rejects the list before any run, and the row moves the last
swap at an iteration end instead.

Requests inside the loop
~~~~~~~~~~~~~~~~~~~~~~~~

``make tb-period-rho-events`` runs the first four periods of
``periodrho_n2m1h4`` with the requests below. The testbench makes each of
them at an exact core cycle (``tb/periodrho/periodrho_events.vh``), through
the host master port of the register-bus arbiter as ``swap_startup`` does,
and checks that the port and the arbiter were quiet and that the request was
taken in the next cycle. ``run_periodrho.py`` keeps the host port quiet in
each period with a request, from the end of the ``l`` reads to cycle 8,704,
by a wait that it adds to the host actions before the result is polled.
Everything else is compared with the model's closed loop as in
``tb-period-rho``. The swaps at the current rho go to the model with the
others, and the model takes them because no decision of its own is pending.

======  ===================================  ==========================================
Period  Request                              Checked
======  ===================================  ==========================================
0       one flipped data bit in entry 0 of   the first read of it starts one
        lane 0 of the active plane, written  refactorization at the current rho in
        with ECC_INJECT at cycle 4,000       the next cycle while the run iterates,
                                             later reads set REFACTOR_REQ for one
                                             cycle each, the swap comes at an
                                             iteration end, ECC_CORRECTED stops
                                             counting at the swap, ECC_DOUBLE stays 0,
                                             REFACTOR_REQ is clear at the end
0       FACTORIZE in the cycle of            BUSY, no engine start, the periodic run
        ``solve_start``                      starts in that cycle
0       FACTORIZE at cycle 50,000 on the     the engine time for period 1
        idle solver
1       FACTORIZE at the ``solve_start``     ``done`` in the cycle of ``go``, the swap
        cycle of period 0 less that time     in the next cycle and not at an
                                             iteration end, and the run goes on with
                                             the right-hand side phase
2       FACTORIZE in the cycle after         BUSY, no engine start
        ``solve_start``
3       FACTORIZE in the cycle before        taken, REFACTORING is set in the cycle
        ``solve_start``                      of ``solve_start``, the periodic run
                                             starts in it too, and the swap comes at
                                             an iteration end
======  ===================================  ==========================================

``solve_start`` comes two cycles after the period controller's last ``h``
write is acknowledged, which gives the testbench its cue for the three
FACTORIZE writes around it. Each of them must meet REFACTORING clear and the
engine loaded, so that BUSY can only come from ``solve_start`` or the
running solver. Every engine start is logged with its cause from the
sequencer. The decision starts must equal the model's decisions, and the
FACTORIZE and ECC starts must equal the requests that were taken.

A refactorization at the current rho holds back a rho decision that falls
while it runs, as the specification requires, but the model's loop holds
back only its own decisions. The testbench therefore logs each decision that
REFACTORING or REFACTOR_REQ holds back, and the run fails on one and asks for
the request to be placed elsewhere. The periods above hold none. The ECC
refactorization of period 0 is swapped in after iteration 8 and the decision
comes after iteration 10, the engine of period 1 finishes before the run,
and the FACTORIZE run of period 3 is swapped in after iteration 8, before
the decision after iteration 19.

The first guess of the swap points comes from
``tests/cases/periodrho_events_n2m1h4_swaps.txt``, the RTL's swap points of a
clean run, so a clean run needs one pass. Other swap points give a second
pass, as in ``tb-period-rho``.

=========================  ================================================
Run                        Result
=========================  ================================================
``tb-period-rho-events``   PASS in one pass, 38 to 45 s with the
                           Verilator build done. The upset was read 16
                           times in 8 iterations, its refactorization took
                           2,694 cycles and was swapped in at the end of
                           iteration 8. ``done`` of the idle FACTORIZE
                           came 2,234 cycles after the FACTORIZE cycle,
                           and in period 1 ``done`` came in the cycle of
                           ``go`` (period cycle 8,212) and the swap in the
                           next. FACTORIZE before ``solve_start`` started
                           an engine run of 2,738 cycles, swapped in at the
                           end of iteration 8. 1,396 checks, every word
                           equal to the model
=========================  ================================================

Not covered
~~~~~~~~~~~

The cases run with the FPGA wrappers in Verilator only, and the requests
inside the loop at short size only. The short case has no engine run that
crosses a period boundary, because its engine takes 2,699 cycles and the
idle time between two solves is about 10,000 cycles. A rho decision held
back by a refactorization at the current rho cannot be compared with the
model's loop, so it is avoided rather than tested here. ``tb-refctl`` shows
it against the specification's rule in host-started runs (``H1``). The
start-up swap of a periodic run is shown at ``done`` in the cycle of ``go``
only. The other two start-up cycles are shown in host-started runs by
``swap_startup``.

The requests of one period are made in order, and a request whose cue has
passed waits for the next period, where the run then fails on a missing
record. Requests that overlap in one period, such as FACTORIZE at
``solve_start`` in the period of the start-up case, are therefore not
combined.

These checks of the requests inside the loop have not been seen to fail:
that an exact access is taken in the next cycle and answered, that the read
and the write of the upset are taken, that a FACTORIZE meets REFACTORING
clear and the engine loaded, that no ECC start comes without an upset, that
ECC_DOUBLE and REFACTOR_REQ are clear at the end, that a FACTORIZE target
lies ahead, and in ``run_periodrho.py`` the checks of a missing start-up
record, of an answer other than the one expected, of an engine
start without a cause, of the count of FACTORIZE starts against the writes
taken and of a missing event summary.



Static checks
-------------

Two checks read the design rather than run it. Both elaborate the files of
``DESIGN_RTL`` with the ASIC wrapper set and take well under a minute.

=========================  ==================================================
Target                     Run
=========================  ==================================================
``reset-check``            ``fpga/check_resets.py``: every asynchronous reset
                           that clears a register read by a flop not held in
                           reset, by the rule and waivers in the clocks
                           chapter, "Reset assertion across domains"
``mem-check``              ``fpga/check_memories.py``: every ``$mem_v2`` of
                           the ASIC elaboration (``proc``, ``opt_clean``,
                           ``memory_collect``) outside ``rtl/wrap/``, and
                           every DP16KD and TRELLIS_DPR16X4 of ``make synth``
                           outside a wrapper instance, each with its module,
                           array and size
``reset-check-planted``    ``reset-check`` with ``cdc_fifo`` pointers cleared
                           by their own reset, which must fail and name the
                           host FIFO pointers
``mem-check-planted``      ``mem-check`` with the CPU register file as a
                           plain array, which must fail and name it
=========================  ==================================================

``mem-check`` reuses the FPGA netlist of ``make synth`` and runs synthesis
first when it is missing or out of date, or reads the netlist that you give in
``MEM_FPGA``. The
behavioural clock models (``pll``, ``osc_internal``) are read as black boxes,
because yosys cannot parse them, and they hold no memory.

Planted-fault tables
--------------------

Every planted fault is found by its original text, which must occur exactly
once in its file. When a line is renamed, moved or rewritten, you edit the
row so that the same change of the same logic follows it. Where the logic is
gone, the row stays as a comment that gives the reason. A row that matches
twice is widened to its own line, or to the lines around it with ``\n``.

``make planted-tables`` runs ``tools/planted_tables.py``, which reads the
tables under ``tests/`` and the fault lists kept in the planting scripts
(``tb/period_loop_planted.py``, ``tb/period/planted.py``,
``tb/periodrho/periodrho_planted.py``, ``tb/refactor/run_swap.py``,
``tests/cpu/plant.py`` and ``tools/plant_static.py``). It prints one line for
each table and one ``STALE`` line for each row found zero or several times,
and fails if there is any. It runs in under a second and builds nothing.
Rows that change a generated log or only add plusargs have no source line
and are counted apart. ``tests/mutations.tsv`` is matched on whole lines,
because ``tools/mutate.py`` follows a moved line by its text.

``make doc-check`` (in CI) parses every chapter with docutils and fails on
any error, such as a table whose text runs into the column margin.

Netlist smoke test
------------------

``make tb-netlist`` runs the top-level testbench on the synthesized netlist,
outside CI. It writes ``build/synth/turini.json`` out as Verilog, builds it in
Verilator with the yosys ECP5 cell models read from
``yosys-config --datdir``, the DP16KD, MULT18X18D, PLL and DDR models in
``rtl/wrap/fpga/sim``, and runs case
``NETLIST_CASE`` (``small_n2m1h4``) with ``+directed=0``. Every result word
is read through the USB FIFO port and compared with the model, as in the RTL
run. ``tb/netlist/tb_dut.vh`` replaces ``tb/tb_dut.vh`` through the include
path. It idles the register-bus monitor and refuses the directed tests,
because synthesis renames the monitored nets and the reset requests that
they force. The target takes about twenty minutes, most of it synthesis and
the Verilator build.

The yosys cell library holds DP16KD and MULT18X18D only as black boxes. The
two models cover the modes that the design uses and stop the simulation on
any other parameter or mode pin, so a new use cannot pass unnoticed.
``make netlist-models`` checks them in a few minutes: the multiplier against
unsigned and signed products and against a registered and a mixed-sign
setting that it must refuse, and the block RAM by running each FPGA memory
wrapper beside its own netlist (``tools/netlist_mem_check.py``).

Trace unit testbench
--------------------

``tb/trace/tb_trace.v`` runs ``trace_top`` alone with a HyperRAM device model,
written from the HyperBus device documentation rather than from the unit. The
clock and data cells are the ones the top level places (``ddr_out`` for CK,
CK#, DQ and RWDS, ``ddr_in`` for DQ, with the FPGA cell models), and the
pins are resolved in the testbench, so no tristate net is needed. The core
runs at 50 MHz, the hram clock at 100 MHz with ``hram90`` 2.5 ns behind it,
and the usb clock at 60 MHz. Each domain has its own ``cdc_reset_sync``.

You run the short cases with ``make trace-test`` and the full-length runs with
``make trace-full``. ``make trace-planted`` plants the faults of
``tests/cases/trace_planted.tsv`` one at a time in a copy of ``rtl/trace`` and
fails unless the case named for each fault catches it.

Sources and checker
~~~~~~~~~~~~~~~~~~~

The three sources strobe on a schedule that is a hash of the core cycle count,
with a rate per source in 1/65,536 per cycle. Every payload is a function of
the cycle in which it was strobed, and the bus source also sends transfers
inside the trace window, which must never appear. The testbench logs only the
rate changes, forced strobes, resets and register values, and the bytes of
every readout frame. ``tb/trace/check_trace.py`` rebuilds the schedule from
the log and parses every frame.

The checker fails on any of the following:

* a frame that is not a 512-byte burst starting with 0x13 or an 8-byte marker
  starting with 0x62, a bad BURST header, nonzero padding,
* a packet header whose type and length do not match, or a packet past the
  used words,
* a packet whose full time is not a strobe of its source, or whose payload is
  not the one sent in that cycle,
* a packet at or before the last one of its source (duplicated or stale),
* packets missing without LOSS counts to cover them before the next packet,
  and at the end of a case without resets, missing packets not equal to the
  sum of the LOSS counts,
* a burst number that does not follow the last one without a marker between
  them, a ring-loss count that differs from the burst numbers skipped, a
  first burst after a core reset whose number is not 0, burst opening times
  that go backwards,
* ``LOST``, ``PACKETS`` or ``BURSTS`` not equal to what the frames show,
  and a loss still pending at the end.

A marker burst of origin 2 excuses the packets strobed before the reset that
caused it. A marker frame of origin 3 or 4 excuses the next gap of each
source, because the bursts it covers are gone whole. A marker of origin 4
with a count of 1 makes the checker drop the frame before it, as the host
must.

HyperRAM model
~~~~~~~~~~~~~~

``tb/hyperram/hyperram_model.v`` holds the 8 MB array, configuration
registers 0 and 1 and the identification registers. It decodes the 48-bit
command on the six CK edges after CS# falls, drives RWDS high during the
command (fixed latency), counts 2 x the latency code of ``CR0`` from the last
command clock, and stores or returns linear bursts, with RWDS as the write mask
and as the read strobe. Read data and RWDS leave tCKD and tCKDS after each CK
edge (parameters ``T_CKD`` and ``T_CKDS``). The model reports an error for
each of these:

===============================  ============================================
Check                            Limit (a)
===============================  ============================================
CS# low time                     tCSM 4 us, also while CS# stays low
CS# high between transactions    tRWR 40 ns
CS# low to first CK rise         tCSS 3 ns
DQ and RWDS setup, hold          tIS, tIH 1.0 ns at every sampled edge
RESET# pulse                     tRP 200 ns
RESET# high to CS# low           tRH 200 ns, tVCS 150 us after power-up
CK while CS# is high             never
CK# not the complement of CK     never
command                          reserved bits set, address beyond 8 MB,
                                 wrapped burst, unknown register, write to
                                 an identification register
CR0 write                        reserved bits not 1, reserved latency
                                 code, variable latency, deep power-down
transaction length               ending inside the command or on half a
                                 clock, a burst crossing a 1 KB row
===============================  ============================================

The figures marked (a) are assumed from the device documentation. You can
tighten any of the limits with ``+hyperram_tcsm=<ns>`` and the like to see its
check fire. The testbench also fails when DQ or RWDS is driven by both ends.

Cases
~~~~~

=====================  ==========================================================
Case                   What it checks
=====================  ==========================================================
``basic``              about 2,000 packets of each source at 38 MB/s, readout
                       stalled at random, every packet delivered, ``PACKETS``
                       and ``BURSTS`` equal to the frames
``overflow``           sources at 200 MB/s for 1 ms, loss markers cover every
                       gap exactly, ``LOST`` equal to their sum, write rate
                       within the throttle and its bucket
``overrun``            a ring of 16 slots (``RING_LOG2`` 4) overrun with the
                       readout off and then slow, origin 3 counts equal to the
                       bursts skipped
``trigger_event``,     one trigger of each kind with ``POST_COUNT`` 100, the
``trigger_bus``,       TRIGGER packet and its cause, the firing packet first,
``trigger_sample``     exactly 100 packets after it, ``STATUS`` stopped
``trigger_manual``     manual trigger with ``POST_COUNT`` 0 under overload, no
                       packet after the TRIGGER packet, every loss reported
``reset_core``         core reset alone in mid-traffic, ``CTRL`` read in the
                       first cycle after it (reset value), every source strobed
                       in that cycle, marker burst, burst numbers from 0
``reset_hram``         hram reset alone, ``STATUS`` read in the first core
                       cycle after it (memory not ready, write FIFO down),
                       origin 2 and origin 4 markers, memory configured again
``reset_usb``          usb reset alone, first frame after it an origin 4
                       marker with a count of 0
``murphi_t1``          T1 of the trace-ring model, frames M4, B2, D, B2
``murphi_t2``          T2, one LOSS packet with the dropped count, first in the
                       burst after the drop
``murphi_t3``          T3, the three packets strobed while the hram end is in
                       reset are refused and counted, none reaches the ring
``rate`` (full)        100 ms, sources at 125 MB/s, readout paced to 40 MB/s
``ring`` (full)        100 ms with the readout off, then the oldest bursts read
=====================  ==========================================================

The model cases stop the hram clock between transactions, which is how the
testbench makes the write FIFO fill while the ring stands still. In T3 the
unit's hram reset is released while that clock is stopped, so the core end
leaves reset first. The case names come from the scenario lines of
``tests/cases/murphi_trace_ring.txt``, so a new scenario without a case fails.

``basic`` and ``reset_hram`` also run with the ASIC wrappers, and their logs
must be identical to those of the FPGA wrappers.

Planted faults
~~~~~~~~~~~~~~

``tests/cases/trace_planted.tsv`` lists each fault with the file, the line
as it stands, its replacement, the case that must catch it and a pattern that
the failure message must match. ``tb/trace/planted.py`` copies ``rtl/trace``
into ``build/tracetest/planted/<name>``, changes that one line (it fails if
the line is not found exactly once), builds the testbench on the copy and
runs the case. A fault counts as caught only if the run fails with a message
that matches. The faults that tighten a limit of the memory model need no
copy and run with a plusarg instead.

The table has 42 faults in the RTL and 8 in the model's limits. They cover
the packet format, timestamps, TIME packets, payloads, burst numbers, padding,
loss counts of every origin, the ``LOST``, ``PACKETS`` and ``BURSTS``
registers, the trigger count and cause, the marker frames and marker bursts,
duplicated frames, the throttle, the command word, configuration register 0,
recovery time, latency, row crossing, CK while CS# is high, bus contention,
the register answer and the reset value of ``CTRL``.

Results
~~~~~~~

``make trace-full`` gave these figures, measured in the memory model (bus time
is CS# low plus tRWR after each transaction):

=========================  ============  ===============  ===================
Figure                     Result        Target           Case
=========================  ============  ===============  ===================
write rate                 80.09 MB/s    80 MB/s          ``rate``, 100 ms
memory read rate           40.00 MB/s    40 MB/s          ``rate``
readout at the port        40.00 MB/s    40 MB/s          ``rate``
bus occupancy              63.9%         at most 70%      ``rate``
longest CS# low            2.71 us       tCSM 4 us        ``rate``
bursts written in 100 ms   15,648        16,384 slots     ``ring``
trace held by the ring     104.7 ms      100 ms           ``ring``
=========================  ============  ===============  ===================

The write rate is the throttle's ceiling (``RATE`` 205 in 1/128 byte per
cycle, 80.08 MB/s), and the ``rate`` case fails below 80 MB/s or above the
ceiling. The longest CS# low is from the run before the throttle's finer
step (a ceiling of 78.125 MB/s). Each 100 ms run took 130 to 240 s in Verilator.

Not run
~~~~~~~

These checks have not yet been seen to fail on a planted fault: a marker frame
of an origin other than 3 or 4 or with a count other than 0 or 1, a burst
ahead of the marker after a usb reset, a bad BURST header, burst opening
times that go backwards, a loss still pending at the end, the case-level
checks that a case produced its losses, markers or TRIGGER packet at all,
the first packet after a TRIGGER packet, the readout rate and the ring checks
of the ``ring`` case other than its length, the testbench's time-outs, and
the model's checks of CK#, CS# against CK, a transaction ending in the
command or on half a clock, unknown registers, reserved latency codes, deep
power-down, long register writes, a read crossing a row and RESET# while CS#
is low.

The testbench does not model board delays or the strobe capture that the
read path still needs, and it runs the unit alone, not through the register
bus and host bridge of the top level. A full 8 MB ring overrun is not run
(the overrun uses 16 slots). ``basic`` is loss-free only with each source
strobing at most once in 32 cycles. At an average of one strobe in 32 cycles
per source, a spacing of at least 16 cycles lost about one packet in 1,300,
and random spacing about one in 100, each lost packet marked, at a burst
change.

Ethernet MAC acceptance tests
-----------------------------

The acceptance bench (``tb/mac/tb_mac.v``) tests ``eth_mac`` from the
Ethernet MAC chapter alone, without ``turini_top``. It places the DDR cells
of the ASIC wrapper set and one ``cdc_reset_sync`` per domain around the MAC,
as the top level does, and connects the RGMII pins to the PHY model in
``tb/phy/rgmii_phy.v``. The eth_rx reset input is held low while
``phy_rst_n`` is low, as at the top level. A register-bus master in the bench
takes three core cycles per transfer, like the arbiter: ``bus_valid`` for two
cycles with ``bus_ready`` required in the second, then one idle cycle. The
bench therefore drains the RX buffer at the rate that the chapter states. The
USB host model is not used, because the host bridge is slower than the
arbiter and the drain-rate cases would then test the bridge.

The core clock is 50 MHz and the eth_tx clock 125 MHz, both ideal. The PHY's
receive clock is 125 MHz with a drift that you set in ppm.

PHY model
~~~~~~~~~

=====================  =======================================================
Part                   Behaviour
=====================  =======================================================
Receive clock          RXC 2 ns after the data edges (RGMII-ID), period
                       8 ns x (1 - ppm / 1e6), stopped while ``phy_rst_n`` is
                       low and for 400 ns after it rises
Frame transmitter      preamble, SFD, data and FCS, then a 12-byte gap, so
                       successive calls run at full line rate. Options: a
                       wrong FCS, RX_ER on one byte
Frame receiver         samples TXD 2 ns after each TXC edge and fails on a
                       wrong preamble or SFD, TX_ER, an error code between
                       frames and a gap below 12 bytes. It reports the FCS
                       (CRC-32 residue), the length and the start time of
                       every frame
PAUSE                  builds PAUSE frames and parses the MAC's. When set to
                       honour them, it starts no frame while its timer runs
                       (quanta x 64 of its own cycles), loaded after a
                       reaction time in byte times
MDIO slave             clause 22, PHY address 1, registers 0 to 3 with
                       their usual reset values (1 to 3 read-only), the rest
                       writable. Read data is driven 300 ns after the rising
                       MDC edge, the clause 22 maximum. It fails on MDC high
                       or low below 160 ns, a period below 400 ns, setup or
                       hold of the MAC's MDIO below 10 ns, a wrong start,
                       opcode, PHY address or write turnaround
=====================  =======================================================

The CRC routine of the model checks itself against the standard check value
of CRC-32 (0xCBF43926 for "123456789") at time zero.

Frames from the partner carry a sequence number in bytes 18 to 21 and
payload bytes computed from it, so the bench checks every delivered frame
byte for byte, in order and once. Frames that the MAC sends are compared
with the words that were written into the TX window, including the zero
padding to 60 bytes. The bench keeps its own fill count of the RX buffer,
from the oldest unreleased frame to the byte on the pins.

Cases
~~~~~

Each case is its own binary (``+define+MAC_CASE_NAME``) and takes
``+case=NAME``, ``+scale=N`` for N times the traffic and ``+limit_ms=N`` for
the watchdog. Every case first checks the reset values, the DECODE answers
at 0x02C, 0x05C, 0x0FC, 0x100 and 0x060, and brings the MAC up as the
chapter describes.

==================  ==============================================================
Case                Traffic and checks
==================  ==============================================================
``lines``           50 minimum frames, one of 1,518 and one of 1,522 (VLAN) back
                    to back with ``FLOW`` clear and no PAUSE sent, then 300
                    minimum, 30 maximum and 30 VLAN maximum frames at line rate
                    with ``FLOW`` set, while 40 frames of 1 to 1,518 bytes are
                    sent. Every frame delivered once and byte for byte, every
                    counter exact
``errors``          per round: bad FCS, RX_ER, 63 and 26 bytes, 1,519, 1,522
                    without a tag, 1,523 with a tag, 2,000, another unicast,
                    broadcast, a bad FCS to another address, a short frame with
                    a bad FCS, 64, 65, 66, 67, 1,518 and 1,522 (VLAN) bytes, a
                    PAUSE to 01-80-C2-00-00-01, a PAUSE to another address and a
                    control frame with opcode 2. ``RX_FRAME`` flags and every
                    counter checked
``drift_fast``      receive clock +100 ppm, 20 maximum, 200 minimum and 40
                    mixed frames with ``FLOW`` set, 30 maximum frames sent
``drift_slow``      the same at -100 ppm
``flood``           the partner honours PAUSE after 398 byte times (both PHYs,
                    cable both ways and its reaction, from the high-water table
                    of the chapter) and sends 40 maximum, 20 VLAN maximum, 100
                    mixed and 200 minimum frames while 20 maximum frames are
                    sent. No frame lost, fill measured when each XOFF PAUSE has
                    left and when the partner stops
``ignore``          the partner ignores PAUSE and sends 150 mixed and 300
                    minimum frames. Delivered plus ``RX_DROPPED`` equals sent,
                    every delivered frame intact, ``RX_BAD_FCS`` zero
``pause``           a PAUSE of 200 quanta during a frame: the frame completes,
                    the next starts no earlier than 102.4 us and at most 40
                    cycles later, ``STATUS.PAUSED`` set while four frames are
                    queued, and those leave with gaps of exactly 12 bytes. A
                    PAUSE of 65,535 quanta ended by quanta 0, and one of 1,000
                    replaced by 50
``mdio``            reads of registers 0 to 3, writes and read-back of
                    registers 4 and 9, a write to read-only register 1, a
                    command while one runs (BUSY, not sent), MDC low when idle
``reset_rx``        five eth_rx resets, each in the middle of a frame with four
                    frames held above a high-water mark of 40 words: the cut
                    frame and the held frames counted in ``RX_DROPPED``, XOFF
                    cleared with a PAUSE of quanta 0, no old frame delivered, a
                    frame starting in the first eth_rx cycle after the reset
                    ignored without a count, traffic resuming
``reset_tx``        five eth_tx resets of 100 cycles, each in the second of four queued
                    frames (1,000 and 60 bytes in turn), half of them with a
                    PAUSE of 65,535 quanta running: one cut frame on the wire
                    each, ``TX_DROPPED`` equal to accepted minus sent, the next
                    frame out within 20 us, so the pause timer cleared
``reset_short``     as ``reset_tx`` with 12 rounds and eth_tx reset requests of
                    3, 2 and 1 cycles in turn, shorter than the core side's
                    synchronizers
``reset_short_rx``
                    as ``reset_rx`` with 12 rounds and eth_rx reset requests of
                    3, 2 and 1 cycles in mid-frame with four frames held
``reset_core``      five core resets, each during a received and a sent frame,
                    the sent one cut, every register back to its reset value,
                    ``phy_rst_n`` low, traffic resuming after bring-up
==================  ==============================================================

In every reset case one access is made in the first core cycle after the
reset ends, a different one in each round.

==========  ==================================================================
Reset       First access and expected answer
==========  ==================================================================
core        ``STATUS`` OK and 0x08, ``TX_SEND`` BUSY, TX window BUSY, RX
            window read BUSY, ``RX_RELEASE`` BUSY
eth_rx      ``STATUS`` OK with ``RX_UP`` clear, ``RX_FRAME`` OK and 0, RX
            window read BUSY, ``RX_RELEASE`` BUSY
eth_tx      ``STATUS`` OK with ``TX_UP`` clear, ``TX_SEND`` BUSY, TX window
            BUSY, ``TX_STATUS`` OK with ``FREE`` 0
==========  ==================================================================

Results
~~~~~~~

``make mac-test`` lints the bench with ``verilator --lint-only -Wall`` and
then runs every case at scale 1 side by side, and every case passes. The
figures below are from the run before the short-reset fix, which changed
only the core side's view of the eth resets.

=================================  ===========================================
Measurement                        Result
=================================  ===========================================
Resume after a PAUSE of 200        102,517 ns after the PAUSE frame's last
quanta                             byte (nominal 102,400 ns)
Resume after quanta 0              117 ns
Resume after 1,000 replaced by 50  25,717 ns (nominal 25,600 ns)
Gaps of frames queued in a pause   12 bytes each
Flood, fill when an XOFF PAUSE     at most 382 words (131 PAUSE frames)
has left
Flood, fill when the partner       at most 382 words
stops
Flood, largest fill                764 words of 1,023, no frame dropped
Partner ignores PAUSE              450 good frames, 305 delivered, 145
                                   dropped whole
Drift +100 ppm and -100 ppm        260 frames delivered and 30 sent each,
                                   largest fill 762 words
=================================  ===========================================

``make mac-test-long`` runs the same cases with ten times the traffic
(``MACTEST_SCALE=10``) and is not part of CI. In its run every case passed,
with 120 short resets each way. ``lines`` delivered 3,652 frames and sent 400,
``flood`` delivered all 3,600 frames with a largest fill of 764 words,
``ignore`` delivered 2,831 of 4,500 and dropped 1,669 whole, and each drift
case delivered 2,600 frames and sent 300. The PAUSE timings were the same as
in the short run.

Planted faults
~~~~~~~~~~~~~~

``make mac-planted`` runs ``tb/mac/plant.py`` over
``tests/cases/mac_planted.tsv``. Each row changes one line in a copy of
``rtl/eth`` under ``build/mactest/planted`` and names the case that must
then fail. The script fails when a row no longer applies, does not build or
is not caught, and it lists the bench checks that no row made fail. The
rows cover the CRC, FCS, preamble, padding, gap (11
and 13), length limits, address filter, RX_ER, flags, word order, room test,
XOFF and its water mark, FLOW, PAUSE source and quanta, pause timer (short,
long, quanta 0), STATUS bits, MDIO timing, sampling and turnaround, the
register answer cycle and decode, TX_SEND while eth_tx is down, the core
side's view of short eth resets, both
drop counters at a reset, a frame not cut at a core reset, a sent frame not
released, a wrong ``LENGTH``, ``irq`` and ``phy_rst_n`` after a core reset,
the TX header taken before the buffer's output register holds it, the last
body byte left out of the FCS and the early broadcast compare. 51 rows are
active. Two are kept as comments with the reason each is equivalent in
zero-delay simulation: a short-reset release and the TX buffer without its
output register (``doc/ethernet.rst``).

Not covered
~~~~~~~~~~~

The acceptance cases use only the ASIC wrappers and the behavioural DDR
cells, so the ECP5 I/O cells and the RGMII timing budget are not simulated.
``make mac-wire-fpga`` runs the nine cases that transmit with the FPGA
memory wrappers and their cell models and compares the frames on the TX
pins with the ASIC build. The four-state (Icarus) run of this bench is not
done.
``IRQ_STATUS`` and ``IRQ_ENABLE`` are checked only for their reset values,
the frame-count limit of 511 queued frames and the refresh of a PAUSE at half
its quanta are not reached, and the FCS bytes that follow the payload in the
RX window are not read.

Line coverage
-------------

``make coverage`` builds every testbench that drives RTL with Verilator line
coverage, runs the cases below, merges the data with ``verilator_coverage``
and prints one line-coverage figure for the RTL of the FPGA build, with a
table per file. ``tools/covmerge.py`` does the merge and the report. The
target runs outside CI, because it takes about 16 minutes with three jobs
from an empty ``build/coverage`` and about 3 minutes when only the runs are
repeated.

=========  ==============================================  ==================================================
Bench      Build                                           Runs
=========  ==============================================  ==================================================
top        ``tb/tb_top.v``, FPGA wrappers, ``TB_COV``      the ``TB_SHORT`` cases as ``tb-short`` runs them,
                                                           the closed loop of ``tb-period-loop``, and the
                                                           coverage cases on ``small_n2m1h4``
faults     ``tb/tb_top.v`` with ``TB_FAULTS``              the fault cases of ``tb-faults``
io         ``tb/tb_top.v`` with ``TB_IO``                  the seven motor I/O cases, short versions
refctl     ``tb/refctl/tb_refctl.v``                       every case of ``tb-refctl`` on ``refctl_n2m1h4``,
                                                           with 40 adaptation iterations, the log then
                                                           replayed by ``refctl_check``. The scenario check
                                                           drives no RTL and is left out
periodrho  ``tb/periodrho/tb_periodrho.v``                 ``periodrho_n2m1h4`` through
                                                           ``tb/periodrho/run_periodrho.py``, as
                                                           ``tb-period-rho`` runs it
swap       ``tb/refactor/tb_swap.v``, built by             ``tb-refactor-ctl`` on ``small_n4m2h8``
           ``run_swap.py``
period     ``tb/period/tb_period.v``                       ``period_main`` and ``period_full``
trace      ``tb/trace/tb_trace.v``, rings of 2^14 and 2^4  the cases of ``trace-test``, each log then read by
           slots                                           ``tb/trace/check_trace.py``
mac        ``tb/mac/tb_mac.v``, one binary per case        the cases of ``mac-test-ci``
cpu        ``rv32_core`` with ``tb/cov/tb_core_cov.cpp``   the four ``lockstep.py`` runs of ``cpu-check``
fw         ``tests/cpu/tb_fw.v``                           ``fw_rtl.py``
fp         ``tb/fp/tb_fp.v``                               the hand-derived vectors of
                                                           ``tests/cases/verif_fp_boundary.txt``, checked by
                                                           ``tb/cov/fp_vectors.py``
refactor   ``tb/refactor/tb_refactor.v``, built by         the runs of ``tests/test_refactor.py`` that must
           ``run_refactor.py``                             pass on ``small_n4m2h8``: rho 2^-4 and 2^3, a core
                                                           reset 9,000 cycles into a run at 2^2, and one
                                                           structure entry with a single and with a double
                                                           error
recip      ``tb/refactor/tb_recip.v``                      the hand-picked classes and 50,000 random operands
                                                           of ``tests/test_refactor.py``, checked by
                                                           ``turini_model fpeval``
=========  ==============================================  ==================================================

``tb/cov/tb_core_cov.cpp`` compiles ``tests/cpu/tb_core.cpp`` unchanged and
writes the coverage data after the core's final call, because a C++
testbench has to write the data itself. ``tb/cov/covwrap.sh`` names the data
file of each CPU run after its program image.

``run_swap.py`` and ``run_refactor.py`` build their testbench themselves. The
target passes ``--coverage-line`` and one build job to them with
``--verilator-flag`` and ``--jobs``, and the name of the data file with
``--plusarg``. ``run_recip.py`` starts the harness once for each group of
operands, and every start rewrites the data file of its call. The bench
therefore calls it twice through ``covwrap.sh``, once with the classes alone
and once with the random operands, and keeps one file of each.

Every run writes its own data file. A run that fails, in the simulator or in
a check that reads its output afterwards, is listed in ``failed.txt`` of its
bench and marks the bench as failed, and its data file is not merged. The
checks after a run are the trace checker, the PASS line of a MAC case,
``refctl_check``, and the model comparisons of ``run_periodrho.py``,
``run_swap.py``, ``run_refactor.py`` and ``run_recip.py``. The target fails
when any bench failed, when a data file that a passing run must have written
is missing, when a bench does not map onto the top level (see below), and
when the figure is below ``COV_MIN`` (90 by default). ``make
coverage-report`` repeats the merge and the report on the data already
there. To see a failing bench stop the target, run it with one of the
planted faults of ``run_swap.py``, for example ``make coverage
COV_SWAP_PLANT=wrong-plane``.

The full-size runs (``tb-refactor-full``, ``tb-refctl-full`` and
``tb-period-rho-full``) are not part of the target and were not run with
coverage. ``tb-refctl-full`` alone simulates for about 6.5 minutes, and the
engine lines still missed need other stimuli, not a larger case.

What counts
~~~~~~~~~~~

A line is a source line that holds a Verilator line coverage point, and it
is hit when any point on it was hit, as in ``tb-short``. The lines are those
of the top-level builds (top, faults and io), so the denominator is the RTL
of ``turini_top`` as the FPGA build elaborates it, and a line counts as hit
when any bench hits it. The counted files are those of every module below
``turini_top`` in the FPGA build, which ``verilator --json-only`` lists in
``build/coverage/hierarchy.json``, and every include file under ``rtl/``
that holds a point in a top-level build.

==============================  ============================================================
Left out                        Reason
==============================  ============================================================
``rtl/wrap/fpga/sim``           simulation models of ECP5 primitives
``rtl/wrap/asic``               ASIC wrapper set, not in the FPGA build
``rtl/top/*_stub.v``            not in the build once the units exist
``rtl/top/check``,              testbenches
``rtl/wrap/check``
==============================  ============================================================

``cdc_handshake.v``, ``host_bridge.v``, ``ddr_in.v``, ``ddr_out.v``,
``osc_internal.v`` and ``pll.v`` of the FPGA build hold only instances and
continuous assignments, which carry no line points. The report lists them
with no lines.

Lines are matched by file name and line number, and line coverage adds up
the hits of every instance of a module. Every bench compiles the same files
of the checkout, so a bench whose top is not ``turini_top`` maps onto it
through the instances that it holds. The refctl and periodrho benches
instantiate ``turini_top`` as ``tb_top`` does.

=========  =======================================  ===================================================
Bench      Instance                                 Counts for
=========  =======================================  ===================================================
swap       ``tb_swap.dut`` (``solver``)             ``u_solver``
refactor   ``tb_refactor.dut`` (``refactor``)       ``u_solver.u_refactor``
refactor   ``tb_refactor.lane[s].store``            the store of each lane,
           (``factor_store`` with ``ENCODE`` 1)     ``u_solver.slice[s].u_lane.store`` (``ENCODE`` 0)
recip      ``tb_recip.dut`` (``fp_recip``)          ``u_solver.u_refactor.u_recip``
=========  =======================================  ===================================================

The period, trace, MAC, CPU, firmware and FP benches test their units alone
in the same way.

``covmerge.py`` checks the mapping. For every counted file that a bench
reaches, the bench must have exactly the lines of the top-level builds, and
a bench whose data names a source outside the checkout, or a copy of
``rtl/`` inside it, fails the merge. The one declared exception
(``COV_DIFFER``) is ``factor_store.v`` in the refactor bench. Its stores
are built with ``ENCODE`` 1, while the lanes use 0 and share
``lane_encode``, so the 5 lines of the store's own encoder exist in that
bench alone. They are listed and not counted. A declared file that
shows no difference, or that its bench does not reach, also fails, so the
list cannot go stale. In the run below every other bench has the lines of
the top level in every file it reaches, as ``coverage.txt`` lists.

The report goes to ``build/coverage/coverage.txt``, and the lines that no
bench reached, with their text, to ``build/coverage/uncovered.txt``.

Coverage cases
~~~~~~~~~~~~~~

The coverage cases are in ``tb/tb_cov.vh``. They run in the top-level
testbench built with ``TB_COV`` and started with ``+cov=MASK`` on a loaded
case. After them the testbench loads the case again and checks the first
iteration of ``expect.hex``, so the solver is seen to work after the cases.
Each expected value comes from the interface chapter or from the chapter of
the unit.

===  ========================  ============================================================
Bit  Case                      Checked
===  ========================  ============================================================
0    ``cov_solver_registers``  every idle solver parameter, ``LANE_ENTRIES``,
                               ``LANE_BWD_WAIT`` and ``SLICE_ROWS`` read back as written, a
                               write of ``PRIM_NORM`` is answered OK and ignored, offsets
                               0x044 and 0x0E0 answer DECODE with data 0, ``PERIOD_CTRL``
                               reads 0 after reset
1    ``cov_frames``            a write frame failing at its first and at its third word
                               answers DECODE and writes no word from the failing one on,
                               and a read frame over the hole at 0x07C returns the words
                               before it as single reads do and 0 from it on
2    ``cov_windows``           MAC and trace registers through the host port. Reset values,
                               ``IRQ_ENABLE``, ``PAUSE_QUANTA``, ``RATE`` (31 is stored as
                               25), ``DEPTH`` and ``FLUSH_TIME`` read back, DECODE at
                               holes, a manual trigger with ``POST_COUNT`` 0 stops capture
                               with cause 8, and ``ARM`` arms it again. ``ADC_CTRL`` and
                               ``ADC_SDI`` reset values and read back
3    ``cov_uart``              at the pins. ``LED``, five bytes at divider 433 with the
                               sixth answered BUSY and ``TX_FULL`` set, and 2,000 writes at
                               about the line rate, every byte answered OK sent once, in
                               order and with a bit time of exactly divider + 1 cycles.
                               Receive, a start pulse shorter than half a bit ignored,
                               ``OVERRUN`` after five bytes with the first four kept,
                               ``FRAMING`` on a stop bit of 0 with the byte kept, both
                               cleared by RW1C, and 1,500 bytes against reads slower than
                               the bytes, every one read once and in order
4    ``cov_cpu``               a program stores ``mtimecmp``, reads it back into SRAM and
                               runs into an illegal word. ``CPU_STATUS`` reads TRAPPED with
                               cause 2, ``CPU_TRAP_PC`` the word's address, and the SRAM
                               the two stored halves
5    ``cov_limits``            START runs with both tolerances at -1.0 and at NaN end on
                               ``MAX_ITER`` with ``ITER_LIMIT`` set and ``CONVERGED``
                               clear, at +inf after one iteration with ``CONVERGED`` set,
                               and ``ITER_CYCLES`` equals the compiler's figure
6    ``cov_nan_bounds``        one STEP with every variable row bounded by -inf and +inf,
                               and one from a new load with a signalling NaN as lower and a
                               negative NaN as upper bound. Because every comparison with
                               NaN is false, both norms and every word of every row except
                               the bounds must be equal bit for bit
===  ========================  ============================================================

The UART streams are long because a write that meets the start of a byte,
and a read that meets the arrival of one, happen only when the host access
falls on that core cycle. In the run below they happened 13 and 5 times.
The whole coverage run of the top-level testbench takes about 50 seconds.

Each case has been seen to fail on faults planted in copies of ``rtl/``
with ``make cov-planted``. It reads ``tests/cases/cov_planted.tsv``, builds
the testbench on each copy and needs the named case to fail with the listed
message. All 22 faults were caught in one run of about 25 minutes with three
jobs.

Results
~~~~~~~

The figures come from ``make coverage`` on commit 1ec2737, with the nine
benches from top to fp alone and with the engine benches added. The first
run of each started from an empty build folder, which for the nine benches
also built the model and the cases. The machine was shared with other
builds.

===============================  ================  ================
Figure                           Nine benches      Fourteen benches
===============================  ================  ================
RTL lines hit                    4,656 of 4,991    4,928 of 4,991
Line coverage                    93.3%             98.7%
Run time, empty build folder     917 s             964 s (``build/coverage``
                                                   alone)
Run time, testbenches built      182 s             193 to 244 s (three
                                                   runs)
===============================  ================  ================

The engine benches add 272 lines, all in the refactorization engine and the
solver control around it. No file outside ``rtl/solver`` changes. On commit
8d481ab, which adds the CK# enable register and the USB transmit stage,
``make coverage`` gave 4,938 of 5,001 lines (98.7%) in 943 s.

==============================  ================  ================
File                            Nine benches      Fourteen benches
==============================  ================  ================
``rtl/solver/refactor.v``       457 (68.2%)       665 (99.3%)
``rtl/solver/fp_recip.v``       15 (33.3%)        45 (100.0%)
``rtl/solver/sequencer.v``      341 (90.7%)       367 (97.6%)
``rtl/solver/solver.v``         84 (96.6%)        87 (100.0%)
``rtl/solver/vector_slice.v``   361 (98.9%)       365 (100.0%)
``rtl/solver/factor_store.v``   63 (96.9%)        64 (98.5%)
==============================  ================  ================

Alone, the engine benches reach these shares of the 4,991 lines: refctl
3,811 (76.4%), periodrho 3,937 (78.9%), swap 1,960 (39.3%), refactor 848
(17.0%) and recip 45 (0.9%). The refctl, periodrho and swap benches each add
234 to 254 of the 272 new lines, and none of them reaches a line that every
other bench misses. Only refactor and recip do. The refactor bench alone
reads back the entry list, row order and list range tables and has corrected
events queue up (8 lines), and recip alone gives the reciprocal NaN,
infinity and zero operands and a result that underflows (10 lines).

The coverage cases and the fp bench were measured the same way when they
were added, before the engine was connected:

==========================  ================  ================
Figure                      Before            After
==========================  ================  ================
RTL lines hit               4,127 of 4,328    4,255 of 4,328
Line coverage               95.4%             98.3%
Top-level testbench alone   77.8%             85.1%
==========================  ================  ================

==============================  ========  ========
File                            Before    After
==============================  ========  ========
``rtl/cpu/uart.v``              52.0%     100.0%
``rtl/solver/sequencer.v``      91.2%     97.7%
``rtl/top/reg_bus.v``           83.8%     100.0%
``rtl/trace/trace_top.v``       87.5%     100.0%
``rtl/host/host_master.v``      84.8%     94.6%
``rtl/cpu/cpu_complex.v``       93.0%     100.0%
``rtl/solver/fp_add.v``         89.6%     100.0%
``rtl/solver/fp_mul.v``         84.4%     100.0%
``rtl/eth/eth_mac.v``           97.8%     100.0%
``rtl/cpu/adc_port.v``          90.5%     95.2%
``rtl/solver/period_ctl.v``     98.0%     98.4%
``rtl/trace/trace_packer.v``    98.6%     99.3%
``rtl/solver/vector_slice.v``   96.6%     97.4%
==============================  ========  ========

In those two runs ``io_pwm``, ``io_invalid`` and ``io_latency`` failed, so
their lines were not counted. In the runs above all seven motor I/O cases
pass, and ``io_pwm`` reaches the ``PWM_DEADTIME`` write.

Lines not reached
~~~~~~~~~~~~~~~~~

These 67 lines stay in the denominator.

===================================  =====  ========================================================
Lines                                Count  Reason
===================================  =====  ========================================================
``secded.v`` 14 to 36                16     constant functions for the parity masks, run only during
                                            elaboration
``rv32_core.v`` 488, 489,            14     ``default`` arms of state machines whose state register
``host_master.v`` 70, 164, 165,             never holds an unused code
``host_parser.v`` 138, 139,
``host_pins.v`` 249, 250,
``host_response.v`` 131,
``period_ctl.v`` 533, 534,
``refactor.v`` 1335, 1336
``trace_hram.v`` 173 to 176, 382,    9      read data framed half a clock late, a read error on a
391, 402 to 404                             wrong RWDS pattern, and a burst that the memory does not
                                            return. The HyperRAM model always returns aligned,
                                            complete bursts
``sequencer.v`` 612 to 615, 713,     8      a periodic solve that cannot fit its first iteration, a
714, ``period_ctl.v`` 494, 495              periodic start refused by a running solve, and a host
                                            solve at the state deadline. The closed-loop and
                                            periodic rho cases drive the period path without
                                            meeting them
``host_master.v`` 98, 99,            3      the link dropping while a write frame waits for its next
``host_response.v`` 228                     word, and trace readout through the host port, which the
                                            top-level testbench does not read
``sequencer.v`` 249, 250             2      host reads of ``ADAPT`` and ``RHO_RANGE``. The benches
                                            write both registers and never read them back
``refactor.v`` 1420, 1421            2      host read of ``REF_CYCLES``, which no bench makes
``refactor.v`` 638,                  2      the count of corrected events saturating, at 15 in the
``factor_store.v`` 306                      engine and at 7 in a store. The engine adds up to three
                                            events a cycle and a store two, and the count drains by
                                            one a cycle, so corrected words must be read back to
                                            back for at least eight cycles (seven in a store). The
                                            ECC cases flip one word
``trace_packer.v`` 90, 92            2      sample triggers on channels 1 and 3
``eth_rx.v`` 253, 315                2      a byte other than preamble before the SFD, and no room
                                            left for the last partial word of a frame
``adc_port.v`` 139, 140              2      a sample set arriving after its release
``sequencer.v`` 705 to 707           3      the RUN_START of a start taken in the cycle that reports
                                            the previous run's end, which no bench times
``sequencer.v`` 154                  1      both operands negative, while the norm operand is never
                                            negative
``trace_packer.v`` 430               1      a solver event that arrives as the held one is taken
                                            while another waits in the queue, which needs three
                                            events within one pick. The coverage run does not
                                            include the corner cases
===================================  =====  ========================================================

Of the 5 engine lines, the ``default`` arm cannot be reached. The
``REF_CYCLES`` read and the saturation can, with cases that are not written
yet.

``vector_slice.v`` 117 and 118, which turn a NaN bound into the canonical
NaN, are reached by ``cov_nan_bounds``. The canonical value only goes into
comparisons, so their effect cannot be seen at any port, and the case checks
only that a NaN bound compares false.

Cases once planned
------------------

The cases that were settled in the specification before their RTL existed
now run as top-level tests:

==================================  ==========================================
Case                                Test
==================================  ==========================================
Running command in h                ``make tb-period-loop``, ``make period-tb``
Unconverged result at the deadline  ``make tb-period-loop``, ``make period-tb``
Partial and late trajectory steps   ``make tb-period-loop``, ``make period-tb``
ADC samples lost in an hram reset   ``make iotest`` case ``io_invalid``
Kill path                           ``make iotest`` case ``io_kill``
==================================  ==========================================

``doc/design_review.rst`` gives what each of them checks (S1, S2, S4, S5
and R2).
