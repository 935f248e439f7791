Motor I/O
=========

``motor_io`` holds everything between the control firmware and the power
stage: the control period timer, six PWM half-bridge outputs with dead time,
two quadrature encoder ports, the SPI port to the two current ADCs, the kill
logic that forces the gate drivers off, and a UART with four LEDs for
bring-up. It sits inside the CPU complex, which decodes 0x30_2000 to 0x30_7FFF
of the register bus to it.

=================  ==========  ================================================
Part               Domain      Content
=================  ==========  ================================================
``period_timer``   core        cycle counter, period start, release cycle,
                               period tag and count
``pwm``            core        carrier, shadow and active compare registers,
                               dead-time stage per leg, invalid-period counter
``encoder`` x 2    core        input synchronizers and filters, 4x decoder,
                               position, index and trigger latches
``adc_port``       core        command and sample FIFOs, sample hold until the
                               release
``adc_port_spi``   adc         SPI engine on ``adc_clk`` with a phase enable
``kill_logic``     osc, core,  kill latch, cause bits, oscillator and core
                   oscmon      clock monitors, release handshake, pin gate
``osc_internal``   oscmon      internal oscillator wrapper (OSCG on the FPGA,
                               ring oscillator on the ASIC)
``uart``           core        8N1 UART with 4-byte queues, LED register
=================  ==========  ================================================

The period constants come from ``rtl/params.json`` (``period``) through the
generated header ``rtl/gen/solver_params.vh``, which the solver uses too, so
the cycle numbers are set in one place.

Ports
-----

===============================  ===  =======  ====================================
Port                             Dir  Domain   Use
===============================  ===  =======  ====================================
``clk``, ``rst_n``               in   core     core clock (50 MHz) and reset
``osc_clk``, ``osc_rst_n``       in   osc      oscillator clock (25 MHz) and reset
``adc_clk``, ``adc_rst_n``       in   adc      hram clock (100 MHz) and reset
``pll_lock``                     in   none     raw PLL lock
``bus_*``                        --   core     register target, ``bus_addr[14:2]``
                                               inside 0x30_0000 to 0x30_7FFF
``period_start``                 out  core     high in cycle 0 of every period
``period_cycle[16:0]``           out  core     cycle within the period
``sample_valid``                 out  core     the set of this period is released
``sample_strobe``                out  core     one pulse at the release, with data
``sample_data[63:0]``            out  core     four samples, channel 0 in bits 15:0
``period_valid``                 in   core     the ending period gave a command
``period_irq``                   out  core     level, raised at the release cycle
``pwm_h[5:0]``, ``pwm_l[5:0]``   out  pin      gate-driver inputs, active high
``gate_en[1:0]``                 out  pin      driver enable, one per bridge
``fault_n[1:0]``                 in   none     driver fault, active low
``enc_a/b/z[1:0]``               in   none     encoder channels of ports 0 and 1
``adc_sclk``, ``adc_cs_n``       out  adc      shared SPI clock and select
``adc_sdi``                      out  adc      shared SPI data to both ADCs
``adc_sdo[3:0]``                 in   adc      one data line per channel
``uart_tx``, ``uart_rx``         --   core     serial port
``led[3:0]``                     out  core     LEDs
===============================  ===  =======  ====================================

``period_start`` is also high while the core domain is in reset, because the
timer leaves reset in cycle 0.

Period timeline
---------------

The timer counts core cycles 0 to 99,999 and every event below sits at a fixed
cycle. "The boundary" is the clock edge that ends cycle 99,999 and starts
cycle 0, the edge at which ``period_start`` rises.

=========  ===================================================================
Cycle      Event
=========  ===================================================================
boundary   The PWM takes ``period_valid`` and ``sample_valid`` as they are
           before the edge. If both are 1 the shadow compare registers load
           into the active ones, otherwise the command is held. The carrier
           restarts, ``sample_valid`` clears and the period tag advances.
0          ``period_start`` is high. The ADC command is pushed to the adc
           domain (the ADC trigger), and each encoder port latches its
           position into TRIGGER_POSITION.
1,024      ``sample_valid``, ``sample_strobe`` and ``sample_data`` appear if
           the set of this period arrived complete. ``period_irq`` rises in
           any case.
99,999     Last cycle. Its closing edge is the next boundary.
=========  ===================================================================

CS# falls four ``adc_clk`` edges after the command is pushed, between 50 and
60 ns after the boundary depending on the phase of the two clocks, and the
ADCs sample at that edge. A set is back in the core about 65 core cycles after
the boundary with the reset value of CONVERT_WAIT, well ahead of the release.

ADC-to-PWM latency
~~~~~~~~~~~~~~~~~~

The latency from the ADC trigger to the PWM outputs is exactly 100,000 core
cycles, one period. The samples taken at the boundary of period N are used by
the firmware and the solver during period N, and the command they produce is
loaded at the boundary of period N + 1. The dead-time stage is fed from the
next-state values of the carrier and of the compare register, so a switch that
the new command turns off changes at that same boundary edge, and the opposite
switch turns on after the dead time.

You can measure it with leg 0 at compare 0 (low switch always on) and ENABLE
set. Write 5000 into PWM_SHADOW[0] in period N, with period N valid. ``pwm_l[0]`` then falls exactly 100,000 core
cycles after the cycle in which ``period_start`` was high in period N, and
``pwm_h[0]`` rises PWM_DEADTIME cycles after that.

Registers
---------

Offsets are from 0x30_0000 on the register bus (add 0x1000_0000 for the CPU's
view). Every unlisted offset of 0x30_2000 to 0x30_7FFF answers DECODE, and
every access answers one cycle after the request. Writes of read-only
registers are answered OK and ignored. RW1C bits are cleared by writing 1.

Period timer and PWM (0x30_2000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ==============  ====  =======  =========================================
Offset   Name            Type  Reset    Content
=======  ==============  ====  =======  =========================================
0x2000   PERIOD_CYCLE    RO    0        bits 16:0 cycle within the period
0x2004   PERIOD_STATUS   mix   0        bit 0 IRQ (RW1C, drives
                                        ``period_irq``), bit 1 SAMPLE_VALID
                                        (RO), bit 2 HELD (RW1C, a boundary held
                                        the command), bits 15:8 INVALID_COUNT
                                        (RO, consecutive invalid periods,
                                        saturating at 255)
0x2008   PERIOD_COUNT    RO    0        periods since the core reset
0x2010   PWM_CTRL        RW    0        bit 0 ENABLE, bits 2:1 GATE (one per
                                        bridge, drives ``gate_en``)
0x2014   PWM_DEADTIME    RW    25       bits 7:0 dead time in core cycles
0x2018   KILL_LIMIT      RW    3        bits 7:0 invalid periods that set the
                                        kill latch (0 keeps it set)
0x2020   PWM_SHADOW[p]   RW    0        0x2020 + 4 p, p = 0 to 5, bits 12:0
                                        compare value of leg p
0x2040   PWM_ACTIVE[p]   RO    0        0x2040 + 4 p, compare value in use
=======  ==============  ====  =======  =========================================

Encoders (0x30_3000)
~~~~~~~~~~~~~~~~~~~~

Port ``n`` uses offsets 0x3000 + 0x20 n.

=======  =================  ====  =======  =====================================
Offset   Name               Type  Reset    Content
=======  =================  ====  =======  =====================================
0x00     ENC_CTRL           RW    4        bits 7:0 FILTER
0x04     ENC_STATUS         mix   0        bit 0 ERROR (RW1C, A and B changed
                                           together), bit 1 INDEX (RW1C, rising
                                           Z seen), bits 6:4 filtered Z, B, A
                                           (RO)
0x08     POSITION           RW    0        32-bit position, 4 counts per line
0x0C     INDEX_POSITION     RO    0        position at the last rising Z
0x10     TRIGGER_POSITION   RO    0        position in cycle 0 of this period
=======  =================  ====  =======  =====================================

ADC port (0x30_4000)
~~~~~~~~~~~~~~~~~~~~

=======  ==============  ====  =======  =========================================
Offset   Name            Type  Reset    Content
=======  ==============  ====  =======  =========================================
0x4000   ADC_CTRL        RW    0x3200   bits 15:8 CONVERT_WAIT in ``adc_clk``
                                        cycles
0x4004   ADC_SDI         RW    0        bits 15:0 word sent on SDI in every
                                        frame, MSB first
0x4008   ADC_STATUS      mix   0        bit 0 MISSING (RW1C, a release without
                                        a complete set), bit 1 LATE (RW1C, a set
                                        dropped for arriving after its release
                                        or in another period), bit 2
                                        SAMPLE_VALID, bit 3 command FIFO up,
                                        bit 4 sample FIFO up (RO)
0x4010   ADC_SAMPLE01    RO    0        channel 1 in bits 31:16, channel 0 in
                                        bits 15:0, of the last released set
0x4014   ADC_SAMPLE23    RO    0        channels 3 and 2
=======  ==============  ====  =======  =========================================

Kill logic (0x30_5000)
~~~~~~~~~~~~~~~~~~~~~~

=======  ==============  ====  =======  =========================================
Offset   Name            Type  Reset    Content
=======  ==============  ====  =======  =========================================
0x5000   KILL_STATUS     RO    --       bit 0 KILLED, bit 1 CLEAR_PENDING,
                                        bit 2 CLEAR_REFUSED, bits 14:8 causes
                                        present now (cause bits 6:0)
0x5004   KILL_CAUSE      RO    0x80     bits 7:0 causes since the last release
0x5008   KILL_CTRL       RW    0        bit 0 CLEAR (write 1 to request the
                                        release, reads as CLEAR_PENDING), bit 1
                                        FORCE (kill while set)
=======  ==============  ====  =======  =========================================

=====  =========  ================================================================
Cause  Name       Set by
=====  =========  ================================================================
0      FAULT0     ``fault_n[0]`` low, asynchronously
1      FAULT1     ``fault_n[1]`` low, asynchronously
2      LOCK       ``pll_lock`` low, asynchronously
3      OSC        the oscillator monitor, asynchronously
4      CORE       the core clock monitor
5      LIMIT      INVALID_COUNT at or above KILL_LIMIT
6      FORCE      KILL_CTRL.FORCE
7      RESET      the osc domain reset (only in KILL_CAUSE)
=====  =========  ================================================================

KILL_STATUS and KILL_CAUSE are copies taken through two-flop synchronizers,
so they follow the latch by up to three core cycles. KILLED is 1 after every
reset of the osc domain, and after a core reset too, because the core clock
monitor sees the stopped toggle.

UART and LEDs (0x30_6000)
~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ==============  ====  =======  =========================================
Offset   Name            Type  Reset    Content
=======  ==============  ====  =======  =========================================
0x6000   UART_DATA       RW    0        write: bits 7:0 byte to send, BUSY when
                                        the transmit queue holds 4 bytes
                                        besides the one being sent, so five
                                        writes in a row are accepted from
                                        idle. Read:
                                        bits 7:0 oldest received byte, bit 8
                                        VALID, the read takes the byte
0x6004   UART_STATUS     mix   0x2      bit 0 TX_FULL, bit 1 TX_IDLE, bit 2
                                        RX_VALID (RO), bit 3 OVERRUN, bit 4
                                        FRAMING (RW1C)
0x6008   UART_DIVIDER    RW    433      bits 15:0 core cycles per bit minus 1
                                        (433 gives 115,200 baud within 0.01%)
0x6010   LED             RW    0        bits 3:0 drive ``led[3:0]``
=======  ==============  ====  =======  =========================================

The UART sends and receives 8N1, LSB first. A received byte that finds the
queue full is dropped and sets OVERRUN, and a stop bit read as 0 sets FRAMING
(the byte is kept). A start bit shorter than half a bit is ignored.

PWM
---

The carrier is a triangle locked to the period. It counts 0 up to 4,999 and
back down to 0, every value twice, so one carrier period is 10,000 core cycles
(200 us, 5 kHz) and ten carrier periods fill a control period exactly. The
carrier restarts at 0 counting up at every boundary, which is where it already
is.

A leg demands its high switch while the carrier is below its compare value
``c``, and its low switch otherwise. The high demand is therefore 2 ``c``
cycles long per carrier period and centered on the carrier's valley, and the
duty is ``c`` / 5000. Compare 0 keeps the low switch on, and 5000 or more keeps
the high switch on. With ENABLE clear every leg demands neither switch.

Dead time
~~~~~~~~~

Each leg has a dead-time stage with its own counter. When the demand of a leg
changes, both of its outputs turn off at that edge and the counter loads
PWM_DEADTIME. The newly demanded switch turns on when the counter has run out,
PWM_DEADTIME cycles after the change (one cycle for values 0 and 1). A demand
that changes again before then restarts the wait. Both switches of a leg can
therefore never be on together, whatever the compare values, their changes,
or ENABLE do, and a pulse shorter than the dead time is dropped.

Over a carrier period with ``0 < c < 5000`` and a dead time ``D``, the high
switch is on for max(2 ``c`` - ``D``, 0) cycles and the low switch for
max(10,000 - 2 ``c`` - ``D``, 0) cycles, where ``D`` is PWM_DEADTIME, or 1 when
PWM_DEADTIME is 0.

Shadow registers and invalid periods
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

You write the next command into PWM_SHADOW. The active compare registers
change only at a boundary, and only when the period that is ending was valid:
``period_valid`` was 1 and ``sample_valid`` was 1 (its sample set was
released complete). Otherwise the running command is held, HELD is set and
INVALID_COUNT counts up. A valid boundary clears INVALID_COUNT. Once
INVALID_COUNT reaches KILL_LIMIT the kill latch is set (cause LIMIT), and the
cause stays present until a valid boundary clears the count. The solver must
hold ``period_valid`` steady from its solve deadline until the boundary.

PWM_CTRL.GATE drives ``gate_en`` directly, independent of ENABLE.

Encoders
--------

Each input passes a two-flop synchronizer and a filter. The filter takes a new
level once the synchronized input has shown it in FILTER + 1 consecutive core
cycles, so pulses of FILTER cycles or less are rejected. A level change reaches
the decoder FILTER + 3 cycles after it reaches the pin.

The decoder counts every edge of A and B (4x). The states AB = 00, 10, 11,
01 in that order count up, so A leading B counts up. A change of A and B in
the same cycle does not count and sets ERROR. A rising filtered Z copies the
position of that cycle into INDEX_POSITION and sets INDEX. After reset the
filtered levels start at 0, so you write POSITION and clear ENC_STATUS once
the encoder is connected.

ADC port
--------

The two ADCs share SCLK, CS# and SDI, and each of the four channels has its own
SDO line, so both ADCs convert and shift out together. A frame runs as
follows:

1. CS# falls, which starts the conversion of both ADCs.
2. The engine waits CONVERT_WAIT + 1 ``adc_clk`` cycles.
3. Sixteen SCLK periods follow. SCLK is ``adc_clk`` divided by 4 (25 MHz),
   low in phases 0 and 1 and high in phases 2 and 3 of each period.
4. CS# rises one ``adc_clk`` cycle after the last falling SCLK edge, and the
   four words go to the core as one set.

The SPI flops run on ``adc_clk`` with a phase enable, never on a divided
clock. SCLK rises at the ``adc_clk`` edge that ends phase 1 and falls at the
edge that ends phase 3. That falling-edge launch edge is also the capture
edge for SDO. It samples the bit that the ADC put out after the previous
falling edge, 40 ns earlier, and the ADC moves to the next bit only after the
new falling edge reaches it. SDI changes at the same falling-edge launch edge
and the ADC samples it on the rising edge 20 ns later. Data is MSB first. The
first bit must be on SDO when the first capture edge comes, (CONVERT_WAIT + 5)
``adc_clk`` cycles after CS# falls.

The command (period tag, CONVERT_WAIT, ADC_SDI) crosses to the adc domain
through a two-entry ``cdc_fifo``, and the set (tag and 64 bits) comes back
through another. The core leaves the set of its own period at the FIFO output
until cycle 1,024 and takes it there. A set with another tag, or one arriving
after the release, is dropped and sets LATE.

If no complete set of this period waits at the release, ``sample_valid``
stays 0 for the period, no strobe is given, MISSING is set and the boundary
counts the period invalid. This covers a reset of the hram domain in the
middle of a frame (the engine stops, CS# rises and both FIFOs clear on both
sides) and a conversion that has not finished by cycle 1,024.

Interface timing budget
~~~~~~~~~~~~~~~~~~~~~~~

Figures marked (A) are the ADC's and are assumed, because the ADC part is not
chosen. Figures marked (E) are estimates for LVCMOS33 I/O with registers next
to the pads, not taken from a routed run.

=================================================  =========  ===============
Item                                               Value      Source
=================================================  =========  ===============
SCLK period                                        40 ns      design
FPGA clock to SCLK and SDI pins                    6 ns       (E)
Board trace, each way                              1 ns       (E)
SCLK falling to SDO valid, ``t_DSDO``              15 ns      (A)
SDO pin to capture flop, with setup                4.5 ns     (E)
SDO setup margin, 40 - 6 - 1 - 15 - 1 - 4.5        12.5 ns    derived
SDO hold after SCLK falling, ``t_HSDO``            3 ns       (A)
SDO hold margin at the capture flop                over 8 ns  derived
SDI setup and hold at the ADC                      5 ns each  (A)
SDI setup and hold margins (20 ns each way,        14 ns      derived
skew between SDI and SCLK 1 ns)
Conversion time, ``t_CONV``                        500 ns     (A)
CS# falling to first SDO capture, CONVERT_WAIT 50  550 ns     design
CS# falling to first SCLK rise                     530 ns     design
=================================================  =========  ===============

If the ADC chosen has a longer conversion time, raise CONVERT_WAIT so that
(CONVERT_WAIT + 5) x 10 ns covers it with the SDO delay.

Kill logic
----------

The kill latch is one flop in the osc domain with an asynchronous set. While
it is set, every ``pwm_h``, ``pwm_l`` and ``gate_en`` output is forced to 0 by
an AND gate at the pin, which needs no clock, so the outputs stay off with the
oscillator and the core clock dead. The gate-driver outputs are registers in
the core domain behind that gate.

The latch is set in these ways:

* without a clock, by ``fault_n[0]`` or ``fault_n[1]`` low, ``pll_lock`` low,
  the osc domain reset, or the oscillator monitor,
* at an osc clock edge, by the core clock monitor, the invalid-period limit or
  FORCE.

The oscillator monitor runs on the device's internal oscillator (OSCG with
DIV 10, 31 MHz nominal, through the ``osc_internal`` wrapper). It samples a
flop that toggles on every oscillator edge and flags the oscillator stopped
after 8 of its own cycles without a change. The core clock monitor runs on the
oscillator clock. It samples a core flop that toggles every fourth core cycle
and flags the core clock stopped after 8 oscillator cycles without a change.
In normal running both monitors see a change at least every third sample, so
neither fires.

Release
~~~~~~~

Only firmware releases the latch. You clear PWM_CTRL.ENABLE, then write
KILL_CTRL with CLEAR set. The request goes to the osc domain through a
four-phase handshake on two-flop synchronizers. On its rising edge the osc
side releases the latch and clears KILL_CAUSE if no cause is present (faults
high, lock high, both clocks running, INVALID_COUNT below KILL_LIMIT, FORCE
clear). Otherwise it sets CLEAR_REFUSED and changes nothing. CLEAR_PENDING
reads 1 until the handshake has finished, within about 20 core cycles, and
you read KILLED after that. Every write of KILL_CTRL also writes FORCE, so a
write of 3 requests a release with FORCE kept set, which is refused.

Kill timing
~~~~~~~~~~~

Each cause is given from its event to the outputs, with the OSCG frequency at
its assumed tolerance of plus or minus 15% (26.4 to 35.7 MHz, a period of
28.1 to 38.0 ns). Gate delay is the path from the latch or pin through the
AND gate to the output pad, estimated at 15 ns. Routed without the solver
(``make pnr-standin``, ``runs/pnr-6.md``, run 6b), the fault pins reach the latch's
set input in 5.2 to 5.9 ns and the latch reaches the PWM and gate pads in
5.9 to 6.3 ns on four seeds. The pad buffers and the latch's set-to-output
delay are not in those figures.

=====================  =============================================  =======  ======
Cause                  Path                                           Worst    Sim
=====================  =============================================  =======  ======
``fault_n`` low        asynchronous set, gate                         15 ns    0 ns
``pll_lock`` low       asynchronous set, gate                         15 ns    0 ns
Oscillator stops       12 OSCG cycles (2 synchronizer, 1 compare,     471 ns   354 ns
                       8 count, 1 flag) of 38.0 ns, asynchronous
                       set, gate
Core clock stops       13 osc cycles (2 synchronizer, 1 compare,      535 ns   445 ns
                       8 count, 1 flag, 1 latch) of 40 ns, gate
KILL_LIMIT reached     1 core cycle and 3 osc cycles after the        155 ns   109 ns
                       boundary, gate
FORCE written          3 osc cycles after the write, gate             135 ns   89 ns
=====================  =============================================  =======  ======

Every cause acts within the specification's 1 us. The times for the monitors
run from the last clock edge that reached them. The simulated figures come
from a zero-delay simulation of ``motor_io`` alone with OSCG at its nominal
frequency, timed from the event to the last output going low.

Requests that meet
------------------

===================================================  ===========================
Case                                                 Outcome
===================================================  ===========================
PWM_SHADOW written in cycle 99,999                   the boundary loads the
                                                     value from before the
                                                     write, the new value waits
                                                     for the next boundary
PWM_SHADOW written in cycle 0                        loaded at the next
                                                     boundary
KILL_CTRL.CLEAR written while ENABLE is set          BUSY, nothing changes
                                                     (FORCE included)
PWM_CTRL written with ENABLE set while               BUSY, nothing changes
CLEAR_PENDING is 1
CLEAR requested while a cause is present             latch and causes unchanged,
                                                     CLEAR_REFUSED set
A fault input falls in the cycle of the release      the latch stays set
A fault pulse ends before the release edge and the   the release goes ahead
osc domain has not yet seen it                       (ENABLE is clear at that
                                                     time)
IRQ cleared in the cycle it is raised                stays set
A sticky flag (HELD, MISSING, LATE, ERROR, INDEX,    the flag stays set
OVERRUN, FRAMING) cleared as a new event sets it
POSITION written in a cycle with a count step        the written value stands,
                                                     the step is lost
UART_DATA written with 4 bytes queued                BUSY, byte not queued
UART_DATA read with nothing received                 VALID 0, nothing taken
KILL_LIMIT written at or below INVALID_COUNT         LIMIT cause, latch set
                                                     within 155 ns
===================================================  ===========================

Resets
------

=======  ======================================================================
Domain   Effect of its reset alone
=======  ======================================================================
core     Registers, timer, PWM, encoders and UART reset, and the outputs behind
         the gate go to 0 at once. Both ADC FIFOs clear on both sides, so the
         period that starts with the reset has no sample set. A reset longer
         than about 0.5 us also sets the latch through the core clock monitor
         (cause CORE).
hram     The SPI engine stops and CS# rises. Both ADC FIFOs clear on both
         sides, and a set in flight is lost and marked MISSING at the release.
osc      The latch is set (cause RESET) and the other cause bits clear. The
         monitors restart.
=======  ======================================================================

Clock crossings
---------------

The kill logic adds the oscmon domain, the OSCG output inside
``kill_logic``. Bounds follow the rule of the clocks chapter (the shorter of
the two clock periods), with the OSCG period at its fastest (28.1 ns).

=======  =======  ==========  ================================================
From     To       Bound (ns)  Synchronizer and signals
=======  =======  ==========  ================================================
core     adc      10.0        ADC command (``cdc_fifo``, 2 entries, reset
                              handshake)
adc      core     10.0        ADC sample set (``cdc_fifo``, 2 entries, reset
                              handshake)
core     osc      20.0        core clock toggle, FORCE, limit reached, release
                              request (two-flop each)
osc      core     20.0        latch, causes, present causes, CLEAR_REFUSED,
                              request acknowledge (two-flop each, independent
                              bits)
osc      oscmon   28.1        oscillator toggle (two-flop), osc reset as the
                              oscmon reset request (``cdc_reset_sync``)
oscmon   osc      28.1        oscillator stopped (two-flop for the present
                              cause, and the asynchronous set of the latch and
                              of cause OSC)
=======  =======  ==========  ================================================

Pins without a clock enter through two-flop synchronizers: the encoder inputs
and ``uart_rx`` in the core domain, and ``fault_n`` and ``pll_lock`` in the
osc domain for the present causes. ``fault_n`` and ``pll_lock`` also set the
latch and their cause bits directly, without a synchronizer, because they
must act with the oscillator stopped. These are asynchronous sets and have no
timing bound.

The out-of-context runs of ``motor_io`` (below) reported every crossing path
at 2.9 ns or less on three seeds. Routed with every unit but the solver
(``runs/pnr-6.md``), every crossing was within its bound on four seeds. The
whole-design figures are still to be taken.

Implementation results
----------------------

Synthesis of ``motor_io`` alone with the FPGA wrappers
(``synth_ecp5 -nowidelut``), and place and route out of context
(``nextpnr-ecp5 --out-of-context``) with the core clock at 67 MHz, ``adc_clk``
at 133 MHz and ``osc_clk`` at 33.3 MHz, a third above their rates. nextpnr
takes the OSCG frequency (31 MHz) from the primitive.

=============================  ===================================
Item                           Result
=============================  ===================================
LUT4                           1,514
CCU2C                          245 (2,004 LUT4 counting two each)
TRELLIS_DPR16X4 (FIFO storage  24
in ``cdc_fifo``)
Flops                          1,252
EBR, MULT18X18D                0, 0
OSCG                           1
=============================  ===================================

The logic budget of the unit is about 2,200 LUT4. Out of context, three
placement seeds gave the following maximum frequencies after routing. nextpnr
reports setup only for this run.

====  ==========  ==========  ==========  ===========
Seed  core (MHz)  adc (MHz)   osc (MHz)   OSCG (MHz)
====  ==========  ==========  ==========  ===========
1     104.7       213.4       252.0       334.1
2     104.6       221.8       232.6       393.1
3     104.9       189.4       239.0       295.0
====  ==========  ==========  ==========  ===========

Every target is met on every seed (67, 133, 33.3 and 31 MHz). The limiting
core path runs from the carrier counter through the next-state carrier value
into the compare of a PWM leg.

The unit has been simulated alone, with Icarus (four-state) and Verilator and
with both wrapper sets, covering every feature of this chapter, each reset
alone and the kill timing above. The top-level tests for review findings R2
and S5 are not written yet, and the I/O timing of the ADC port is unchecked
until the whole design is routed with its pins.
