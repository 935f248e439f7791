# Place and route without the solver, runs 8 to 10

Runs 8 to 10 repeat run 7 (`runs/pnr-7.md`) after the timing mends of
`runs/carry-chains.md`: the MAC receiver's room test on the fill's bits, the
multiplier's rounding carry and, for run 10, the transmitter's FCS bytes
from its CRC register. The solver is still replaced by
`fpga/standin/solver.v`, so of these only the MAC changes reach the routed
design. Run 8 failed one seed; its cause was mended and runs 9 and 10 route
all four. Run 10 is on the present RTL.

```
make pnr-standin SEEDS="1 2 3 4"
make placement-standin SEED=1
make bit-standin SEED=1
```

yosys 0.69 `synth_ecp5` (`fpga/synth.ys`), nextpnr-ecp5 with `--placer
static --router router2`, four seeds side by side, router2 24 to 43 s per
seed. No ECO was used.

## Run 8, commit `1028feb`: seed 3 fails eth_rx

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 50 | 67.04 | 63.49 | 67.48 | 66.04 |
| eth_rx | 125 | 162.76 | 153.49 | 123.50 (FAIL) | 150.94 |
| eth_tx | 125 | 151.49 | 141.14 | 154.80 | 153.44 |

The worst eth_rx path on seed 3 was the domain's reset, not receiver logic:

```
clk-to-q 0.46  u_rst_eth_rx.chain_TRELLIS_FF_DI.Q
routing  1.71  (62,28) -> (73,18)  u_rst_eth_rx.chain_TRELLIS_FF_DI_Q_LUT4_D.D
logic    0.21  (the inverter)
routing  5.36  (73,18) -> (63,16)  u_eth.rx_link.side_a.up_TRELLIS_FF_Q_DI_LUT4_Z_B_TRELLIS_FF_Q.LSR
setup    0.36  8.10 ns, 1.02 ns logic, 7.07 ns routing
```

yosys maps only active-high set and reset onto the ECP5 flip-flop, so each
active-low domain reset got one inverter LUT, whose output fanned out to the
LSR of every flop in the domain. Run 7's eth_tx minimum (128.73 MHz on seed
3) was the same kind of path. `pnr-seeds` also printed run 7's crossing and
kill-path figures for the failed seed, because the failed run left the old
report files in place; `pnr` now deletes them first.

## Mend

`cdc_reset_sync` holds "in reset" high in its flops and gives `rst_out_n`
as the complement of the last one (`476c52c`). After flattening the
complement cancels the flops' inversion, so the last synchronizer flop
drives the LSR nets with no LUT. `make check-equiv` proves the new
synchronizer's output equal to the old one's from a cycle in reset (yosys
miter, `sat -tempinduct`), and a copy that shifts in the wrong value fails.
`make reset-check` passes with its 24 waivers.

## Run 9, commit `476c52c`: every clock met on four seeds

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| core | 50 | 65.02 | 66.97 | 68.70 | 69.35 |
| eth_rx | 125 | 156.01 | 136.93 | 158.28 | 153.30 |
| eth_tx | 125 | 138.01 | 135.34 | 159.39 | 162.50 |

Every crossing was within its bound and the kill path routed in 10.61 to
12.36 ns. The worst eth_tx path on seeds 1 and 3 was still the transmitter's
reset net, now straight from the synchronizer flop to the LSR pins (seed 1:
0.82 ns logic, 6.43 ns routing), so its delay is the net's fan-out. The MAC
then missed its out-of-context eth_tx target on seed 2, which led to the
FCS change of `0d78b62` (`runs/carry-chains.md`).

## Run 10, commit `0d78b62`: the present RTL, every clock met on four seeds

| Resource | Run 7 | Run 10 | Device |
| --- | --- | --- | --- |
| TRELLIS_COMB | 12,296 | 12,323 | 83,640 (14%) |
| TRELLIS_FF | 6,321 | 6,322 | 83,640 (7%) |
| DP16KD | 25 | 25 | 208 |
| MULT18X18D | 4 | 4 | 156 |
| TRELLIS_RAMW | 101 | 101 | 10,455 |
| TRELLIS_IO | 80 | 80 | 365 |

Routed Fmax in MHz:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 7 |
| --- | --- | --- | --- | --- | --- | --- |
| core | 50 | 66.48 | 65.60 | 69.53 | 69.80 | 64.71 to 69.63 |
| hram | 100 | 126.77 | 124.50 | 115.59 | 120.19 | 106.87 to 123.84 |
| eth_tx | 125 | 158.40 | 160.90 | 150.58 | 167.31 | 128.73 to 160.80 |
| eth_rx | 125 | 184.40 | 165.59 | 175.19 | 160.18 | 157.65 to 173.19 |
| usb | 60 | 70.58 | 81.35 | 79.53 | 81.73 | 73.93 to 81.06 |
| osc | 25 | 222.42 | 222.22 | 223.02 | 255.56 | 192.49 to 240.91 |
| oscmon | 36 | 406.01 | 309.60 | 367.92 | 348.43 | 281.29 to 324.57 |

The lowest margins are core on seed 2 (31%), usb on seed 1 (18%) and eth_tx
on seed 3 (20%). The usb path on seed 1 runs from the host command FIFO's
handshake to the address of the trace read FIFO's block RAM, 2.52 ns of
logic and 11.65 ns of routing, across the die between the host bridge and
the trace unit. The transmitter's reset net is the worst eth_tx path on seed
3 (0.82 ns logic, 5.82 ns routing); on the other seeds it is the TXD output
logic (seed 1) and the commit pointer's gray decode (seeds 2 and 4). The
worst eth_rx paths are the byte count into the event toggles (seed 1), the
released pointer into the room test's subtraction (seeds 2 and 4) and the
station address into the address match (seed 3).

## Crossings, hold screen and kill path

`fpga/check_crossings.py` found every crossing of `doc/clocks.rst` within
its bound on all four seeds of run 10. The largest against their bounds:

| Crossing | Bound | Seeds 1 to 4, worst routed delay |
| --- | --- | --- |
| osc to eth_tx | 8.0 | 3.205 to 4.203 ns |
| hram to hram90 | 2.5 | 1.303 ns |
| osc to eth_rx | 8.0 | 2.756 to 3.810 ns |
| hram to core | 10.0 | 2.884 to 4.133 ns |
| core to eth_rx | 8.0 | 2.192 to 2.916 ns |
| eth_tx to core | 8.0 | 2.122 to 2.808 ns |

The shortest same-clock arrival is 0.465 to 1.085 ns on every clock and
seed, a block RAM pin fed straight from a flop at the low end. nextpnr-ecp5
checks no hold time, so this is a screen only.

| Seed | Pins to latch | Latch to pads | Routed total |
| --- | --- | --- | --- |
| 1 | 5.134 ns | 6.634 ns (`pwm_h[1]`) | 11.768 ns |
| 2 | 5.110 ns | 6.415 ns (`pwm_h[3]`) | 11.525 ns |
| 3 | 4.942 ns | 6.510 ns (`pwm_h[4]`) | 11.452 ns |
| 4 | 5.088 ns | 5.943 ns (`pwm_l[1]`) | 11.031 ns |

The placement picture (`runs/pnr-8-placement.png`) is run 10, seed 1: the
CPU complex in green, the trace unit in orange, the MAC in purple and the
host bridge in blue. `make bit-standin SEED=1` packed seed 1 into a
compressed bitstream of 532,438 bytes, which was not loaded on a board.

## Not checked

The TXE# pad to WR# register delay that run 7 gave was not read in these
runs. As in run 7, the solver is absent and the device is 14% full, so these
margins are an upper bound, and the three hard places of the requirements
are not covered. The multiplier change is inside the solver and has
out-of-context figures only (`runs/carry-chains.md`). The whole design was
synthesized and packed (`make pack`) but not placed, because it does not
route at that size (`runs/pnr-4.md`, `runs/pnr-5.md`).
