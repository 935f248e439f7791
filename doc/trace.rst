Trace capture and HyperRAM ring
===============================

The trace unit records solver events, register-bus transfers and ADC
samples, stamped with the core cycle count, into a ring of 512-byte bursts in
the 8 MB HyperRAM, and streams the ring to the host bridge. Capture runs in
the core domain, the memory controller in the hram domain and the readout in
the usb domain. Two burst FIFOs in block RAM join them.

==================  ======  ===================================================
Module              Domain  Content
==================  ======  ===================================================
``trace_top``       all     registers, source inputs, the two FIFOs, the
                            strobe input cell
``trace_packer``    core    holding registers, event queue, triggers,
                            throttle, packet and burst assembly
``trace_fifo``      two     burst FIFO, eight slots in block RAM, slot
                            pointers in gray code, reset handshake
``trace_hram``      hram    HyperRAM start-up, ring pointers, burst writes and
                            reads, loss markers of the hram end
``trace_readout``   usb     byte stream to the host bridge, loss marker of the
                            usb end
==================  ======  ===================================================

The write FIFO (core to hram) holds eight bursts of 128 words of 32 bits in
two block RAMs. The read FIFO (hram to usb) holds eight bursts of 256 entries
of 17 bits (two bytes and a last flag) in two block RAMs. The unit uses four
block RAMs in all.

Ports
-----

``trace_top`` (``rtl/trace/trace_top.v``) has the HyperRAM and readout ports of
the top level and adds the
register target and the three sources.

=====================  ====  ======  =============================================
Port                   Dir   Domain  Use
=====================  ====  ======  =============================================
``clk``                in    core    core clock
``rst_n``              in    core    core reset
``hram_clk``           in    hram    100 MHz clock
``hram_rst_n``         in    hram    hram reset
``hram90_clk``         in    hram90  not used, the top level drives the clock pair
``hram90_rst_n``       in    hram90  not used
``cycle[63:0]``        in    core    core cycle count of the system registers
``usb_clk``            in    usb     host bridge clock
``usb_rst_n``          in    usb     usb reset
``readout_data[7:0]``  out   usb     trace byte
``readout_valid``      out   usb     byte present
``readout_last``       out   usb     last byte of a frame
``readout_ready``      in    usb     byte taken
``ck_enable``          out   hram    run the HyperRAM clock for one cycle
``ck_disable``         out   hram    complement of ``ck_enable`` for CK#,
                                     from its own register
``cs_n``               out   hram    CS#, direct to the pin
``mem_rst_n``          out   hram    RESET#, direct to the pin
``dq_rise[7:0]``       out   hram    DDR output, rising half
``dq_fall[7:0]``       out   hram    DDR output, falling half
``dq_oe``              out   hram    drive DQ
``dq_in_rise[7:0]``    in    hram    DDR input, rising sample
``dq_in_fall[7:0]``    in    hram    DDR input, falling sample
``rwds_rise``          out   hram    RWDS output, rising half, always 0
``rwds_fall``          out   hram    RWDS output, falling half, always 0
``rwds_oe``            out   hram    drive RWDS
``rwds_in``            in    pin     RWDS pad, sampled by a ``ddr_in`` in the unit
``bus_valid``          in    core    register request
``bus_write``          in    core    write (1) or read (0)
``bus_addr[11:2]``     in    core    word offset inside 0x50_0000
``bus_wdata[31:0]``    in    core    write data
``bus_ready``          out   core    one-cycle answer
``bus_rdata[31:0]``    out   core    read data
``bus_error[1:0]``     out   core    1 for an unused offset
``sol_ev_valid``       in    core    solver event, one-cycle strobe
``sol_ev_code[7:0]``   in    core    event code
``sol_ev_data[31:0]``  in    core    event data
``mon_valid``          in    core    one strobe per completed bus transfer
``mon_master``         in    core    0 host, 1 CPU
``mon_write``          in    core    write (1) or read (0)
``mon_addr[23:2]``     in    core    word address
``mon_data[31:0]``     in    core    write data or read data
``mon_error[1:0]``     in    core    answer of the target
``smp_valid``          in    core    sample set, one strobe at the release cycle
``smp_data[63:0]``     in    core    four 16-bit samples, channel 0 in bits 15:0
=====================  ====  ======  =============================================

Note that ``rwds_in`` must be the pad net itself, because the FPGA build
places the unit's ``ddr_in`` cell in the I/O logic of the RWDS pin.

Normal operation
----------------

After a reset of the core domain the unit captures all three sources, no
trigger is enabled and the readout is off. The hram domain brings the memory
up on its own. You start the readout with ``CTRL.READOUT``, and from then on
every burst in the ring goes to the host as a 512-byte frame. While the
readout is off the host port carries no trace frame at all, marker frames
included. A marker frame that is due waits until the readout is turned on.

Each source strobe is copied into a holding register of its own, with the low
16 bits of ``cycle``. Solver events pass through a queue of eight in front of
their holding register, because the solver gives up to eight events in
consecutive cycles (interface chapter, "Solver events"). The packer takes the
held packets in the order trigger, event, bus transfer, sample and writes
them into the open burst of the write FIFO, one word per core cycle. A packet
takes two cycles to pick and decide and then one cycle per word, so an event
takes 4 cycles, or 7 with a TIME packet ahead of it.

A strobe that finds its holding register full is lost, and so is an event
that finds the queue full as well. The solver's eight events therefore
always find room, whatever the packer is writing when they come. An event is
lost only when more than nine are waiting, which takes a long sequence of
FAULT events. A bus transfer needs at least 5 cycles in the packer, and the
register bus can complete one every 3 cycles, so transfers in quick
succession can be lost behind a held one. Samples come once per control
period. A burst is opened when a packet or a loss marker
is waiting, the write FIFO has a free slot and the throttle has 512 bytes of
credit. It is closed and committed when the next packet does not fit, when no
packet has come for ``FLUSH_TIME`` core cycles, on ``CTRL.FLUSH``, and when
capture stops. The header word is written last, with the number of words
used, and the unused words of a burst are written to the memory as zeros.

The bus monitor ignores transfers inside the trace window (0x50_0000 to
0x50_0FFF), so reading the trace registers never feeds the trace.

Throttle
~~~~~~~~

The throttle is a token bucket on whole bursts, because the memory spends
the same time on a burst whatever it holds. The bucket gains ``RATE``
128ths of a byte every core cycle, holds at most ``DEPTH`` bursts of credit
and pays 512 bytes (65,536 units) when a burst opens. The step of 1/128 byte
per cycle is 0.39 MB/s at 50 MHz. The specification's 80 MB/s needs 204.8
units, so the ceiling is the next whole step, 205, which allows
205 / 128 x 50 MHz = 80.08 MB/s. ``RATE`` resets to 205, and a write of a
larger value is stored as 205, so the average never exceeds 80.08 MB/s. Over
any interval of ``n`` core cycles the packer opens at most ``DEPTH + n x RATE
/ 65,536`` bursts. A packet that finds no open burst and no credit is lost and
counted.

Triggers
~~~~~~~~

The capture state is armed, triggered or stopped. While capture is enabled
and armed, any enabled condition fires the trigger:

* event: ``((sol_ev_code ^ TRIG_EVENT.CODE) & TRIG_EVENT.MASK) == 0``,
* bus: ``((mon_addr ^ TRIG_ADDR) & TRIG_MASK) == 0`` on bits 23:2,
* sample: the selected channel of ``smp_data``, as a signed 16-bit value, is
  at or above ``TRIG_LEVEL`` (or at or below with ``TRIG_CTRL.BELOW``),
* ``CTRL.TRIGGER`` written as 1.

The conditions are checked on the strobes whether or not the source is
captured. The packer then writes a TRIGGER packet ahead of any held packet,
loads the post-trigger count from ``POST_COUNT`` and counts every event, bus
or sample packet that it takes after that, stored or lost. When the count
reaches zero the open burst is closed and capture stops. ``POST_COUNT``
packets therefore follow the TRIGGER packet, the one that fired it among them
when its source is captured. A
``POST_COUNT`` of 0 stops capture right after the TRIGGER packet. Writing
``CTRL.ARM`` returns to the armed state, and so does a core reset.

Packet formats
--------------

Packets are sequences of 32-bit words. The first word of every packet is a
header.

==========  =========================================================
Bits        Content
==========  =========================================================
31:28       type
27:24       length in words, header included
23:16       information, by type
15:0        capture time, bits 15:0 of ``cycle``
==========  =========================================================

==========  ====  ======  ==========================  ======================================
Type        Code  Length  Information                 Words after the header
==========  ====  ======  ==========================  ======================================
BURST       1     3       words used in the burst     ``cycle[63:32]``, ``cycle[31:0]`` at
                          minus 1                     the opening of the burst
TIME        2     3       0                           full capture time, bits 63:32 and 31:0
EVENT       3     2       event code                  event data
BUS         4     3       bit 7 master, bit 6 write,  ``{8'd0, addr[23:2], 2'b00}``, data
                          bits 5:4 error
SAMPLE      5     3       0                           ``smp_data[63:32]``, ``smp_data[31:0]``
LOSS        6     2       origin                      count
TRIGGER     7     2       bit 3 manual, bit 2         ``{8'd0, POST_COUNT}``
                          sample, bit 1 bus, bit 0
                          event
==========  ====  ======  ==========================  ======================================

The BURST header is the exception to the layout above. Its bits 15:0 hold
the burst number, which counts from 0 after a core reset and wraps at 65,536.
A word of zero after the used words is padding, and every word up to the end
of the burst is then zero.

A packet's full time is its 16-bit capture time under the upper 48 bits of
the most recent BURST or TIME packet of the same burst. The packer writes a
TIME packet ahead of any packet whose upper 48 bits differ from that
reference, so every burst can be decoded on its own.

Readout frames
~~~~~~~~~~~~~~

The readout sends whole frames, most significant byte of each word first,
with ``readout_last`` on the last byte. A frame is one of two kinds, and its
first byte tells the host which, so it is never 0x81, 0x82 or 0xFF.

================  ==========  =======  =========================================
Frame             First byte  Length   Content
================  ==========  =======  =========================================
burst             0x13        512      one ring burst, BURST header first
marker            0x62        8        one LOSS packet, from the hram or usb end
================  ==========  =======  =========================================

Loss markers
~~~~~~~~~~~~

Nothing is dropped without a LOSS packet ahead of the next packet that the
loss concerns. The origin and count say where it happened.

======  ===============  =====================  =========================================
Origin  Where             Carried in             Count
======  ===============  =====================  =========================================
1       packer           the open burst         packets lost since the last marker
                                                (holding register full, no burst and no
                                                credit, burst abandoned by a crossing
                                                reset)
2       write FIFO,      a burst frame of its   0. The burst has burst number 0, time 0
        hram end         own                    and 5 used words, the LOSS at word 3
3       ring head        a marker frame         bursts overwritten unread or not returned
                                                whole by the memory
4       read FIFO,       a marker frame         1 if the frame before it was cut, 0
        usb end                                 otherwise
======  ===============  =====================  =========================================

A packet lost behind a held one of the same source is newer than the held
one, so the held packet is written first and the marker comes before the next
packet of that source. That loss is counted only by a marker written after
the held packet, never by one written ahead of it, so each marker counts the
packets lost before the packet that follows it. A marker of origin 4 with a count of 1 follows a frame
whose first byte had already gone out when the hram domain reset. That frame
was completed with zero bytes, and you must discard it whole.

Power-up is a reset of every domain, so the first frames after it are a
marker burst of origin 2 in the ring and a marker frame of origin 4.

Registers
---------

Offsets are from 0x50_0000. ``CTRL`` is written whole, so you set ARM,
TRIGGER and FLUSH together with the enables you want to keep.

======  ==============  ====  ===========  ==================================================
Offset  Name            Type  Reset        Content
======  ==============  ====  ===========  ==================================================
0x000   CTRL            RW    0x0000_000F  bit 0 CAPTURE, bit 1 EVENT, bit 2 BUS, bit 3
                                           SAMPLE (source enables), bit 4 READOUT, bit 8
                                           ARM, bit 9 TRIGGER, bit 10 FLUSH (bits 8 to 10
                                           act on a write of 1 and read 0)
0x004   STATUS          RO    0            bits 1:0 capture state (0 armed, 1 triggered, 2
                                           stopped), bit 2 loss pending, bit 3 write FIFO
                                           up, bit 4 memory ready, bits 11:8 cause of the
                                           last trigger
0x008   TRIG_CTRL       RW    0            bit 0 event, bit 1 bus, bit 2 sample (trigger
                                           enables), bits 5:4 sample channel, bit 6 BELOW
0x00C   TRIG_EVENT      RW    0            bits 7:0 CODE, bits 15:8 MASK
0x010   TRIG_ADDR       RW    0            bits 23:2 address
0x014   TRIG_MASK       RW    0            bits 23:2 address bits compared
0x018   TRIG_LEVEL      RW    0            bits 15:0 sample threshold, signed
0x01C   POST_COUNT      RW    4,096        bits 23:0 packets after the trigger
0x020   RATE            RW    205          bits 7:0 credit per core cycle in 1/128
                                           byte, at most 205
0x024   DEPTH           RW    8            bits 3:0 bucket depth in bursts, 1 to 8
0x028   FLUSH_TIME      RW    4,096        bits 15:0 core cycles without a packet before
                                           the open burst is closed
0x02C   PACKETS         RO    0            event, bus and sample packets stored
0x030   LOST            RO    0            packets lost
0x034   BURSTS          RO    0            bursts committed to the write FIFO
======  ==============  ====  ===========  ==================================================

Every other offset answers a decode error. The counters wrap at 2^32 and
clear with a core reset.

Ring and readout
----------------

The ring holds 16,384 slots of 512 bytes, the whole 8 MB part. Slot ``s``
starts at word address ``256 s``. The hram end follows the rules that the
trace-ring model settled (``doc/models.rst``, "Rules for the trace path").

* A write burst starts when the write FIFO holds a committed burst or the
  hram end's loss flag is set. The flag writes a marker burst of origin 2
  first.
* A write into a full ring overwrites the oldest unread slot, advances the
  read pointer past it and sets the head loss flag. The writer never waits
  for the readout.
* A read burst is issued only when ``CTRL.READOUT`` is set and the read FIFO
  has a free slot for the whole burst. The read pointer moves when the read
  is issued. With the head loss flag set, the read is replaced by a marker
  frame of origin 3, which needs no memory access.
* When both are ready, writes and reads alternate.

The usb end sends a marker frame of origin 4 before anything else after each
reset of the read FIFO, once the FIFO is up again. It then sends the bursts
whole, one byte per usb clock while ``readout_ready`` is high.

HyperRAM controller
-------------------

Start-up
~~~~~~~~

After an hram reset the controller holds RESET# low for 256 cycles (2.56 us),
waits 16,384 cycles (163.84 us), and writes configuration register 0. Only
then does it set the memory-ready state and accept bursts. The register write
has a command of 0x6000_0100_0000, no latency and one data clock with
0x8FFF: normal operation, 34 ohm drive, an initial latency of 4 clocks, fixed
latency, legacy wrapped bursts of 32 bytes. The register address, the code of
4 clocks and the drive setting are taken from the HyperRAM documentation and
are assumed (a). The drive strength is a parameter (``CONFIG0``) to be set
from the board's signal check.

Fixed latency is used, so every transaction waits two latency counts. The
controller then never samples RWDS during the command, and the data phase
starts on the same clock every time. Variable latency would save 4 clocks in
the 273 of a burst when no refresh collides, 1.5% of the bus, which the
budget does not need. Refresh is left to the device, which refreshes while
CS# is high. The controller keeps every transaction within tCSM (4 us (a))
and holds CS# high between transactions.

Transactions
~~~~~~~~~~~~

Clock 0 is the first command clock. Each clock carries one 16-bit word, the
upper byte on the rising edge of CK. ``ck_enable`` and ``dq_oe`` lead the
pins by one ``clk_hram`` cycle like the data of the DDR output cells, and
CS# falls one cycle before clock 0, which gives 12.5 ns of tCSS.

==================  ===============================================================
Clocks              Transaction
==================  ===============================================================
0 to 2              command and address, DQ driven
3 to 9              initial latency, 2 x 4 - 1 clocks (a)
10 to 265           256 data clocks, one burst of 512 bytes
after 265           CS# high for at least 60 ns, then the next transaction
==================  ===============================================================

The command word has bit 47 set for a read, bit 46 clear (memory space), bit
45 set (linear burst), bits 34:16 the word address bits 21:3 and bits 2:0 the
word address bits 2:0. A 512-byte burst at a slot boundary never crosses a
1 KB row (a).

During a write the controller drives RWDS low from clock 9 to the last data
clock, so no byte is masked. During a read it releases DQ after clock 2 and
keeps CK running for the 256 data clocks. CS# stays low until the 256 words
have arrived or at most 8 cycles after the last clock. A read that does not
return 256 correctly framed words is dropped and counted at the ring head
(origin 3).

Read capture
~~~~~~~~~~~~

The controller frames read words by the RWDS samples. Every ``clk_hram``
cycle it receives the rising and falling samples of DQ and RWDS from two DDR
input cells on the same clock. From clock 10 on, the first rising edge of
the sampled RWDS marks the first byte, either in the rising sample or in the
falling one, and the two bytes of every later word must come with RWDS high
then low. The framing therefore follows the round trip through the pins,
whatever number of cycles it takes.

The figures below are assumed (a) for a 1.8 V HyperRAM at 100 MHz, from its
documentation.

============  ==============================  ===========
Figure        Meaning                         Value (a)
============  ==============================  ===========
tCKD          CK edge to DQ valid             1.0 to 5.5 ns
tCKDI         CK edge to DQ invalid           0.5 to 4.6 ns
tDSS, tDSH    RWDS edge to DQ valid, invalid  0.45 ns
tDSV          CS# low to RWDS valid           12 ns max
tDQLZ         CK edge to DQ low impedance     0 ns min
tIS, tIH      input setup and hold            1.0 ns each
tCSS          CS# low to first CK edge        3 ns min
tCSM          CS# low time                    4 us max
tRWR          CS# high between transactions   40 ns min
tRP, tVCS     reset pulse, power-up wait      200 ns, 150 us min
============  ==============================  ===========

Writes and the command are centre-aligned by the 90-degree clock: CK rises
2.5 ns after each data change at the output cells, which leaves 1.5 ns of
setup and of hold after tIS and tIH, less the skew between the pins of the
bank.

For reads, a capture on a phase of ``clk_hram`` sees a data eye of a half
period less the spread of tCKD against tCKDI, 5.0 - (5.5 - 0.5) = 0 ns, before
any FPGA setup, hold or skew. A capture clocked by RWDS, which is
edge-aligned with the data, sees 5.0 - 2 x 0.45 = 4.1 ns and needs RWDS
delayed by a quarter period. Strobe capture is therefore the design choice
for a guaranteed read. The present top level samples DQ on ``clk_hram``, and
the unit works with it in simulation for tCKD of 3.0 and 5.5 ns because the
RWDS framing absorbs whole cycles and half cycles. It has no timing margin
across the whole range of the memory, and it must be replaced by the strobe
capture before the read path counts as closed. The strobe capture needs a
change of the top level (clocking the DQ input cells by the delayed RWDS and
passing their words to ``clk_hram`` through a small FIFO that is cleared
while CS# is high). The unit keeps its ports for that change, because it only
needs the two samples of DQ and RWDS in each ``clk_hram`` cycle.

Rates
-----

One write burst takes 1 idle cycle, 267 cycles in the transaction and 5
cycles of recovery on the bus, 273 cycles or 2.73 us. A read ends when its
last word has arrived, about 4 cycles later, so it takes about 2.77 us.

=====================  =================  ========
Traffic                Bursts per second  Bus time
=====================  =================  ========
writes, 80.08 MB/s     156,403            42.7%
reads, 40 MB/s         78,125             21.6%
total                                     64.3%
=====================  =================  ========

The total is within the specification's 70% of the bus. ``make trace-full``
measured the figures below in the memory model, with bus time counted as CS#
low plus tRWR after each transaction and the sources offering about 125 MB/s,
so that the throttle sets the write rate.

=========================  ============  ===============  ==================
Figure                     Result        Target           Case, 100 ms
=========================  ============  ===============  ==================
write rate                 80.09 MB/s    at least 80      ``rate``
memory read rate           40.00 MB/s    40 MB/s          ``rate``
readout at the port        40.00 MB/s    40 MB/s          ``rate``
bus occupancy              63.9%         at most 70%      ``rate``
longest CS# low            2.71 us       tCSM 4 us        ``rate``
bursts written             15,648        16,384 slots     ``ring``
trace held by the ring     104.7 ms      100 ms           ``ring``
=========================  ============  ===============  ==================

The ring holds 16,384 bursts, 104.9 ms at 80 MB/s and 104.8 ms at the
throttle's 80.08 MB/s, which is more than 100 ms (fifty periods of 2 ms).
Each burst carries at most 500 bytes of packets after its header.

The host bridge's sustained rate is taken as 40 MB/s (a), the rating of the
FIFO chip and bridge (``doc/host.rst``). Register responses go first at frame
boundaries, so the trace gets what they leave. A host that reads a 256-word
frame every millisecond takes 1.03 MB/s and leaves 38.97 MB/s for the trace.
Any register traffic during the readout leaves less than 40 MB/s, which is a
known shortfall. The unit itself can send one byte per usb clock (60 MB/s),
so it never limits the bridge. Reading a full ring at 40 MB/s takes 210 ms.

Resets
------

Each FIFO end is reset by its own domain only. A ``cdc_handshake`` between
the ends takes the other end down when either domain resets: that end sees
the reset through two-flop synchronizers and drops ``up`` on its own clock
edge, so the logic behind it never sees the crossing change between its
clock edges. Each end clears its slot pointer and its copy of the other
end's pointer only while the other end is known to be down, like
``cdc_fifo``. ``up`` rises on each end only after both ends are out of reset
and the handshake has completed, and no end moves data while its ``up`` is
low. The reading end sets its loss flag whenever its ``up`` is low, so every
FIFO reset sets it.

An end that is not in reset goes on for two or three of its own cycles after
the other domain's reset asserts. It can finish reading a committed burst in
that time, because the block RAM and the pointers of the end in reset keep
their values until the handshake clears them.

=======  ======================================================================
Domain   Effect of its reset alone
=======  ======================================================================
core     Registers, packer and trigger reset, capture is armed again. The
         write FIFO empties on both ends. A write burst in progress is cut and
         not committed, and the hram end writes a marker burst of origin 2
         before the next burst.
hram     The ring empties, the memory is reset and configured again (about
         167 us). Both FIFOs empty on both ends. The packer abandons its open
         burst and counts the lost packets, the hram end writes a marker burst
         of origin 2, and the usb end sends a marker frame of origin 4. A
         frame that the usb end had started is completed with zeros, and the
         marker then has a count of 1.
usb      The readout resets. The read FIFO empties on both ends, a read burst
         in progress is cut and not committed, and the usb end sends a marker
         frame of origin 4 first.
=======  ======================================================================

Clock crossings
---------------

================  =======  ==========  ===========================================
From              To       Bound (ns)  Synchronizer and signals
================  =======  ==========  ===========================================
core              hram     10.0        write FIFO slot pointer (4-bit gray, two
                                       flops), block RAM data read after the
                                       pointer, handshake hold and ack (two
                                       flops), ``CTRL.READOUT`` (two flops)
hram              core     10.0        write FIFO read pointer (4-bit gray),
                                       handshake, memory ready (two flops)
hram              usb      10.0        read FIFO slot pointer (4-bit gray),
                                       block RAM data read after the pointer,
                                       handshake
usb               hram     10.0        read FIFO read pointer (4-bit gray),
                                       handshake
core              usb      16.6        ``CTRL.READOUT`` (two flops)
hram              hram90   2.5         ``ck_enable`` and ``ck_disable`` into the
                                       top level's clock cells (phase-related,
                                       timed)
================  =======  ==========  ===========================================

These are the pairs that ``doc/clocks.rst`` lists for the trace. The bound is
the shorter period of the two clocks, as there. Out of context the longest
routed crossing path was 1.46 ns.

Trace-ring model and the RTL
----------------------------

The model's bursts are the RTL's 512-byte bursts. Its "burst dropped" is one
or more packets lost while no burst can be opened.

=====  ==========================================================================
Rule   How the RTL follows it
=====  ==========================================================================
1      each ``trace_fifo`` end is reset by its own domain, and ``cdc_handshake``
       takes the other end down on its own clock and opens both again
2      the FIFO reset sets the reading end's loss flag (``rd_loss``), which makes
       the hram end write a marker burst and the usb end send a marker frame
3      a packet that finds no free slot, no credit or the FIFO not up is lost and
       counted, and a LOSS packet goes ahead of the next packet of that source,
       in a burst of its own if nothing else comes, also after capture stopped
4      a write into a full ring advances the read pointer and sets the head loss
       flag, which sends a marker frame ahead of the next burst read
5      a read is issued only with a free read FIFO slot, and the read pointer
       moves at issue
6      a write burst cut by a FIFO reset is not committed and the write pointer
       keeps its value, and a cut read burst is not committed either
7      an hram reset clears both ring pointers, a core reset re-arms the trigger
8      writes and reads alternate when both are ready
=====  ==========================================================================

======  =========================================================================
Case    Behaviour of the RTL
======  =========================================================================
T1      After the core reset the burst still in the write FIFO is gone with both
        pointers, the hram end's loss flag is set, and the marker burst of
        origin 2 is written after burst 0 in the ring. The host reads burst 0 and
        then the marker. No marker is placed at the readout head for a FIFO reset.
T2      The LOSS packet of origin 1 is the first packet of the burst opened after
        the drop, ahead of the first packet of burst 3. The host reads bursts 0
        and 1, then the burst that begins with the marker.
T3      The core end's ``up`` stays low until the handshake with the hram end has
        completed, so the packer counts packet 0 as lost (``wr_room`` low) and
        never writes into the FIFO while the hram end is in reset.
======  =========================================================================

Resources and timing
--------------------

yosys 0.69 ``synth_ecp5 -nowidelut`` of ``trace_top`` alone gives 2,060 LUT4,
405 CCU2C, 1,565 flip-flops, 16 TRELLIS_DPR16X4 (the event queue), 4 DP16KD
and no MULT18X18D, 2,870 LUT4 with two per carry cell, against the budget of
4,400 LUT4 and 4 block RAMs. nextpnr packs it as 3,164 logic cells. The RWDS
input cell is the behavioural ``ddr_in`` in this run, because out of context
the pin has no pad for an IDDRX1F.

nextpnr-ecp5 0.11.1, out of context, with the hram clock at 133 MHz, the core
at 67 MHz and usb at 80 MHz:

==========  =========  =========  =========  ===================
Seed        hram_clk   clk        usb_clk    longest crossing
==========  =========  =========  =========  ===================
1           153.1 MHz  77.4 MHz   104.9 MHz  1.46 ns
2           154.2 MHz  87.9 MHz   113.4 MHz  1.45 ns
==========  =========  =========  =========  ===================

The path that limits the hram clock is the write FIFO's block RAM output
(5.05 ns clock to output) into the data word register. The controller reads
each word two clocks before it leaves for this reason, and the data is gated
by the zero and marker selects in a single LUT level. The core clock is
limited by the pick and take decisions of the packer.

Verification
------------

A development bench, outside the repository, ran the unit with the ASIC
wrappers and a HyperRAM model that checks tCSM, tRWR, tRP, tVCS, the
command, the configuration value, the write mask and bus contention. Its
checker parses every frame and fails on a stale or duplicated packet, a gap
in a source's sequence without a marker before it, a wrong timestamp or
payload, a wrong frame length or first byte, nonzero padding and a bad burst
number. The runs were:

* low rate, every packet delivered and the PACKETS register equal to the
  packets sent,
* 2 ms over the throttle with the readout paced to 40 MB/s, with the LOST
  register equal to the sum of the packer's marker counts,
* a ring of 16 slots overrun with the readout off,
* an event trigger with a post-trigger count of 20,
* a manual trigger that stops capture while losses are still to be reported,
* a reset of each domain alone in mid-traffic, with source strobes in the
  first cycle after each reset,
* the low-rate run again at tCKD of 5.5 ns.

The basic, rate, reset and stop runs were repeated with the FPGA wrappers and
their cell models, with the same results. Eleven planted faults, one per copy of
the RTL, were each caught by the run named for it. A copy of the top level
with the new ports connected (the register decode tied off) was linted with
both wrapper sets, and the whole design built from it was synthesized and
packed by nextpnr with the RWDS input cell in the I/O logic of its pin.

The repository's trace testbench checks the throttle in two places. The
``overflow`` case of ``make trace-test`` reads ``RATE`` at its reset value of
205, writes 206 and 0x140 and expects 205 back, and keeps a write of 131. Its
write rate must stay within 205 / 128 x 50 MHz plus the bucket's start-up
credit. The ``rate`` case of ``make trace-full`` fails when the writes over
100 ms fall below 80 MB/s or exceed the same ceiling. On the RTL with the
1/16 byte step, that check failed at 78.15 MB/s over 30 ms.

Not run: the full 8 MB ring (the overrun run used a 16-slot ring through the
``RING_LOG2`` parameter), a routed timing of the whole design, the strobe
capture, the Murphi scenarios on the RTL and any board measurement.
