Ethernet MAC
============

The MAC (module ``eth_mac`` in ``rtl/eth``) connects an RGMII 1000BASE-T PHY
to the register bus. It runs in three domains. The receiver (``eth_rx.v``)
runs on the PHY's receive clock and writes whole frames into the RX buffer.
The transmitter (``eth_tx.v``) runs on the 125 MHz eth_tx clock from the PLL
and reads frames from the TX buffer. The register target, both buffer pointers
on the core side, the counters and the MDIO master (``eth_mdio.v``) run in the
core domain. The two buffers are the speed bridge between the line at 125 MB/s
and the register bus, and IEEE 802.3x PAUSE keeps the RX buffer from
overflowing.

=========================  ======  ==============================================
Part                       Domain  Content
=========================  ======  ==============================================
``eth_rx``                 eth_rx  SFD search, CRC check, address filter, length
                                   limits, word packing, frame commit, PAUSE
                                   decode, fill and XOFF
``eth_tx``                 eth_tx  frame start, preamble, padding, FCS, gap,
                                   PAUSE frames, received PAUSE timer
``eth_crc``                any     CRC-32, one byte per cycle
``eth_mdio``               core    clause 22 MDIO master
``rx_buffer``              both    ``mem_sdp_2clk``, 1,024 x 32, written in
                                   eth_rx, read in core (2 EBR)
``tx_buffer``              both    ``mem_sdp_2clk`` with its output
                                   register, 1,024 x 32, written in core,
                                   read in eth_tx (2 EBR)
``rx_link``, ``tx_link``   both    ``cdc_handshake`` reset handshakes
``pause_fifo``             both    ``cdc_fifo``, 2 x 16 bits, received quanta
                                   from eth_rx to eth_tx
=========================  ======  ==============================================

Ports
-----

=============================  ====  ======  =====================================
Port                           Dir   Domain  Use
=============================  ====  ======  =====================================
``clk``, ``rst_n``             in    core    core clock and reset
``tx_clk``, ``tx_rst_n``       in    eth_tx  125 MHz transmit clock and reset
``rx_clk``, ``rx_rst_n``       in    eth_rx  PHY receive clock and reset
``txd_rise[3:0]``              out   eth_tx  TXD for the rising edge (bits 3:0
                                             of the byte)
``txd_fall[3:0]``              out   eth_tx  TXD for the falling edge (bits 7:4)
``tx_ctl_rise``                out   eth_tx  TX_EN
``tx_ctl_fall``                out   eth_tx  TX_EN xor TX_ER (TX_ER is never
                                             asserted)
``rxd_rise[3:0]``              in    eth_rx  RXD sampled on the rising edge
``rxd_fall[3:0]``              in    eth_rx  RXD sampled on the following
                                             falling edge
``rx_ctl_rise``                in    eth_rx  RX_DV
``rx_ctl_fall``                in    eth_rx  RX_DV xor RX_ER
``mdc``                        out   core    MDIO clock, 2.5 MHz while a
                                             transfer runs, low otherwise
``mdio_out``, ``mdio_oe``      out   core    MDIO data and drive enable
``mdio_in``                    in    async   MDIO pin, synchronized inside
``phy_rst_n``                  out   core    PHY reset, low after a core reset
``bus_valid``, ``bus_write``   in    core    register-bus request
``bus_addr[15:2]``             in    core    offset in 0x40_0000..0x40_FFFF
``bus_wdata[31:0]``            in    core    write data
``bus_ready``                  out   core    one-cycle answer, in the second
                                             cycle of ``bus_valid``
``bus_rdata[31:0]``            out   core    read data
``bus_error[1:0]``             out   core    0 OK, 1 DECODE, 2 BUSY
``irq``                        out   core    level, ``IRQ_STATUS & IRQ_ENABLE``
                                             not zero
=============================  ====  ======  =====================================

The DDR cells stay at the top level. The MAC registers its RGMII outputs and
its receive inputs once more in its own domains.

Using the MAC
-------------

After a core reset the PHY is held in reset and both crossings are down. To
bring the MAC up you:

1. write ``PHY_CTRL`` = 0 to release the PHY, and wait for the PHY's own
   reset time;
2. poll ``STATUS`` until ``RX_UP`` and ``TX_UP`` are both set (the eth_rx
   domain only leaves reset once the PHY's receive clock runs);
3. write ``MAC_ADDR_LO``, ``MAC_ADDR_HI``, ``PAUSE_QUANTA`` and
   ``WATER_MARK`` if the reset values do not suit you;
4. set up the PHY through ``MDIO_CMD`` and ``MDIO_DATA``;
5. write ``CTRL`` with ``RX_EN``, ``TX_EN`` and, for flow control, ``FLOW``.

The station address, the quanta and the water marks are copied into the eth_rx
and eth_tx domains only while the corresponding enable is clear. Write them
with ``RX_EN`` and ``TX_EN`` clear, because a change made while a side is
enabled takes effect only after that side is disabled again.

Receiving
~~~~~~~~~

You receive a frame as follows:

1. read ``RX_FRAME`` until bit 31 (``VALID``) is set;
2. read ``ceil(LENGTH / 4)`` words from the RX window, word ``k`` at
   0x40_8000 + 4k;
3. write ``RX_RELEASE``.

Word ``k`` holds frame bytes 4k to 4k + 3, byte 4k in bits 7:0. The frame
starts with the destination address. ``LENGTH`` counts the bytes from the
destination address to the end of the payload, without the FCS. The FCS
follows the payload in the window. Only the frame at the head of the queue is
visible, and the frames behind it wait in the buffer in arrival order.

A frame becomes visible only once it has been received completely with a
correct FCS. The receiver applies these rules to every frame that starts with
an SFD while ``RX_EN`` is set, in this order:

1. An FCS that does not match, or RX_ER during the frame, counts in
   ``RX_BAD_FCS``, whatever the destination.
2. A destination other than the station address, the broadcast address and
   01-80-C2-00-00-01 is ignored without a count.
3. A frame with type 0x8808 is a MAC control frame and is never delivered.
   With opcode 0x0001 and a length of 64 to 1,518 bytes it is a PAUSE and
   counts in ``RX_PAUSE``. Other control frames are ignored without a
   count.
4. A frame shorter than 64 bytes, longer than 1,518 bytes (1,522 bytes when
   the type field holds 0x8100), or that does not fit in the buffer counts
   in ``RX_DROPPED``.
5. Any other frame is delivered and counts in ``RX_FRAMES``.

Lengths here include the FCS. Frames that start while ``RX_EN`` is clear or
while the receive crossing is down are ignored without a count.

Transmitting
~~~~~~~~~~~~

You send a frame as follows:

1. read ``TX_STATUS`` and check that ``FREE`` is at least
   ``ceil(LENGTH / 4) + 1``;
2. write ``ceil(LENGTH / 4)`` words into the TX window, word ``k`` at
   0x40_4000 + 4k, with the byte order of the RX window;
3. write ``TX_SEND`` with ``LENGTH``.

``LENGTH`` is 1 to 1,518 bytes from the destination address to the end of the
payload. The MAC adds the preamble (seven 0x55 bytes and 0xD5), pads the frame
with zeros to 60 bytes, appends the FCS and leaves a gap of at least 12 bytes
before the next frame. It does not check whether a frame of more than 1,514
bytes carries a VLAN tag. Frames go out in the order of their ``TX_SEND``
writes. ``TX_FRAMES`` counts each frame when its last FCS byte leaves, and
``IRQ_STATUS.TX`` is set at the same time. ``STATUS.TX_EMPTY`` is set when
every accepted frame has gone out.

A window write that does not fit in the free space and a ``TX_SEND`` that is
refused both answer BUSY and change nothing. If any word of a frame was
refused, write the whole frame again before you send it.

Flow control
~~~~~~~~~~~~

With ``FLOW`` set the receiver sets XOFF when the buffer fill passes the
high-water mark and clears it when the fill falls below the low-water mark.
The fill counts every word from the oldest frame not yet released to the word
being written, including the frame in progress. After each change of XOFF the
transmitter sends a PAUSE frame, with ``PAUSE_QUANTA`` if XOFF is set when the
frame starts and with 0 if it is clear. While XOFF stays set, the PAUSE is
sent again once half its quanta, rounded down, have passed since the start of
the PAUSE before it, counted in whole quanta, so up to one quantum early. A
PAUSE frame goes out after
the frame in progress and its gap, ahead of any queued frame, and even while a
received PAUSE holds the transmitter. It carries the station address as its
source and is padded to 64 bytes.

A received PAUSE (rule 3 above) loads the pause timer in the eth_tx domain
with quanta x 64 cycles (512 ns per quantum at 125 MHz). A new PAUSE replaces
the remaining time, and quanta 0 ends the pause. While the timer runs, no
frame from the TX buffer starts. The frame in progress completes. The timer
starts at most 16 eth_tx cycles after the last FCS byte of the PAUSE frame has
entered the MAC. Frames can still be written and queued with ``TX_SEND`` while
the pause holds.

MDIO and PHY reset
~~~~~~~~~~~~~~~~~~

A write of ``MDIO_CMD`` starts one clause 22 frame of 64 bits: 32 preamble
ones, start 01, the opcode (01 write, 10 read), the PHY address, the register
address, the turnaround and 16 data bits, most significant bit first. MDC runs
at 2.5 MHz (ten core cycles high, ten low). The MAC changes MDIO together with
the falling edge of MDC, so the PHY sees 200 ns of setup and of hold. In a
read the MAC releases MDIO after the register address and samples it at the
rising MDC edges of the 16 data bits. The input passes a two-flop
synchronizer, so the value taken at a rising edge is the pin 40 to 60 ns
earlier, which is 340 ns or more after the previous rising edge and later than
the 300 ns that clause 22 allows the PHY.

``PHY_CTRL.RESET`` drives ``phy_rst_n`` low while set. It is set by a core
reset. The top level also holds the eth_rx domain in reset while ``phy_rst_n``
is low.

Registers
---------

Offsets are from 0x40_0000. Offsets of the register page (below 0x100) that
are not listed answer DECODE, and so does every address outside the register
page and the two windows. Writes of read-only registers are answered OK and
ignored. Reads of write-only registers return 0. Counters are 16 bits wide,
wrap around and clear only with a core reset.

=======  ===============  ====  ========  =====================================
Offset   Name             Type  Reset     Content
=======  ===============  ====  ========  =====================================
0x000    CTRL             RW    0         bit 0 RX_EN, bit 1 TX_EN, bit 2 FLOW
                                          (send PAUSE from the water marks)
0x004    STATUS           RO    0x08      bit 0 RX_UP, bit 1 TX_UP (crossing
                                          up), bit 2 RX_READY (a frame is
                                          visible), bit 3 TX_EMPTY (no
                                          accepted frame waits), bit 4 XOFF,
                                          bit 5 PAUSED (a received PAUSE holds
                                          the transmitter), bit 6 MDIO_BUSY
0x008    IRQ_STATUS       RW1C  0         bit 0 RX (a frame was delivered),
                                          bit 1 TX (a frame was sent). An
                                          event in the cycle of the clear is
                                          kept
0x00C    IRQ_ENABLE       RW    0         bits 1:0, mask for ``irq``
0x010    MAC_ADDR_LO      RW    0         station address bytes 2 to 5, byte
                                          2 in bits 31:24
0x014    MAC_ADDR_HI      RW    0         bits 15:0 station address bytes 0
                                          and 1, byte 0 (sent first) in bits
                                          15:8
0x018    PAUSE_QUANTA     RW    0xFFFF    bits 15:0, quanta of a PAUSE sent
                                          for XOFF
0x01C    WATER_MARK       RW    0x400080  bits 9:0 high-water mark, bits
                                          25:16 low-water mark, in words
0x020    PHY_CTRL         RW    1         bit 0 RESET, holds ``phy_rst_n`` low
0x024    MDIO_CMD         W     0         bits 15:0 write data, 20:16
                                          register, 25:21 PHY address, bit 26
                                          READ. BUSY while a transfer runs
0x028    MDIO_DATA        RO    0         bits 15:0 data of the last read,
                                          bit 31 MDIO_BUSY
0x030    RX_FRAME         RO    0         bits 10:0 LENGTH, bit 11 BROADCAST,
                                          bit 12 VLAN (type 0x8100), bit 31
                                          VALID. 0 while no frame is visible
0x034    RX_RELEASE       W     0         any value frees the visible frame.
                                          BUSY when none is visible
0x038    TX_SEND          W     0         bits 10:0 LENGTH, queues the frame
                                          in the TX window. BUSY, with nothing
                                          queued, when LENGTH is 0 or above
                                          1,518, the frame does not fit, 511
                                          frames wait, or the crossing is down
0x03C    TX_STATUS        RO    0         bits 10:0 FREE (words, 0 while the
                                          crossing is down), bits 24:16
                                          frames accepted and not yet sent
0x040    RX_FRAMES        RO    0         frames delivered
0x044    RX_BAD_FCS       RO    0         frames with a wrong FCS or RX_ER
0x048    RX_DROPPED       RO    0         frames dropped (see the rules and
                                          `Resets`_)
0x04C    RX_PAUSE         RO    0         PAUSE frames received
0x050    TX_FRAMES        RO    0         frames sent from the TX buffer
0x054    TX_PAUSE         RO    0         PAUSE frames sent
0x058    TX_DROPPED       RO    0         frames lost by a reset of eth_tx
0x4000   TX window        W     -         word k of the frame being written,
                                          k < FREE - 1, else BUSY. Reads
                                          return 0
0x8000   RX window        RO    -         word k of the visible frame. BUSY
                                          when none is visible. Writes are
                                          ignored
=======  ===============  ====  ========  =====================================

Buffers
-------

Each buffer is one ``mem_sdp_2clk`` of 1,024 words of 32 bits, which maps to
two EBRs in 1K x 18 mode. The four EBRs are the unit's whole block RAM budget.
One word is always left free, so that a full buffer and an empty one have
different pointers, and 1,023 words can be used.

The TX buffer is built with the wrapper's output register
(``OUTPUT_REGISTER`` = 1), which is the block RAM's own output register on
the FPGA. Its read data therefore appears two eth_tx cycles after the read
enable. The transmitter registers its read request, so a word reaches the
transmit logic three cycles after the transmitter asks for it. The RX buffer
has no output register, because the core reads it at 50 MHz.

=================  ============================================================
Cycle              TX buffer read
=================  ============================================================
n                  the transmitter decides to read (``fetch_header``,
                   ``fetch_first`` or ``take_word`` ahead of a take)
n + 1              ``mem_re`` and ``mem_raddr`` leave their registers
n + 2              the block RAM's read latch holds the word
n + 3              the output register drives ``mem_rdata``, and the header
                   length or the data word is taken
=================  ============================================================

A frame takes one header word and its data words in a ring. The RX header
holds the length and flags that ``RX_FRAME`` shows, and the TX header holds
the length written to ``TX_SEND``. A received frame of ``L`` bytes with FCS
takes ``1 + ceil(L / 4)`` words, which is 17 words for 64 bytes and 382 words
for 1,522 bytes. The RX buffer therefore holds two maximum frames and a part
of a third, or 60 minimum frames. A TX frame takes ``1 + ceil(LENGTH / 4)``
words, 381 for 1,518 bytes, so two maximum frames fit and you can write the
second while the first is sent.

Each side keeps its own pointer and publishes it as an 11-bit gray count. The
writing side publishes a committed pointer and the reading side a released
pointer. Because a gray count may only change by one, a side that commits or
releases a frame walks its published pointer up to the new value one word per
cycle. The receiver writes a frame's data words first and its header last, at
the end of the frame, and starts the walk only after the header is written.
The core therefore never sees part of a frame, and a frame that is dropped
leaves no trace because its words lie beyond the committed pointer. Room is
checked with the released pointer that has crossed, which lags the core by the
walk and the synchronizer and so can only understate the free space.

High-water mark
~~~~~~~~~~~~~~~

The high-water mark must leave room for everything the partner can still send
once the fill has passed it. The table counts the worst case in byte times (8
ns) from the cycle in which the fill passes the mark until the last byte from
the partner has been written. Figures marked assumed come from the board and
the PHY, not from this design.

==============================================================  ==========
Step                                                            Byte times
==============================================================  ==========
fill, compare and XOFF registers, synchronizer, request and     10
start decision in eth_tx
maximum frame already started on our transmitter (8 + 1,522     1,542
+ 12)
the PAUSE frame (8 + 64)                                        72
our output registers and DDR cell                               3
both PHYs, one direction, at most 500 ns (assumed)              63
100 m of cable, at most 570 ns (IEEE 802.3 link segment)        72
partner's reaction, 1,024 bit times (IEEE 802.3 Annex 31B)      128
maximum frame the partner starts within its reaction (8 +       1,530
1,522)
PHYs and cable on the way back                                  135
our DDR cell and input register                                 3
Total                                                           3,558
==============================================================  ==========

A frame of ``L`` bytes with FCS takes ``L + 20`` byte times on the wire and at
most ``(L + 7) / 4`` words in the buffer, which is less than a quarter of a
word per byte time for every length. The 3,558 byte times can therefore add at
most 890 words. The XOFF decision is made at a fill of the mark plus one, so
the mark may be at most 1,023 - 890 - 1 = 132 words. The reset value is 128
words (512 bytes), which leaves 4 words of margin. If your cable and PHYs are
known to be shorter, you can raise the mark by one word for every 32 ns
removed from the two directions together.

The low-water mark only sets the hysteresis. At 64 words, half the high-water
mark, a PAUSE pair is sent at most once per 64 words that the core drains, and
the core needs at least 3.8 us to drain them at the rate below. The buffer can
run empty before the partner restarts, because the restart takes the
transmitter's frame in progress, the PAUSE, the delays and the partner's
reaction, about 16 us in the worst case.

Core drain rate
~~~~~~~~~~~~~~~

The MAC answers every access in the second cycle of ``bus_valid`` (n = 2 in
the host bridge's terms) with no wait for the buffer. The register-bus arbiter
registers each grant, so one transfer takes three core cycles and the bus
carries at most 0.33 words per core cycle, 16.7 M words/s or 66.7 MB/s at 50
MHz. The line delivers 31.25 M words/s, so the core drains at about half the
line rate and sustained reception at line rate depends on PAUSE. A frame costs
``ceil(LENGTH / 4)`` window reads, one ``RX_FRAME`` read and one
``RX_RELEASE`` write: 1,146 core cycles (22.9 us) for a maximum frame against
12.3 us on the wire, and 51 core cycles (1.0 us) for a minimum frame against
0.67 us. Sending costs the same per word, plus a ``TX_STATUS`` read and the
``TX_SEND`` write. A unit bench with ``reg_bus`` extended by the MAC's decode
and a master that starts each transfer in the cycle after ``ready`` measured
900 core cycles for 300 window accesses.

Resets
------

Each buffer crossing has a reset handshake (``cdc_handshake``) between core
and its eth domain, and the PAUSE FIFO between eth_rx and eth_tx has its own.
A reset of either side of a crossing takes both sides down. The pointers and
event toggles that a side publishes have no reset and are cleared only while
the other side is known to be down, so the other side never sees them jump.
While a crossing is down, the receiver ignores frames, the transmitter starts
no frame from the buffer, and the core side answers the window accesses,
``TX_SEND`` and ``RX_RELEASE`` with BUSY and shows no frame in ``RX_FRAME``.
Each side waits until both it and the other side are out of reset and the
handshake has finished.

==========  ====================================================================
Domain      Effect of its reset alone
==========  ====================================================================
eth_rx      The RX buffer clears on both sides. The frame being received is
            lost, and so is every frame in the buffer, including the visible
            one. ``RX_DROPPED`` counts the frame being received (if it had
            passed the address filter) and every frame that had been
            delivered and not released. If XOFF was set it clears, and a
            PAUSE with quanta 0 is sent. The PAUSE FIFO clears.
eth_tx      The TX buffer clears on both sides. The frame being sent is cut
            off without its FCS, and the partner drops it. ``TX_DROPPED``
            counts it and every frame that was accepted and not yet sent.
            The pause timer clears. A gap of 12 bytes follows the cut frame.
core        Every register and counter resets, so nothing lost is counted.
            Both buffers clear on both sides. A frame being received is
            dropped, a frame from the TX buffer being sent is cut off, and
            ``phy_rst_n`` goes low, which also takes eth_rx down.
==========  ====================================================================

An access in the first core cycle after a core reset is answered normally.
``STATUS`` reads 0x08 (only ``TX_EMPTY``), ``TX_SEND`` and the TX window
answer BUSY, and the RX window answers BUSY until the crossings are up and a
frame has arrived.

The handshake alone would show an eth reset to the core side only two or
three core cycles after the reset starts, so a reset shorter than that could
end before the core side noticed it. The core side therefore also takes a
copy of ``rx_rst_n`` and of ``tx_rst_n`` through a ``cdc_reset_sync`` of its
own. The copy asserts with the eth reset and sets a core flop
(``rx_reset_held``, ``tx_reset_held``) at the next core edge, which takes the
crossing down on the core side at once. The flop clears only after the copy
has been released and the handshake has seen the eth side's hold, and from
then on the handshake keeps the crossing down until both sides are up again.
A reset of any length, even one eth clock cycle of ``rx_rst_n`` or
``tx_rst_n``, is therefore seen by the core side. The held flop samples the
copy's asynchronous assertion, so it acts as a one-flop synchronizer, and the
logic it feeds (the answer decode and the crossing state) leaves it most of
a 20 ns core cycle to settle.

An access whose first ``bus_valid`` cycle is the core cycle in which an eth
reset asserts can still be answered as before the reset, because the order of
the two is free. Every later access, up to the one in which ``STATUS`` shows
the crossing up again, is answered as while the crossing is down. In
particular an access in the first core cycle after an eth reset ends gets
these answers, whatever the length of the reset:

======  ================================================================
Reset   Answers in the first core cycle after it ends
======  ================================================================
eth_rx  ``STATUS.RX_UP`` and ``STATUS.RX_READY`` clear, ``RX_FRAME`` reads
        0, RX window reads and ``RX_RELEASE`` answer BUSY
eth_tx  ``STATUS.TX_UP`` clear, ``TX_SEND`` and TX window writes answer
        BUSY with nothing queued or written, ``TX_STATUS.FREE`` reads 0
======  ================================================================

A count at a crossing going down is taken from the event toggles that have
crossed by then. An event in the last three core cycles before the core sees
the crossing go down can be missed, so a frame that completed just before a
reset can be counted as dropped though it was sent, or not counted at all.
Event counts are exact while events of one kind are at least four core cycles
apart, which every frame of legal length and gap satisfies.

Requests that meet
------------------

===============================================  ===============================
Case                                             Outcome
===============================================  ===============================
The core reads a frame while the next frame      Both proceed. The new frame is
arrives                                          written only into free words
                                                 and becomes visible after
                                                 ``RX_RELEASE`` of the current
                                                 one
The buffer fills while a frame is received       That frame is dropped whole
                                                 and counted in ``RX_DROPPED``,
                                                 frames before it stay
The core writes and sends frames while a         Accepted while space remains.
received PAUSE holds the transmitter             They go out in order once the
                                                 pause time has run out
XOFF changes while a frame is being sent         The PAUSE follows that frame
                                                 after the gap, ahead of
                                                 queued frames
A PAUSE arrives while a pause runs               Its quanta replace the rest
                                                 of the time, 0 ends the pause
``TX_SEND`` in the cycle after another           Free space already includes
``TX_SEND``                                      the first frame, because two
                                                 accesses are always at least
                                                 two cycles apart
``RX_RELEASE`` with no visible frame             BUSY, no effect
``MDIO_CMD`` while a transfer runs               BUSY, no effect
Settings written while a side is enabled         That side keeps its copy until
                                                 it is disabled
``IRQ_STATUS`` cleared in the cycle of a new     The new event stays set
event
An access in the core cycle in which an eth_rx   Order free. Answered as
or eth_tx reset asserts                          before the reset or as while
                                                 the crossing is down
===============================================  ===============================

Clock crossings
---------------

The bound on the routed delay is the shorter of the two clock periods, as for
every crossing of the design. The settings that are copied only while a side
is disabled are timed as quasi-static paths. They need no bound for correct
operation, but the same bound is used so that the crossing check treats every
path of a pair alike. The two reset copies need the bound for a reason of
their own. An eth reset lasts at least one eth cycle (8 ns), so a copy that
reaches the asynchronous reset of its ``cdc_reset_sync`` within 8 ns has
asserted before the first core edge after the reset ends, where the next
access is decided.

=======  =======  ==========  =================================================
From     To       Bound (ns)  Synchronizer and signals
=======  =======  ==========  =================================================
core     eth_rx   8.0         released pointer (gray, two-flop), RX_EN and FLOW
                              (two-flop), station address and water marks
                              (quasi-static), reset handshake
eth_rx   core     8.0         committed pointer (gray, two-flop), six event
                              toggles and XOFF (two-flop), reset handshake,
                              RX buffer data (read behind the pointer),
                              ``rx_rst_n`` copy (``cdc_reset_sync``,
                              asynchronous assertion)
core     eth_tx   8.0         committed pointer (gray, two-flop), TX_EN
                              (two-flop), station address and quanta
                              (quasi-static), reset handshake, TX buffer data
                              (read behind the pointer)
eth_tx   core     8.0         released pointer (gray, two-flop), two event
                              toggles and PAUSED (two-flop), reset handshake,
                              ``tx_rst_n`` copy (``cdc_reset_sync``,
                              asynchronous assertion)
eth_rx   eth_tx   8.0         received quanta (gray FIFO, 2 entries), XOFF
                              (two-flop), reset handshake of the FIFO
eth_tx   eth_rx   8.0         FIFO read pointer, reset handshake of the FIFO
pin      core     -           ``mdio_in`` (two-flop)
=======  =======  ==========  =================================================

RGMII timing
------------

The transmit data leave DDR output cells clocked by eth_tx, and ``rgmii_txc``
leaves a DDR cell of the same clock, so data and clock are edge-aligned at the
pins. The receive cells sample on both edges of ``rgmii_rxc``. The PHY must
add the clock delay in both directions (RGMII-ID mode). Every figure of the
PHY and the board below is assumed and must be checked against the parts that
are fitted. The FPGA figures are assumed too, because this flow does not time
the I/O cells.

================================================  ===========  ===========
Transmit, at the PHY pins                         Setup (ns)   Hold (ns)
================================================  ===========  ===========
data change to the PHY's sampling edge (setup),   1.5          1.5
or sampling edge to the next change (hold), with
a PHY clock delay of 1.5 to 2.5 ns (assumed) in
a 4.0 ns half period
data to clock skew of the DDR cells (assumed)     -0.3         -0.3
board trace mismatch (assumed)                    -0.1         -0.1
PHY input requirement (assumed)                   -1.0         -1.0
Margin                                            0.1          0.1
================================================  ===========  ===========

================================================  ===========  ===========
Receive, at the FPGA pins                         Setup (ns)   Hold (ns)
================================================  ===========  ===========
data valid around each RXC edge, PHY in RGMII-ID  1.2          1.2
mode (assumed)
board trace mismatch (assumed)                    -0.1         -0.1
FPGA DDR input with the clock on PCLKT1_0         -0.6         -0.6
(assumed)
Margin                                            0.5          0.5
================================================  ===========  ===========

Verification
------------

The unit was checked with a unit bench, outside the repository's test suite,
which the acceptance tests replace. The bench drives the rising and falling
halves directly in the eth_rx domain, as the DDR cells deliver them, and
watches the transmit halves in the eth_tx domain. Its PHY model sends frames
back to back at line rate (12-byte gap, 8-byte preamble) and honours the MAC's
PAUSE frames 64 cycles after receiving them. Frames and their FCS come from a
script that uses Python's ``zlib.crc32`` as the reference. The register master
takes three core cycles per transfer, like the arbiter. An MDIO PHY model
answers reads 150 ns after each MDC rising edge. The bench runs in Icarus
Verilog and fails on any unknown value of a control output after its domain's
reset.

===========================  ==================================================
Case                         Checked
===========================  ==================================================
Mixed frames                 64 to 67, 100, 1,518 and 1,522 (VLAN) bytes
                             delivered byte for byte, bad FCS, RX_ER, 63, 1,519
                             and 1,523 bytes dropped, other unicast ignored,
                             broadcast and the PAUSE address taken, a PAUSE
                             and another control frame, every counter exact,
                             19 transmitted frames of 1 to 1,518 bytes with
                             padding, FCS, preamble and a gap of at least 12
Back-to-back minimum frames  300 frames of 64 bytes, all delivered, none
                             dropped, PAUSE frames checked (FCS, length,
                             source)
Back-to-back maximum frames  40 frames of 1,518 bytes, all delivered, none
                             dropped, largest fill 382 words
Slow core                    150 frames of mixed length with three idle core
                             cycles before each window read
PAUSE ignored by the         frames dropped whole, delivered plus dropped
partner                      equals sent, nothing delivered in part
Drift                        rx +100 ppm and tx -100 ppm with maximum frames,
                             the reverse with minimum frames
Received PAUSE               no frame starts within the pause, transmission
                             resumes within 40 cycles of its end (measured
                             103 ns after 40 quanta), frames queued during the
                             pause leave with the 12-byte gap
MDIO                         write, read back, MDC period at least 400 ns
Reset of eth_rx alone        mid-frame, the drop counted, nothing from before
                             the reset delivered after it, traffic resumes
Reset of eth_tx alone        mid-frame, with maximum and with minimum frames,
                             one frame cut, TX_FRAMES equals the complete
                             frames on the wire, sent plus dropped equals
                             accepted
Reset of the core alone      first access after it answered, TX_SEND BUSY, no
                             frame visible, traffic resumes after programming
===========================  ==================================================

Every case ran with the ASIC wrappers, and the mixed frames also with the FPGA
wrappers and the ECP5 cell models. Eleven faults planted one at a time in
copies of the RTL (a wrong CRC residue, PAUSE ignored, a gap of 11, no XOFF,
no drop count at a transmit reset, MDC too fast, MDIO sampled a bit late,
padding to 59, the address filter open, a gap of 13, an unreset output) each
made the bench fail. The top-level testbench runs the RGMII pins and the DDR
cells only in its corner case ``board_pause_once`` (verification chapter).

The short resets are covered by the acceptance cases ``reset_short`` and
``reset_short_rx`` of ``make mac-test``, which the verification chapter
describes. Each gives twelve reset requests of three, two and one eth cycles
in turn, in mid-traffic, eth_tx during a frame being sent and eth_rx during a
frame being received with four frames held, and makes one access in the first
core cycle after each reset ends. On the RTL before the reset copies were
added, all twelve eth_rx rounds and six of the twelve eth_tx rounds were
answered from the state before the reset (for example ``RX_FRAME`` valid, an
RX window read with the old frame's data, ``TX_SEND`` accepted and
``TX_STATUS.FREE`` at 975).

A change that must leave the wire alone, such as the TX buffer's output
register, is checked with ``make mac-wire``. It builds the cases that transmit
(``lines``, ``pause``, ``flood``, both drifts and the four reset cases) once
on ``rtl/eth`` and once on the eth RTL of another commit (``MACWIRE_REF``,
HEAD by default), both with the ASIC wrappers, and records every frame on the
TX halves as its first and last eth_tx cycle, its byte count and a hash of its
bytes and control halves. Every case must pass on both, send at least one
frame and give the same record. ``make mac-wire-fpga`` compares the present
RTL with the ASIC wrappers against the same RTL with the FPGA wrappers and
their cell models, which runs the DP16KD instances of the registered wrapper.

=================  ======  ==================================================
Case               Frames  Record against the RTL before the change
=================  ======  ==================================================
``lines``          193     identical
``pause``          9       identical
``flood``          282     identical
``drift_fast``     147     identical
``drift_slow``     147     identical
``reset_rx``       25      identical
``reset_tx``       15      identical
``reset_short``    36      identical
``reset_core``     8       identical
=================  ======  ==================================================

``make mac-wire-fpga`` gave the same records in all nine cases. The
comparison was seen to fail on a copy of the RTL with a 13-byte gap, which
``lines`` alone accepts. Seven frames of ``lines`` started one or two cycles
late.

Note that the acceptance cases alone cannot tell whether the TX buffer has its
output register. Without it a word arrives a cycle early, but the read latch
holds it until the next read, at least four cycles later, so the frames are
the same. Only the timing of the FPGA build differs.

Size and timing
---------------

The figures are from yosys 0.69 ``synth_ecp5 -nowidelut`` of the unit alone
(``make mac-synth``) and from nextpnr-ecp5 0.11.1 out of context on the
LFE5U-85F (CABGA554, speed 7) with the eth clocks constrained to 167 MHz and
the core clock to 67 MHz, a third above their rates (``make mac-ooc``, seeds
1 to 4, commit ``0d78b62``).

=================  =======  ==========================================
Resource           Used     Budget
=================  =======  ==========================================
LUT4               1,663    2,750 LUT4 with two per CCU2C, 2,289 used
CCU2C              313
TRELLIS_DPR16X4    4        PAUSE FIFO storage
Flip-flops         1,552
DP16KD (EBR)       4        4
MULT18X18D         0        0
=================  =======  ==========================================

======  ============  ============  ============  ==============
Seed    eth_rx (MHz)  eth_tx (MHz)  core (MHz)    longest
                                                  crossing
======  ============  ============  ============  ==============
1       176.99        188.47        112.84        1.64 ns
2       197.36        204.54        127.24        1.76 ns
3       187.51        189.61        115.27        2.17 ns
4       179.66        185.46        119.56        1.78 ns
======  ============  ============  ============  ==============

Every clock meets its target on all four seeds. The crossing column is the
largest routed delay between any two of the three clocks, against the 8 ns
bound. Seeds 5 and 6 were not run.

Five choices keep the eth paths short:

* The FPGA wrapper instantiates the TX buffer's DP16KD blocks with
  ``REGMODE_B`` = OUTREG when ``OUTPUT_REGISTER`` is set, because yosys maps
  every inferred block RAM without its output register. The output register
  takes the place of the transmitter's own data register, so the block
  RAM's 5.05 ns clock-to-out does not reach the transmitter's logic.
* The receiver compares the first five bytes of the destination a byte early
  and only the sixth in the cycle of the decision.
* The receiver's room test takes the fill (write pointer less released
  pointer) on its bits: below 1,022 words when bit 10 is clear and bits 9:1
  are not all ones, so no compare chain follows the subtraction.
* The transmitter's CRC register is chosen by ``absorb`` and an FCS test
  alone. It holds the start value outside the body and the FCS, takes the
  last body byte in the first FCS cycle and then shifts right by a byte.
* The output register takes the FCS bytes from the CRC register
  (``fcs_out``), so the CRC update does not feed the transmitter's byte
  register.

The worst eth_rx path, on seed 1, has five LUT levels and no carry chain,
5.65 ns in all. Out of context the eth resets are ports of the unit, so the
routed delay of the two reset copies can only be checked in the whole
design.
