Clocks and resets
=================

One 25 MHz oscillator feeds the PLL, which makes the core, HyperRAM and RGMII
transmit clocks. Two clocks come from outside: the PHY's receive clock and the
USB FIFO's CLKOUT. Every clock has its own domain and its own reset
synchronizer, and every signal that passes between two domains goes through
one of the synchronizers listed under `Clock crossings`_.

Clocks
------

.. clock-table

=======  ==================================  ======  ====================  ===============================================
Domain   Net                                 MHz     Source                Contents
=======  ==================================  ======  ====================  ===============================================
osc      ``osc_clk``                         25      oscillator pin        reset sequencing, kill logic, monitors
core     ``clk_core``                        50      PLL CLKOP             solver, CPU complex, register bus, trace packer
hram     ``clk_hram``                        100     PLL CLKOS             HyperRAM controller, ADC SPI engine
hram90   ``clk_hram90``                      100     PLL CLKOS2, 90 deg    HyperRAM clock output cells only
eth_tx   ``clk_eth_tx``                      125     PLL CLKOS3            RGMII transmit
eth_rx   ``rgmii_rxc``                       125     PHY RXC pin           RGMII receive
usb      ``usb_clk``                         60      USB FIFO CLKOUT pin   host bridge, USB side
oscmon   ``u_cpu.u_motor.kill.monitor_clk``  36      OSCG, DIV 10          oscillator monitor of the kill logic
=======  ==================================  ======  ====================  ===============================================

The kill logic's oscillator monitor runs on the device's internal oscillator
(OSCG), 310 MHz divided by 10. Its constraint of 36 MHz is the nominal 31 MHz
plus a tolerance of 15%, which is an assumed figure.

The PLL (``rtl/wrap/fpga/pll.v``) runs its VCO at 500 MHz. With CLKOP as
feedback, the VCO is 25 MHz x CLKFB_DIV 2 x CLKOP_DIV 10. The output dividers
are 10, 5, 5 and 4. The phase of an output is set in whole VCO cycles (2 ns,
CPHASE) and eighths of one (0.25 ns, FPHASE). CLKOS2 is one VCO cycle and two
eighths (2.5 ns) behind CLKOS, which is 90 degrees at 100 MHz.

Every clock is constrained in ``fpga/turini.lpf``: the three pins with
``FREQUENCY PORT`` and the four PLL outputs with ``FREQUENCY NET``. nextpnr
fails the run when a clock misses its frequency.

In simulation and in the ASIC build the PLL is the behavioral model in
``rtl/wrap/asic/pll.v``. It measures the reference period, runs the four clocks
from it, and raises ``lock`` after 32 steady reference periods. It drops
``lock`` when the reference stops for more than 2.5 periods and keeps the
outputs running at the last period, as a free-running VCO would. The model
follows the reference frequency but not its phase. Its delays are fractions
of the measured period, so it works at any time unit with a precision of 1 ps
or finer.

Resets
------

Each domain has a reset synchronizer (``cdc_reset_sync``) of two flops. Its
request asserts the domain reset at once and releases it on the second edge
of the domain's own clock, so the release is timed like any other path in the
domain. Its flops hold the reset state high, so the last one drives the
domain's flop resets without an inverter between. A domain whose clock is
stopped stays in reset until the clock runs.

=======  ================================================================
Domain   Reset request
=======  ================================================================
osc      board reset pin ``board_rst_n``
core     PLL not ready
hram     PLL not ready
hram90   PLL not ready
eth_tx   PLL not ready
eth_rx   osc reset, or the MAC holding the PHY in reset
usb      osc reset
=======  ================================================================

"PLL not ready" is an osc flop. It clears as soon as ``lock`` falls and sets
after ``lock`` has been high for 256 oscillator cycles (10.24 us), so the four
PLL domains leave reset together on a settled clock.

``RESET_CAUSE`` (see the interface chapter) records each domain leaving reset.
The core sees each other domain's reset through a ``cdc_reset_sync`` of its own,
and a rising edge of that copy sets the domain's bit.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A domain resets alone when its own request fires: the PHY held in reset takes
eth_rx down, and a lock loss takes the four PLL domains down together while
osc, eth_rx and usb keep running. A testbench reaches every domain alone by
forcing the ``rst_in_n`` input of its synchronizer (``u_rst_<domain>``) low.

Every crossing follows three rules when one of its sides resets:

1. Both sides go down, each on its own clock. A reset handshake
   (``cdc_handshake``) passes each side's reset to the other through two-flop
   synchronizers. The side that is not in reset drops its ready flag on its
   own clock edge and clears its FIFO pointers only while the other side is
   known to be down, so its logic never sees the crossing change between its
   clock edges.
2. Data in flight is discarded. Where the protocol carries a marker, the loss
   is marked: a loss packet in the trace, the dropped-frame counter in the MAC,
   the ``RESET`` status or no response at the host port.
3. No port accepts a transfer while the logic behind it is in reset. Each side
   holds its ready low until both sides are out of reset and the handshake
   has completed.

A reset shorter than a crossing's synchronizers must still reach the other
side. The MAC's core side therefore takes the eth_rx and eth_tx resets
through a ``cdc_reset_sync`` of its own, which asserts with the reset, and
keeps the crossing down until the reset handshake has seen the other side
(see the Ethernet chapter). The routed delay of each copy is bounded by the
eth clock period in the table below, the shortest that an eth reset can
last.

=======  =================================================================
Domain   Effect of its reset alone
=======  =================================================================
core     Register bus, solver, CPU complex and system registers reset. A
         host frame in flight answers ``RESET``. The trace write FIFO and
         the MAC frame buffers clear on both sides, with a trace loss packet
         and the frames counted as dropped.
hram     HyperRAM controller and ADC engine reset. The trace FIFOs clear on
         both sides and a loss packet follows. The ADC sample FIFO clears
         and the period's samples are flagged missing.
hram90   Resets only with hram, because both take the same request.
eth_tx   TX frame buffer clears on both sides. The frame being sent is cut
         short and counted as dropped.
eth_rx   RX frame buffer clears on both sides. A partly received frame is
         dropped and counted.
usb      Host bridge USB side resets. A frame in flight is lost without a
         response, and its register transfer, if already on the bus, still
         completes on the core side. The trace read FIFO clears on both
         sides, and the readout sends a loss marker first.
=======  =================================================================

Reset assertion across domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset asserts at any point of a reading clock's cycle, so a register that
it clears must never be read by a flop that keeps running. The rule is this:
when a reset R clears a flop F asynchronously, every flop G that F reaches
through combinational logic must be held in reset whenever R is asserted, or
R must assert only on edges of G's clock. A flop without a reset passes the
value on to the flops of its own clock that it feeds, and a memory counts as
such a flop. The designated readers of an asynchronous signal are exempt:
the first flop of a one-bit ``cdc_sync2``. A multi-bit ``cdc_sync2`` is not,
because an asynchronous clear moves several of its bits at once.

``cdc_fifo`` meets the rule because it clears a side's pointers on that
side's clock, and only while the other side is known to be down. A domain's
own reset into its own flops meets it trivially.

``make reset-check`` checks the rule on the whole design. It runs
``fpga/check_resets.py``, a companion of ``fpga/check_crossings.py`` that
reads the netlist before technology mapping instead of the routed design. It
elaborates ``turini_top`` in yosys (``proc``, ``flatten``,
``opt_clean``, ``memory_collect``) with every wrapper as a black box that
the script models by the behaviour described below, and it treats each
reset net as a logic function of its requests. Each flop with an
asynchronous reset takes its reset value whenever that reset is asserted,
and otherwise a free clocked value. The request of every domain synchronizer
(``u_rst_<domain>``) is free as well, because each domain must be able to
reset alone. A ``cdc_reset_sync`` output is taken to assert with its input
and to release only on its own clock, as its header says. The script fails
on every finding that the table below does not waive, on a waiver that
matches nothing, and on any netlist it cannot model (an unknown cell or
wrapper, a clock missing from the clock table, a reset cone with more than
16 inputs). Its report gives, for each finding, the cleared register and its
reset, each reading register with the data register or memory port on the
way, and the requests that assert the reset, and it is kept in
``$(BUILD)/static/resets/findings.txt``. The check runs in about 15 seconds.

.. reset-waiver-table

================================================  ==========================================  ==========================================================
Cleared register                                  Reader                                      Reason
================================================  ==========================================  ==========================================================
``u_up_*.chain``                                  ``u_sys.*``                                 Domain state copies. ``sys_regs`` acts only on their rise,
                                                                                              which is on the core clock.
``u_sys.core_up``                                 ``u_sys.held_rise``                         Either sampled value gives one of the two legal orders of
                                                                                              the core reset and a domain exit.
``u_eth.*_reset_view.chain``                      ``u_eth.*_reset_held``                      One-flop synchronizer of the eth reset copy by design,
                                                                                              with one reader and a core cycle to settle.
``u_eth.*``                                       ``u_eth.*level_sync.stage1``                Two independent levels in one two-flop synchronizer.
``u_eth.station``                                 ``u_eth.transmitter.*``                     Quasi-static setting, taken only while the transmitter is
                                                                                              disabled.
``u_eth.pause_quanta``                            ``u_eth.transmitter.*``                     Quasi-static setting, taken only while the transmitter is
                                                                                              disabled.
``u_cpu.u_motor.*``                               ``u_cpu.u_motor.kill.*_sync.stage1``        Independent flags, each a one-bit synchronizer of its own
                                                                                              in a shared ``cdc_sync2``.
``u_cpu.u_motor.kill.*``                          ``u_cpu.u_motor.kill.cause_*``              The osc reset clears every cause bit on the osc clock too,
                                                                                              so a bit that misses the first edge clears on the next.
``u_rst_osc.chain``                               ``u_cpu.u_motor.kill.cause_*``              The same synchronous clear of the cause bits.
================================================  ==========================================  ==========================================================

Wrappers are modelled as follows. A memory wrapper is a register on its
clock from every input to its read data, and ``mem_dist`` adds a
combinational path from the read address. ``mem_sdp_2clk`` stores on
``wclk`` and reads on ``rclk``. The clock gate and the timer divider pass
their clock through, the gate's ``gce`` is a register of ``enable_next``,
and the divider's ``tce`` is a register cleared by its ``rst_n``. The PLL's
``lock`` is an input that can change at any time.

Clock crossings
---------------

Every pair of domains that exchanges signals is listed below with the
synchronizers it uses and the bound on its routed delay. The bound is the
shorter of the two clock periods, which keeps a gray pointer's bits within one
source cycle of each other and lets handshake data settle before its
synchronized flag is seen. The one exception is hram to hram90. The two clocks
come from one VCO, so the clock enable of the HyperRAM clock is a timed
transfer with 2.5 ns between the launching and the capturing edge.

.. crossing-table

=======  =======  ==========  ==============================================================
From     To       Bound (ns)  Synchronizer and signals
=======  =======  ==========  ==============================================================
osc      core     20.0        reset request (reset sync), kill latch, causes, present causes,
                              release acknowledge (two-flop)
osc      hram     10.0        reset request (reset sync)
osc      hram90   10.0        reset request (reset sync)
osc      eth_tx   8.0         reset request (reset sync)
osc      eth_rx   8.0         reset request (reset sync)
osc      usb      16.6        reset request (reset sync)
core     osc      20.0        core clock toggle, FORCE, limit reached and release request for
                              the kill logic (two-flop)
osc      oscmon   28.1        oscillator toggle (two-flop), reset request (reset sync)
oscmon   osc      28.1        oscillator stopped (two-flop, asynchronous set of the kill latch)
core     hram     10.0        trace write FIFO, ADC control (gray FIFO), trace readout enable
                              (two-flop), reset handshake
hram     core     10.0        trace write FIFO read pointer (gray), memory ready (two-flop),
                              ADC samples (gray FIFO), domain state (reset sync)
hram     hram90   2.5         HyperRAM clock enable (phase-related, timed)
hram     usb      10.0        trace readout (gray FIFO), reset handshake
usb      hram     10.0        trace readout (gray FIFO), reset handshake
core     eth_tx   8.0         TX buffer write pointer (gray), buffer data read behind the
                              pointer, event toggles and levels (two-flop), quasi-static
                              settings, reset handshake
eth_tx   core     8.0         TX buffer read pointer (gray), event toggles (two-flop), domain
                              state and the MAC's reset copy (reset sync), reset handshake
core     eth_rx   8.0         RX buffer read pointer (gray), quasi-static settings, PHY reset
                              as reset request, reset handshake
eth_rx   core     8.0         RX buffer write pointer (gray), buffer data read behind the
                              pointer, event toggles (two-flop), domain state and the MAC's
                              reset copy (reset sync), reset handshake
eth_rx   eth_tx   8.0         PAUSE quanta (gray FIFO), XOFF (two-flop), FIFO handshake
eth_tx   eth_rx   8.0         PAUSE quanta FIFO read pointer and handshake
core     usb      16.6        host bridge response FIFO (gray FIFO), reset handshake, trace
                              readout enable (two-flop)
usb      core     16.6        host bridge request FIFO (gray FIFO), domain state (reset sync)
=======  =======  ==========  ==============================================================

nextpnr treats every crossing as unrelated and never fails on one, and
``set_false_path`` has no effect in it, so the bound is checked after routing
by ``fpga/check_crossings.py``. ``make pnr`` runs it on the report that
nextpnr writes with ``--report`` and ``--detailed-timing-report``. For every
pair of domains the script takes nextpnr's worst path (clock-to-out, logic,
routing and setup) and compares it with the bound above. It fails when a
crossing exceeds its bound, when a pair of domains exchanges signals but is
missing from this table, when a pair has crossing nets but no reported path,
and when a clock misses its frequency. It reads the two tables of this chapter
directly, so the bounds are kept here only.

The whole design has not routed yet. ``make pnr-standin`` routes every unit
but the solver, which a register-window stand-in replaces, and there every
crossing was within its bound on four seeds (``runs/pnr-6.md``). The largest
were hram to core at 5.16 ns against 10 and eth_rx to core at 4.67 ns
against 8. osc to hram90 had no path in that design.

Wrappers across the builds
--------------------------

The FPGA and ASIC wrappers must give identical cycle-stamped traces.
``make wrap-equiv`` runs the same stimulus through both sets and compares the
outputs cycle by cycle.

A read that meets a write to the same address is undefined in the memory
wrappers. The ASIC model returns X, and the FPGA block RAM is built with
``no_rw_check`` so that yosys adds no bypass logic around it. A design must
never make such an access, and the equivalence run avoids it.
``make wrap-map`` synthesizes each FPGA memory wrapper at a few sizes and fails
unless it maps to the expected block RAMs with no flops and at most 8 LUTs.

The clock gate takes its enable one cycle ahead in both builds. The ASIC gate
registers it and passes the clock through a latch and an AND gate, and the FPGA
gate registers it into a clock enable. Neither holds a defined state before
its first clock edge, so the flops behind a gate must take a reset.

The timer divider counts the same way in both builds. The FPGA build pulses
``tce`` for one core cycle in ``RATIO``. The ASIC build passes that same core
pulse through a latch gate, so ``tclk`` rises on exactly the core edge at which
the FPGA build samples ``tce``. A divider built from a flop would rise one
core edge earlier, and in zero-delay simulation its flops would read core
signals after that edge rather than before it.

The DDR output cell registers both halves on the rising edge and drives the
rising half while the clock is high. The DDR input cell samples on both edges
and presents a rising sample together with the falling sample that followed
it, one clock later. The ECP5 cell models in ``rtl/wrap/fpga/sim`` are written
to this timing. It has not been measured on a board.
