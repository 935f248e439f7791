Host bridge
===========

The host bridge connects the USB FIFO chip (FT232H style, synchronous 245
FIFO mode) to the register bus. Its pin sequencer, request parser and response
builder run in the usb domain on the chip's 60 MHz CLKOUT. Two gray-pointer
FIFOs carry requests into the core domain and results back, and a bus master
in the core domain carries out one register transfer at a time. The frame
format is given in the interface chapter, section "Host port framing".

=================  ======  =================================================
Part               Domain  Content
=================  ======  =================================================
``host_pins``      usb     pin registers, 8-byte receive buffer, transmit
                           stage register and 4-byte transmit buffer, bus
                           direction control
``host_parser``    usb     request decoding, one command per header and per
                           write word
``host_response``  usb     frame queue (4 frames), response bytes, trace
                           input
``cdc_fifo`` x 2   both    command FIFO (33 bits) and response FIFO (34 bits),
                           8 entries each, one reset handshake each
``host_master``    core    register-bus master
=================  ======  =================================================

Ports
-----

============================  ====  ======  ==============================
Port                          Dir   Domain  Use
============================  ====  ======  ==============================
``usb_clk``                   in    usb     CLKOUT of the FIFO chip
``usb_rst_n``                 in    usb     usb domain reset
``clk``                       in    core    core clock
``rst_n``                     in    core    core domain reset
``usb_data_in[7:0]``          in    usb     data pins, input side
``usb_data_out[7:0]``         out   usb     data pins, output side
``usb_data_oe``               out   usb     drive the data pins
``usb_rxf_n``                 in    usb     RXF#
``usb_txe_n``                 in    usb     TXE#
``usb_rd_n``                  out   usb     RD#
``usb_wr_n``                  out   usb     WR#
``usb_oe_n``                  out   usb     OE#
``usb_siwu_n``                out   usb     SIWU#
``trace_data[7:0]``           in    usb     trace byte
``trace_valid``               in    usb     trace byte present
``trace_last``                in    usb     last byte of a trace frame
``trace_ready``               out   usb     trace byte taken
``bus_valid``                 out   core    register-bus request
``bus_write``                 out   core    write (1) or read (0)
``bus_addr[23:2]``            out   core    word address
``bus_wdata[31:0]``           out   core    write data
``bus_ready``                 in    core    one-cycle answer
``bus_rdata[31:0]``           in    core    read data
``bus_error[1:0]``            in    core    0 OK, 1 decode, 2 busy
============================  ====  ======  ==============================

Both resets are asserted asynchronously and released on an edge of their own
clock, as the top level's reset synchronizers (``cdc_reset_sync``) do. The
top level makes the data pin tristate from ``usb_data_out`` and
``usb_data_oe``. Until the trace unit is built it ties ``trace_valid`` low.

Pin protocol
------------

Every signal is sampled and driven on rising edges of CLKOUT. The bridge's
outputs are registers that change just after an edge, and the chip samples
them at the following edge. Edge numbers below are CLKOUT rising edges, and
"seen at edge k" means the value the chip samples at edge k. A board model
can check every rule in this table at every edge.

====  ========================================================================
Rule  Behaviour
====  ========================================================================
P1    A byte moves from the chip at every edge at which RD# is seen low and
      RXF# is low. A byte moves to the chip at every edge at which WR# is seen
      low and TXE# is low. No other edge moves a byte.
P2    RD# is seen low at edge k + 1 only if RXF# was low at edge k and the
      receive buffer has at least three free places.
P3    WR# is seen low at edge k + 1 only if TXE# was low at edge k and a byte
      is waiting. While WR# is low, ``usb_data_out`` holds the byte offered.
P4    A byte offered at an edge with TXE# high is offered again, unchanged, at
      the next edge with WR# low. Bytes always reach the chip in order.
P5    RD# is seen low only at an edge where OE# is seen low at that edge and
      at the edge before (OE# goes low one clock before RD#).
P6    OE# is seen low only at an edge where ``usb_data_oe`` is low at that
      edge and at the edge before.
P7    ``usb_data_oe`` is high only at an edge where OE# is seen high at that
      edge and at the edge before.
P8    WR# is seen low only at an edge where ``usb_data_oe`` is high at that
      edge and at the edge before.
P9    SIWU# is seen low for one edge after the last byte of a register
      response has moved and no further byte waits, and only at an edge where
      WR# and OE# are seen high.
P10   While ``usb_rst_n`` is low, RD#, WR#, OE# and SIWU# are high and
      ``usb_data_oe`` is low.
====  ========================================================================

P1 to P4 are how the bridge handles the chip stalling. RD# and WR# follow
RXF# and TXE# one clock late, so at the first edge with RXF# high the chip
still sees RD# low. No byte moves there and the bridge ignores the data pins.
In the same way the first edge with TXE# high still sees WR# low, and the byte
offered there stays on the pins until TXE# falls. The free places that RD#
depends on are counted two clocks before the byte is stored, so the receive
buffer keeps three places free.

The data pins are shared. A switch from reading to writing takes the bus
back one clock after the chip has seen OE# high, and the first byte is
written two clocks later, so the first write edge is three edges after the
first edge with OE# high. A switch from writing to reading sets OE# low one
clock after the bridge stops driving, and RD# one clock after that.

Responses have priority over reading. When a byte is waiting and TXE# is low,
the bridge ends reading within two clocks. It stops writing when no byte
waits, or TXE# is high, and the chip has bytes for it. While a response or
trace byte waits, the bridge reads requests only while TXE# is high, so
register access during a readout relies on the chip's stalls. A chip at its
rated 40 MB/s holds TXE# high about a third of the time, so a request is
answered within about two trace frames, while a chip that took a byte every
clock would never let a request in.

Rates
-----

A frame moves one byte per CLKOUT edge when the chip does not stall, in both
directions. The bring-up bench measured, with no stalls, all but the n = 4 read
frame, which ``make host-frames`` measures in the assembled design. That target
also checks the n = 3 and n = 4 rows against the MAC and SRAM windows:

===================================  ============  ===========
Case                                 Bytes         usb clocks
===================================  ============  ===========
write frame, 256 words               1,029 in      1,029
read frame, 256 words, n = 2         1,026 out     1,026
read frame, 256 words, n = 3         1,026 out     1,026
write frame, 256 words, n = 4        1,029 in      1,154 to 1,215
read frame, 256 words, n = 4         1,026 out     1,225
===================================  ============  ===========

The figures above predate the transmit stage register. Every response byte
passes through it before the transmit buffer, so the response arbitration
and the trace input do not reach the pad registers in the same clock. This
adds one clock before the first byte of a burst and none between bytes.
``make host-rate`` (in CI) offers 1,026 bytes back to back to ``host_pins``
with TXE# low and checks that they leave in order in 1,026 consecutive
clocks. The first write comes five clocks after reset, four before the
stage register.

Here ``n`` counts from the bridge's own request. It is the cycle in which the
answer reaches the bridge (n = 1 when it comes in the first cycle). The
master starts the next word in the cycle after the answer, so the register
bus carries one word every ``n`` core clocks, 25 M words/s at n = 2. The
register-bus arbiter registers every request, which adds one cycle. A target
that answers in its second cycle (system registers, MAC window) therefore
gives the n = 3 figures, and one that answers in its third (CPU control, SRAM
window, row map) the n = 4 figures. A 256-word frame at one byte per clock
needs 15 M words/s, which is one word every 3.33 core clocks. A read or write
burst therefore keeps the FIFO chip busy when the target answers by its
second cycle. A slower target limits the burst to 12.5 M words/s or less, and
the bridge then holds RD# high or leaves gaps between response bytes.

A read response starts only when its first word has arrived, and a write
response only when its status has arrived, so a response never waits on the
bus in the middle of its bytes.

Trace input
-----------

The trace stream enters in the usb domain as bytes with ``trace_valid``,
``trace_ready`` and ``trace_last``. Frames are never interleaved. Between
frames a register response always goes first, and a trace frame is sent
whole once its first byte has gone out. A trace frame must begin with a byte
other than 0x81, 0x82 and 0xFF so that the host can tell it from a register
response, and the host must be able to find its length.

Resets
------

Each FIFO between the domains has a reset handshake. A side that is reset
raises a hold signal, the other side clears its pointer and acknowledges, and
only then are both pointers known to be zero. Neither side accepts an entry
until the handshake is complete and both are out of reset.

======================================  ====================================
Event                                   Result
======================================  ====================================
Core reset asserted                     The usb side stops taking results
                                        within 4 usb clocks. Response bytes
                                        already built are sent unchanged.
                                        Every other frame in flight is
                                        answered with status RESET, as
                                        described below.
Frame header completes while the core   The frame's bytes are taken from the
reset is seen in the usb domain         chip and discarded, and the frame is
                                        answered with status RESET.
Core reset released                     The crossing is up again after at
                                        most 21 core clocks plus 4 usb
                                        clocks (the bench measured 22 core
                                        clocks in all).
Frame header completes after the core   The frame waits, with RD# held high
reset ends but before the crossing is   once the receive buffer is full, and
up                                      is carried out when the crossing is
                                        up.
USB reset asserted                      All usb-side state is cleared.
                                        Frames not fully answered get no
                                        response, or only the part of it
                                        sent before the reset. The core side
                                        stops taking commands within 4 core
                                        clocks, finishes its outstanding bus
                                        transfer and drops the rest.
USB reset released                      The crossing is up again after at
                                        most 21 usb clocks plus 4 core clocks
                                        (the bench measured 23 usb clocks
                                        in all).
                                        Bytes offered by the chip meanwhile
                                        are read into the receive buffer and
                                        wait there.
======================================  ====================================

The core reset is seen in the usb domain through a two-flop synchronizer, so
a header that completes up to 3 usb clocks after the core reset ends can still
be answered RESET. Because a header takes at least 7 clocks from its first
byte, a frame whose first byte the chip offers at or after the end of the core
reset is always carried out.

A read frame cut by a core reset returns every word as read before the reset
or as 0. Once a word is 0 because of the reset, all later words are 0, and the
status is RESET unless an earlier word had already failed. A write frame cut
by a core reset may have written some of its words.

A USB reset does not reach the FIFO chip. The bytes of a frame that the bridge
had only partly read stay in the chip and are parsed as new input after the
reset, so the host resynchronizes as it does after a FRAME status. The zeros
it sends can complete a frame begun by such leftover bytes, and that frame
is carried out and answered.

The 16-clock hold time of the handshake dominates the recovery times.

Timing at the pins
------------------

The output registers of ``usb_data_out``, RD#, WR#, OE# and SIWU# carry the
``syn_useioff`` attribute, so nextpnr places them in the I/O logic of their
pins. They share one reset and have no clock enable, because the I/O logic of
a pin pair shares both. The I/O logic cannot feed the fabric, so the bridge
keeps a second, active-high copy of RD#, WR# and OE# for its own logic. The
active-high form also keeps synthesis from merging the two copies. ``make
host-pads`` places the bridge on bank 0 pads and fails unless all 12 of these
registers are in the I/O logic.

nextpnr gives a pin one register mode in its I/O logic. A data pin uses it for
the output register, so the data input register is a fabric flop. RXF# and
TXE# drive fabric logic directly, because the bridge must react to them
within one clock. ``usb_data_oe`` is a fabric register and has two clocks to
reach the pad enables (P6 to P8), so the top level can treat it as a
two-cycle path.

The figures marked (a) are assumed. The FIFO chip's figures are those of the
FT232H datasheet, synchronous FIFO timing, and the top level must confirm the
FPGA figures from its routed design. The budgets allow no board delay.
Routed with every unit but the solver (``runs/pnr-6.md``, run 6c), TXE#
reached the WR# output register in 7.38 to 8.39 ns on four seeds, without
the input buffer and the clock's insertion delay, which nextpnr does not
report.

=====================================  =========  ==========================
Path                                   Budget     Figures
=====================================  =========  ==========================
RXF# or TXE# pin to RD#, WR# or data   9.5 ns     16.67 ns period, chip
output register, from CLKOUT at the               output 7.15 ns max (a)
FPGA pin
Data pin to input register, setup      9.5 ns     same
Data pin to input register, hold       1.0 ns     chip output 1.0 ns min (a)
Output register to pin, from CLKOUT    8.67 ns    chip setup 8 ns (a)
at the FPGA pin
=====================================  =========  ==========================

Note that the FPGA's clock insertion delay counts against the output budget
and for the input budgets. Every input (data, RXF#, TXE#) reaches a fabric
register, so its pad-to-register delay must exceed the clock insertion delay
(about 3 ns (a)) less the chip's 1 ns minimum output delay. If the routed
design misses this hold, the top level can add an input delay on these pins
or clock the usb domain from a PLL that cancels the insertion delay.

Clock crossings
---------------

=============================  ===========  ====================================
Crossing                       Direction    Kind
=============================  ===========  ====================================
command FIFO pointer (4 bits)  usb to core  gray code, two flops
command FIFO data (33 bits)    usb to core  LUT RAM read, guarded by the pointer
response FIFO pointer          core to usb  gray code, two flops
response FIFO data (34 bits)   core to usb  LUT RAM read, guarded by the pointer
handshake hold and ack         both         one bit each, two flops, 2 per
                                            FIFO in each direction
core reset                     core to usb  two flops (``core_in_reset``)
=============================  ===========  ====================================

Every crossing net must be shorter than one period of its destination clock,
and the bits of a gray pointer must not differ in delay by more than one
period of their source clock. The out-of-context run records the routed
figures. The first stage of each pointer synchronizer has a clear gate in
front of it, one LUT per bit, and each of these LUTs has a single input from
the other domain.

Common modules
--------------

The top level reuses these modules for its other crossings.

==================  ==================================================
Module              Use
==================  ==================================================
``cdc_sync2``       two-flop synchronizer, ``WIDTH`` bits, reset value
                    ``RESET_VALUE``, synchronous ``clear``
``cdc_reset_sync``  reset synchronizer, asserts at once, releases on
                    the ``STAGES``-th edge (default 2)
``cdc_handshake``   reset handshake between two domains, gives ``up``
                    and ``clear_ok`` for each side
``cdc_fifo``        FIFO of ``1 << DEPTH_LOG2`` entries with its own
                    handshake, ``wr_up`` and ``rd_up`` high while the
                    side accepts entries
==================  ==================================================

A side that resets keeps its hold raised for ``HOLD_CYCLES`` of its own
clocks (default 16) before it believes an acknowledge, because an acknowledge
seen sooner can belong to the previous handshake. With 16 the handshake is
correct for clock periods up to 4 times apart, and a copy without this wait
failed the FIFO test at that ratio. Raise ``HOLD_CYCLES`` for a wider ratio.
The gray pointer registers have no reset. They are cleared only while the
other side is known to be down, so no pointer ever jumps under a running
synchronizer.

Resources
---------

Out of context, yosys maps the bridge to 578 LUT4, 23 CCU2C, 25 TRELLIS_DPR16X4
and 452 flip-flops, which nextpnr packs as 792 logic cells, within the
specification's 1,000 LUTs. The bridge uses no block RAM.

Every buffer goes through a memory wrapper. The FIFO storage is a
``mem_sdp_2clk`` without an output register, because the FIFO loads
``rd_data`` on the read clock. The receive buffer, the transmit buffer and
the response builder's frame queue are read in the cycle they are addressed,
so they are ``mem_dist``. The transmit buffer keeps its bytes and its flush
marks in two memories, because the byte is read at the next slot and the
mark at the present one. On the FPGA every buffer is LUT RAM, except the four
flush marks, which yosys maps to flops.
