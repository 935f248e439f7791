Protocol models
===============

Two protocols of the prototype are model-checked in Murphi before their RTL
is written: the trace path from the packer through the HyperRAM ring to the
host port, and the handoff of factor planes between the refactorization
engine and the solve lanes. The models live in ``formal/murphi/`` and are
checked with rumur. Each is kept at the smallest size at which requests
collide, and each runs in well under the five-minute limit. The rules below
that the models had to fix are part of the specification, and the RTL must
follow them.

Running the models
------------------

You run both models with::

   make model

``formal/murphi/run.sh`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it with three threads under a 300 s time-out. The
logs go to ``build/murphi/<model>.log``. The target fails when a verifier
reports an error, when a ``cover`` statement is never reached, when the run
does not finish in 300 s, or when rumur or the compiler is missing. Every
model ends with a ``liveness`` property (from every reachable state a settled
state can still be reached), which is how deadlock freedom is checked, so
rumur's own deadlock check is turned off.

========================  ===========  ==========  =========================
Model                     States       Run time    Result
========================  ===========  ==========  =========================
``trace_ring.m``          1,021,830    28 s        no error, all covers hit
``factor_handoff.m``      18,896       4 s         no error, all covers hit
========================  ===========  ==========  =========================

Fields that hold nothing (message fields of a loss marker, empty FIFO
entries, engine targets while the engine is off) are undefined in the models,
so that states that differ only in dead values are counted once.

Trace ring
----------

``trace_ring.m`` is a message model. The core domain packs bursts and pushes
them into the write FIFO. The hram domain arbiter moves bursts between the
write FIFO, the ring and the read FIFO, one burst at a time on the one
memory. The usb domain drains the read FIFO to the host at its own pace. A
host observer checks every message that it receives, and a message that its
state does not expect stops the check.

=============================  ============================================
Size                           Value
=============================  ============================================
bursts in one capture          4
ring slots                     2
write FIFO                     2 bursts
read FIFO                      1 burst
post-trigger count             1 burst
resets per domain              1 (core, hram and usb, in any order)
=============================  ============================================

The model checks:

* Ownership. Every burst is in exactly one place at a time (write FIFO, a
  read burst in flight, ring slot, read FIFO), the ring count matches its
  pointers, and no end of a crossing moves data while the other end is in
  reset.
* Data. The host never receives a burst twice or a burst older than one it
  already has, and a gap in the burst sequence is always preceded by a loss
  marker.
* Order. Bursts reach the host in the order in which they were packed.
* Trigger. No burst is packed after the post-trigger count has run out.
* Deadlock. From every state the path can settle with all domains out of
  reset, every FIFO and the ring empty, and then the host holds every burst
  or a loss marker after the last one it got.

Rules for the trace path
~~~~~~~~~~~~~~~~~~~~~~~~

The architecture leaves these choices open. They are fixed here.

1. A reset of a domain takes both ends of each of its crossings down. The
   end in the other domain goes down on its own clock once it has seen the
   reset, and each end clears its pointers only while the other end is down.
   Both ends come up again once neither domain is in reset, each raising a
   ready flag toward the other end. An end accepts or offers transfers only
   after it has seen the other end's ready flag.
2. Every crossing reset sets a loss flag at the reader end, whether or not
   the FIFO held data. The hram end of the write FIFO then writes a loss
   marker into the ring ahead of any new burst. The usb end sends a loss
   marker to the host before anything else.
3. A burst that finds the write FIFO full, or its end not up, is dropped and
   a loss marker is placed ahead of the next burst. A pending marker is
   flushed on its own, also after the trigger has stopped capture.
4. The writer never waits for the readout. A write into a full ring
   overwrites the oldest unread burst, advances the read pointer past it and
   sets a head loss flag, and the readout sends a loss marker before the next
   burst that it reads.
5. The read pointer advances when a read burst is issued, and a read burst is
   issued only when the read FIFO has room for the whole burst.
6. A burst that a crossing reset cuts is abandoned. A cut write burst is not
   committed to the ring, and the write pointer keeps its value. The slot of
   a cut read burst is already released and is covered by the usb marker of
   rule 2.
7. An hram reset empties the ring (both pointers to zero). A core reset
   re-arms the trigger, so capture resumes after a loss marker.
8. The arbiter may take write and read bursts in any order. The model tries
   every order, so the RTL can choose its own priority.

What the trace model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bursts move whole, so words of one burst that stream through a FIFO while a
reset cuts it are not modelled. The model takes both ends of a crossing down
in the step in which the reset asserts. In the RTL the far end goes on for a
few of its own cycles and can still move a burst in or out of the FIFO. The end in reset does nothing in those cycles and keeps
its pointers and the FIFO memory, so such a move is the same as one that the
model makes just before the reset. The RTL must abandon a cut burst whole
(rule 6). Rates, register traffic on the host port, timestamps, packet
contents and the gray-pointer latency are left out, and synchronizer delay
appears only as an arbitrary interleaving of the two ends. Only one reset
per domain is explored in one run, and the host's own recovery after a usb
reset is not modelled.

Factor plane handoff
--------------------

``factor_handoff.m`` is a cycle model. One rule is one core cycle. It reads
every register of the protocol as it was at the start of the cycle and
writes the new values at its end, so a register written in one cycle is seen
in the next. Its inputs in each cycle are free: an upset on the read of this
cycle, the rho adaptation outcome, the last-iteration flag, the engine
finishing, and a host operation (START, ABORT, load, core reset).

Every phase of an iteration takes one cycle in the model (boundary,
right-hand side, forward, scale, backward, update, reduction). The lanes read
the active L plane in the forward and backward phases and the active D^-1
copy in the scale phase. An upset is registered in the ECC report in the
cycle after the read, and sets REFACTOR_REQ one cycle later. Rho takes three
values (k from 0 to 2) and is adapted in every iteration. The model has no
stall and no bypass, because the architecture states none.

=================================  =======================================
Register or table                  Content in the model
=================================  =======================================
CONFIG                             active L plane and active D^-1 copy
RHO set                            active k (RHO, RHO_INV, RHO_E_INV and
                                   SIGMA_PLUS_RHO move with it)
ECC report                         event (none, single, double, structure
                                   double), L plane or D^-1, bank
STATUS                             REFACTOR_REQ, FACTOR_FAULT,
                                   STRUCT_FAULT, BUSY (phase not idle)
rho decision register              decided k, between reduction and start
engine                             state (off, running, done), target k,
                                   target plane and copy
plane and copy contents            k of each L plane and D^-1 copy (or
                                   none), and whether an upset was read
=================================  =======================================

The model checks:

* Ownership. The lanes never read an L plane or D^-1 copy that the engine is
  writing, the engine writes only the spare plane and spare copy, and an
  upset is never reported against the plane being written.
* Data. Whenever the factor is valid, the active plane and the active copy
  both hold the factor of the active rho, so rho and planes change together.
* Requests. While the active plane or copy has had an upset, a report, a
  REFACTOR_REQ or a running or finished refactorization stands for it, so no
  refactorization request is lost. No refactorization start meets a busy
  engine, and no rho decision is taken while a refactorization is pending.
* Deadlock. From every state the solver can settle idle, with a valid factor
  that has no upset and nothing pending.

Rules for the factor handoff
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. The engine has one start port. In one cycle it takes one start, in the
   order host load, rho decision, ECC request. An ECC request that finds a
   refactorization running or finished but not yet swapped is merged into it
   and cleared, because the swap retires the upset plane.
2. The rho decision at the end of the reduction is taken only when the engine
   is off and REFACTOR_REQ is clear. It starts the engine in the next cycle.
3. The engine writes the plane and the copy that are not active when it
   starts. The swap writes both CONFIG bits and the rho set in one cycle,
   when the engine has finished and the sequencer is at an iteration boundary
   or idle. A run begins with a boundary, so a finished factor is swapped in
   before its first iteration.
4. A single or double error in the active L plane or D^-1 sets REFACTOR_REQ,
   which starts a refactorization at the current rho. A double error also
   ends the run with FACTOR_FAULT. The next START is accepted and runs on the
   old factor until the swap.
5. A double error in the structure plane stops the solver and the engine
   with STRUCT_FAULT and clears the factor's valid state until the host
   reloads the structure.
6. A core reset returns CONFIG to plane A and copy 0 and clears the factor's
   valid state. START answers BUSY until a factorization has completed and
   been swapped in.
7. The host starts a factorization at the current RHO with CTRL bit 3
   (FACTORIZE), which is refused while the engine is busy or a run is in
   progress.

What the handoff model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Phase lengths are one cycle each, so the model covers the ECC report
latency of two cycles but not a report that would outlive a long phase. The
engine's own reads (structure plane, K value table and the rows of the spare
that it has already written) raise no ECC events in the model. STEP,
MAX_ITER, the adaptation interval and thresholds, the rho values, host
writes of CONFIG and direct host writes of the L planes and D^-1 for
bring-up are left out. With a host writing CONFIG the model's rho and plane
check no longer applies, so such writes must be refused while the engine is
busy.

Counterexamples
---------------

Each counterexample below was found by the checker on a version of a model
or of a rule that was then changed. An RTL testbench must replay each one,
and ``tests/cases/murphi_trace_ring.txt`` and
``tests/cases/murphi_factor_handoff.txt`` hold them as step lists.

=====  =================================  ================================
Case   Scenario                           Outcome the RTL must give
=====  =================================  ================================
T1     Burst 0 waits in the ring and      The host reads 0 and then a loss
       burst 1 in the write FIFO, and     marker. A marker flagged at the
       bursts 2 and 3 are dropped at the  readout head instead arrived
       full write FIFO. The core domain   before 0 and left the loss of 1
       resets. The host then drains.      to 3 unmarked (rule 2).
T2     Bursts 0 and 1 fill the write      The host reads the marker before
       FIFO, burst 2 is dropped, and      burst 3. With the marker placed
       burst 3 is packed after 0 and 1    after burst 3 the host saw 1, 3
       have moved to the ring.            and no marker between them
                                          (rule 3).
T3     The hram domain resets and         The core end refuses burst 0
       releases. The core end of the      until the hram end's ready flag
       write FIFO leaves reset before     is seen. Without the flag the
       the hram end.                      core end pushed while the hram
                                          end was in reset (rule 1).
H1     A single error in the L plane is   One refactorization starts, at
       read in the backward phase.        the current rho, and the rho
       REFACTOR_REQ is set during the     decision is skipped. With the
       update phase, and the reduction    decision reading only the engine
       asks for a new rho in the next     state, it started the engine a
       cycle.                             second time (rule 2).
H2     The host loads, the first factor   START answers BUSY. With CONFIG
       is swapped into plane B and copy   reset but the factor still taken
       1, and the core domain resets.     as valid, the lanes read plane A,
       The host then writes START.        which holds no factor (rule 6).
H3     The host loads after a reset and   The swap takes place while idle,
       the engine finishes while the      and START is then accepted. With
       solver is idle.                    swaps only at run boundaries,
                                          START stayed refused and the
                                          factor never became valid, a
                                          deadlock (rule 3).
=====  =================================  ================================

T1 to T3 and H2 and H3 were met while choosing between the rules above and
the alternatives named in the outcome column. H1 was met in the first run of
the handoff model.
