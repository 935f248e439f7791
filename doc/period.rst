Control period
==============

A control period is 100,000 core cycles, 2 ms at the prototype's 50 MHz and
250 us at the silicon clock. Every event in the period sits at a fixed core
cycle, so the latency from the ADC trigger to the PWM update is one constant
that holds on silicon too. The cycle numbers are in ``rtl/params.json``
(``period``).

Timeline
--------

=========  ==================  ==============================================
Cycle      Event               Action
=========  ==================  ==============================================
0          ADC trigger         The PWM timer starts the conversion, and the
                               encoder ports latch their positions.
0          PWM shadow load     The command solved in the previous period
                               becomes active at the PWM outputs, if that
                               period was valid.
0          trajectory shift    The window drops its first step and takes one
                               committed step from the ahead FIFO.
1,024      sample release      The ADC samples of this period are released
                               to the core with their valid bit.
1 - 8,191  ``l`` stream        The period controller streams the window
                               through the row map, and the slices form
                               ``l = -E r``.
8,192      state deadline      The firmware must have committed the measured
                               state. The period controller writes it and
                               the running command into ``h`` and starts the
                               solve.
98,304     solve deadline      The sequencer starts no iteration that cannot
                               end before this cycle, so the solve has ended
                               and its last iteration stands.
after      result              The period controller copies ``u_0`` of ``z``
the solve                      into ``COMMAND`` and sets ``period_valid``.
100,000    next period         Its cycle 0 loads the result into the PWM.
=========  ==================  ==============================================

The release at cycle 1,024 covers the silicon conversion and transfer time
(1,024 cycles are 2.56 us at 400 MHz). On the prototype the ADCs run at full
rate behind their speed bridge, so the samples are ready long before the
release. The ADC-to-PWM latency is therefore exactly 100,000 core cycles.

The solve window is 98,304 - 8,192 = 90,112 cycles, less the ``h`` writes
that come first (see below). The design target is at least 10 iterations in
it at full size, and the compiler reports the figure for each case.

What the period applies
-----------------------

At the solve deadline the solver either has converged or has completed some
iterations without converging. In both cases the command taken for the next
period is ``u_0`` from ``z`` of the last complete iteration, because ``z``
always respects the bounds and ``x`` may not before convergence. An
unconverged result is flagged (``PERIOD_STATUS.CONVERGED`` clear) but
applied, as real-time MPC does.

A period is invalid, and the previous command is held, only when:

* the state was not committed by the state deadline,
* the ADC sample set of the period was missing or incomplete when the solve
  ended (``sample_valid`` low),
* a factor fault (double error) stopped the solve, or
* no iteration completed before the solve deadline.

The controller also starts no solve, so the period is invalid, when the
state was not committed by the state deadline, when the
``l`` stream has not finished by the state deadline or the solver is still
running a host-started solve then, and while ``PERIODIC`` is clear. The
solver ends a ``solve_start`` at once with no iteration while
``STATUS.FACTOR_VALID`` is clear or ``STRUCT_FAULT`` is set.

A rho change or an ECC-requested refactorization takes effect at a swap
(interface chapter, "Refactorization control"). A swap during a solve is
followed by a right-hand side phase, so the iteration after it needs
``RHS_CYCLES + 2`` more cycles of the solve window, and the deadline check
counts them. At full size the engine runs for about five periods, so the
swap usually falls in a later period than the rho decision.

After a set number of consecutive invalid periods (``KILL_LIMIT``) the kill
logic turns PWM off. A held command is the one written into ``h`` for the
next solve, so the input-step limit always applies to the command really
running.

Trajectory
----------

The reference trajectory lives in two block RAMs of the period controller.
The window ring holds the horizon in use, ``H + 1`` steps of ``N`` values,
as consecutive words modulo 512. The ahead FIFO holds the steps that you
write ahead of time, as a ring of 480 words. Words 480 to 495 of the FIFO
memory hold ``STATE`` and words 496 to 503 hold ``COMMAND``.

You write the ``N`` values of a step to ``TRAJ_DATA`` in order of ``c`` and
then write ``TRAJ_COMMIT``. Only committed steps count, so a step that is
half written at a period boundary is not taken. A commit in the cycle of
``period_start`` counts at the next boundary.

To start, write the first ``H + 1`` steps and commit each, then write
``PERIOD_CTRL.LOAD``. The controller moves them into the window, and the
next period boundary does not shift, so the window's first step belongs to
the period that follows the load. Every later boundary shifts by one step.

At a boundary the controller takes the number ``s`` of steps committed
before that cycle, then:

1. While neither the missed count nor ``s`` is zero, the oldest committed
   step is discarded, and the missed count and ``s`` go down by one.
2. If ``s`` is still not zero, the window drops its first step and takes the
   oldest committed step.
3. Otherwise the window drops its first step and repeats its last one,
   ``PERIOD_STATUS.UNDERRUN`` is set and the missed count goes up by one
   (it saturates at 65,535).

Steps therefore keep their period numbers. A host that numbers steps by
period sees a late step dropped, never played one period late. These are the
rules of the model's closed loop (``model/loop.cpp``).

After the shift the controller streams the window. For position
``p = k N + c`` (``k = 0 .. H``, ``c = 0 .. N - 1``) it reads the label of
variable ``k N + c`` from the row map and sends the window value ``r`` to
that row with ``aux_op`` 1, so the slice writes word 12 with
``mul(E, -r)``. The stream waits while ``solver_busy`` is high. If it has
not finished at the state deadline it is abandoned and
``PERIOD_STATUS.STREAM_LATE`` is set.

============================  ===========================================
Limit                         Reason
============================  ===========================================
1 <= N <= 16                  ``STATE`` registers and state-row labels
1 <= M <= 8                   ``COMMAND`` registers and command labels
(H + 1) N <= 480              ``LOAD`` needs the whole window committed in
                              the 480-word FIFO
H + 1 <= 255                  the committed-step count has 8 bits
============================  ===========================================

A ``DIMS`` write outside the first two limits is answered BUSY. A window that
breaks the last two can never be loaded, because ``LOAD`` is answered BUSY
until ``H + 1`` steps are committed.

State, solve and result
-----------------------

At the state deadline, if ``STATE_COMMIT`` was written in this period before
cycle 8,192, the controller writes ``STATE[i]`` into ``h`` of the state row
``x_0 = x_meas`` with label ``STATE_LABEL[i]``, and ``COMMAND[j]`` into ``h``
of the command row ``u_0 - du_0 = u_prev`` with label ``COMMAND_LABEL[j]``
(``aux_op`` 0). ``COMMAND`` still holds the command applied at this period's
start, which is the result of the last valid period or the held one. Then,
if ``PERIODIC`` is set, it pulses ``solve_start``. The writes take
``(N + M) (3 + a)`` cycles, where ``a`` is the slice's latency from
``aux_en`` to ``aux_ack``. In the solver ``a`` is 3 for ``aux_op`` 0 and 2
and 6 for ``aux_op`` 1, so the first phase of the solve starts at cycle
``8,197 + 6 (N + M)`` (the microarchitecture chapter, "Period controller
path").

When ``solve_done`` arrives, the controller records ``solve_iterations``,
``solve_converged``, ``solve_fault`` and ``sample_valid``. The period is
valid when the sample set is valid, there is no fault and at least one
iteration completed. Only then does it read ``z`` of each ``u_0`` variable
(``aux_op`` 2, label ``INPUT_LABEL[j]``) into ``COMMAND[j]`` and set
``period_valid``. Otherwise ``COMMAND`` keeps the held command.
``PERIOD_STATUS.DONE`` is set when the outcome of the period is final.
``PERIOD_STATUS`` clears at every ``period_start`` and then describes the new
period.

Period controller
-----------------

The period controller (``rtl/solver/period_ctl.v``) sits in the core domain
next to the sequencer. It has no clock crossing. It owns three block RAMs,
all through the ``mem_sdp`` wrapper:

==============  ============  ==============================================
Memory          Shape         Content
==============  ============  ==============================================
window ring     512 x 32      the window, ``H + 1`` steps of ``N`` values
FIFO            512 x 32      ahead FIFO (words 0 - 479), ``STATE[i]`` at
                              480 + i, ``COMMAND[j]`` at 496 + j
row map         1,024 x 10    label of position p at p (0 - 511), state-row
                              labels at 640 + i, command-row labels at
                              656 + j, ``u_0`` labels at 664 + j
==============  ============  ==============================================

Register requests own every memory port in their cycle, and the controller's
own memory access waits one cycle, so no word is read in the cycle it is
written.

======================  =====  ============================================
Port                    Dir    Meaning
======================  =====  ============================================
``reg_en``              in     register request, one cycle, offsets 0x100
                               to 0xFFF of the solver window
``reg_we``,             in     write, word address (offset bits 11:2),
``reg_addr[9:0]``,             write data
``reg_wdata[31:0]``
``reg_rdata[31:0]``,    out    answer, valid in the cycle after ``reg_en``
``reg_error[1:0]``             (0 OK, 1 DECODE, 2 BUSY)
``period_start``        in     cycle 0 of every period, from motor_io
``period_cycle[16:0]``  in     cycle within the period
``sample_valid``        in     the sample set of the period is complete
``period_valid``        out    level, the ending period produced an
                               applicable command, sampled by motor_io at
                               ``period_start``
``solve_start``         out    one pulse, start a solve
``solver_busy``         in     the solver runs
``solve_done``          in     one pulse at the end of a solve, with
                               ``solve_converged``, ``solve_iterations[15:0]``
                               and ``solve_fault``
``aux_en``              out    one pulse, a slice request with ``aux_op``,
                               ``aux_slice``, ``aux_row`` and ``aux_value``,
                               which hold until ``aux_ack``
``aux_op[1:0]``         out    0 write ``h`` (word 8), 1 form ``l`` (word 12)
                               from ``aux_value``, 2 read ``z`` (word 9)
``aux_slice[2:0]``,     out    label bits 2:0 and 9:3
``aux_row[6:0]``
``aux_ack``,            in     end of the request, ``z`` for ``aux_op`` 2
``aux_rdata[31:0]``
======================  =====  ============================================

At most one slice request is outstanding, and the controller issues one only
while ``solver_busy`` is low. A stream of ``L = (H + 1) N`` values takes
``L (3 + a)`` cycles, 2,664 cycles for the full-size window of 296 values
with ``a = 6``. A shift takes 3 cycles per copied word and one cycle per word
of a discarded step, and a ``LOAD`` takes ``3 (H + 1) N`` cycles.

The registers are listed with the solver registers in the interface chapter.
Writes of ``DIMS`` and of ``PERIOD_CTRL`` with ``LOAD`` or ``FLUSH`` are
answered BUSY unless ``PERIODIC`` is clear and the controller is idle, which
it is from ``PERIOD_STATUS.DONE`` to the next ``period_start``. A ``DIMS``
write also flushes.
A ``FLUSH`` empties the FIFO and the open step, clears the missed count and
unloads the window, so no ``l`` is streamed until the next ``LOAD``.

Requests that meet
------------------

=================================================  ==========================
Case                                               Outcome
=================================================  ==========================
``TRAJ_COMMIT`` in the cycle of ``period_start``   counts at the next
                                                   boundary
``TRAJ_DATA`` or ``TRAJ_COMMIT`` during a shift    accepted, the shift takes
                                                   only the steps committed
                                                   before its boundary
``TRAJ_DATA`` with ``N`` values open, or the FIFO  BUSY, no effect
full
``TRAJ_COMMIT`` with fewer than ``N`` values       BUSY, no effect
open, or 255 steps waiting
``STATE_COMMIT`` in the cycle of ``period_start``  counts for the new period
``STATE_COMMIT`` at cycle 8,192 or later           ignored,
                                                   ``PERIOD_STATUS.STATE_LATE``
``STATE[i]`` write after the deadline              accepted. ``h`` takes each
                                                   ``STATE[i]`` as it stands
                                                   when its row is written,
                                                   so the order against the
                                                   ``h`` writes is free
period boundary during a ``LOAD``                  held until the load ends,
                                                   then taken as the first
                                                   boundary after it (no
                                                   shift)
``LOAD``, ``FLUSH`` or ``DIMS`` in the cycle of    BUSY, no effect
``period_start``
host-started solve running at the state deadline   no ``h`` writes and no
                                                   solve, ``STREAM_LATE``,
                                                   period invalid
``PERIODIC`` cleared while a solve runs            the result of that solve
                                                   is still taken
``solve_done`` after the period ended, or without  ignored
a ``solve_start`` of this controller
label or row map write during a stream             used from the next read of
                                                   that word
=================================================  ==========================

Reset
-----

A core reset clears every register of the controller: ``PERIODIC``, the
FIFO (pointers, committed steps, open values), the missed count, the window
(unloaded), the status bits and ``period_valid``. ``DIMS`` returns to
``N = 1``, ``M = 1``, ``H = 0``. For the 32 cycles after the reset, plus one
cycle for each register request among them, the controller clears
``STATE`` and ``COMMAND`` to +0 and answers every request BUSY, so an access
in the first cycle after a reset is refused. The row map and the labels are
not cleared. After a reset you write ``DIMS``, load the window and set
``PERIODIC`` again. A slice request or a solve that was in flight is lost
with the reset, because the sequencer and the slices are reset with it.

Verification
------------

The unit testbench (``tb/period``) runs the controller alone with models of
the sequencer handshake, the slices' side port and the period timer. The
reference ``tb/period/period_ref.py`` reads a case from ``tests/cases``
(``period_*.txt``), applies the rules of this chapter and writes the timed
host actions and every expected slice request. The testbench checks every
slice request (period, operation, label and, for ``aux_op`` 0 and 1, the
value), every register answer, ``COMMAND``, ``PERIOD_STATUS`` and
``TRAJ_STATUS`` at cycle 99,000 of each period, and ``period_valid`` at each
boundary. It also fails on a slice request while the solver is busy or while
one is outstanding, and on a ``solve_start`` while the solver is busy.

The case ``period_main`` covers a moving reference over 31 periods, a late
commit with the underrun and the discard after it, two underruns in a row, a
step half written at a boundary, a commit in the boundary cycle, a late and
a missing state, an unconverged solve, a fault, a solve with no iteration,
a missing sample set, a host solve over the deadline, a period with
``PERIODIC`` clear, a core reset in mid-solve and an access in the first
cycle after it. The case ``period_full`` runs the full-size window
(``N = 8``, ``M = 4``, ``H = 36``, 296 values) over 8 periods with a late
step and the discard after it.

=====================  ====================================================
Target                 Run
=====================  ====================================================
``period-lint``        Verilator lint with both wrapper sets
``period-tb``          every case in Verilator with both wrapper sets
``period-icarus``      the same in Icarus with the ASIC memory model, which
                       reads X when a read meets a write
``period-planted``     faults planted in copies of the RTL, the stimulus
                       and the case, each of which must be caught
``period-synth``       yosys ``synth_ecp5 -nowidelut`` of the controller
=====================  ====================================================

At the top level, ``make tb-period-loop`` runs the controller through the
sequencer and the slices against the model's closed loop
(``model/loop.cpp``) on the case ``period_loop_n2m1h4`` in about 45 s, and
CI runs it. ``make tb-period-rho`` and ``make tb-period-rho-full`` run the
same loop with adaptive rho and the refactorization engine
(``doc/verification.rst``). ``tb/period_loop.py`` runs the model's loop with rho fixed and
writes the host actions and the expected results. The testbench loads the
case, writes ``DIMS``, the labels and the row map, commits the first window,
writes ``LOAD`` and sets ``PERIODIC``. In each period it then writes
``l`` of three window positions while the stream runs, ``STATE`` and
``STATE_COMMIT`` and the steps due at the next boundary, and it compares
these with the model:

* ``l`` of every window position once the stream is over, and ``h`` of the
  state and command rows of the previous period, read while the stream runs
  so that the reads wait for the controller's slice requests,
* ``PERIOD_STATUS`` (valid, converged, underrun, done and iterations),
  ``PRIM_NORM``, ``DUAL_NORM`` and ``COMMAND`` after ``DONE``,
* ``period_valid`` as the motor I/O samples it at the boundary,
* the cycle at which the solve starts, against the margin of the model's
  solve window, and the trace events of the run (one per iteration, the
  converged one marked, and the end of the run),
* for a valid converged period, each ``COMMAND[j]`` against the input-step
  limit around the command that was running, widened by ``2 eps_prim``.

The case runs 6 periods with the step limit active in five of them, a late
step that causes an underrun and is then discarded, a step whose first value
is written before the boundary of its period and the rest after it, and a
period whose solve reaches the deadline after 240 iterations and applies the
unconverged iterate. Every word was equal to the model's, the solve started
at cycle 8,212 in every period, and host accesses waited 80 cycles in all for
slice requests. ``make tb-period-loop-long`` runs the same test over 16
periods with three underruns in a row (``period_loop_long_n2m1h4``, outside
CI).

The ``l`` writes go to the slice that takes the most ``l`` requests (slice 1,
positions 1, 4 and 9), so they use memory 3 of the slice, the memory that
the stream's ``l`` writes use. The testbench writes the model's value of
the period, which is also the one that the stream writes, so the result
does not depend on which write comes last.

In ``period_loop_n2m1h4`` every solve starts 189 cycles before the latest
start that gives the model's iteration count, so a wrong bound can go
unnoticed. ``make tb-period-loop-margin`` runs the case
``period_loop_n2m1h3`` (``H = 3``, both tolerances ``2^-12``) over 4 periods,
outside CI, in about 30 s. Its iteration takes 302 cycles and its right-hand
side phase 34, so the solve window leaves (90,112 - 34) mod 302 = 82 cycles
after the last whole iteration and the first phase must start by cycle
8,274. Each solve starts at 8,215, 59 cycles before that, and period 3
reaches the deadline after 298 iterations, as in the model.

``make tb-period-loop-planted`` plants faults in copies of the RTL and of
the host actions, and the test must fail on each. It fails on a command row
written with +0 (caught by the step limit check and the words), a sequencer
without the deadline check (244 iterations instead of 240), ``period_valid``
never set, a slice gate that never opens for the side port, a converged
iteration reported as a plain one, a changed ``COMMAND``, start bound or
event count in the expected results, host actions whose slice accesses no
longer meet the stream, and a solver top whose host accesses do not wait for
a slice request. The start bound is lowered by 100 cycles in
``period_loop_n2m1h3``, so the solve starts after it. Each RTL fault runs on
``period_loop_n2m1h4`` and, if that run passes, on ``period_loop_n2m1h3``.

A host write that does not wait is only seen when it reaches the slice in
the cycle of an ``l`` write to the same slice. The slice's port check then
stops the run with "two requests on one memory port". That cycle depends on
the USB timing, so the fault is caught in some periods and not in others
(``runs/planted-tables.md``).

ADC samples
-----------

Each released sample set carries a valid bit for its period. A reset of the
hram domain (which holds the ADC SPI engine) in mid-transfer clears the sample
FIFO, so the set of that period is incomplete. The period is then invalid as
above, the previous command is held and a flag is set for the firmware.
