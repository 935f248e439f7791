# Place and route without the solver, run 7

Run 7 repeats run 6 (`runs/pnr-6.md`) on commit `fa732b7`, which carries the
RTL mends of this round: the lane port selects and the stop of lanes and
slices, the filler ECC check, the slice token of the period controller, one
PAUSE per XOFF change, the trace FIFO ends reset on their own clocks, the
loss count behind a held packet, the solver event queue and RUN_START after
a back-to-back start, and every memory-like array through the wrappers. The
solver is still replaced by `fpga/standin/solver.v`, so of these only the
changes outside the solver reach the routed design.

```
make pnr-standin SEEDS="1 2 3 4"
make placement-standin SEED=1
make bit-standin SEED=1
```

yosys 0.69 `synth_ecp5` (`fpga/synth.ys`), nextpnr-ecp5 with `--placer
static --router router2`, four seeds side by side. Router2 took about 30 s
per seed. The placement picture (`runs/pnr-7-placement.png`) is seed 1: the
CPU complex in green, the trace unit in orange, the MAC in purple and the
host bridge in blue. `make bit-standin SEED=1` packed seed 1 into a
compressed bitstream of 532,250 bytes, which was not loaded on a board.

| Resource | Run 6c | Run 7 | Device |
| --- | --- | --- | --- |
| TRELLIS_COMB | 11,645 | 12,296 | 83,640 (15%) |
| TRELLIS_FF | 6,198 | 6,321 | 83,640 (8%) |
| DP16KD | 25 | 25 | 208 |
| MULT18X18D | 4 | 4 | 156 |
| TRELLIS_RAMW | 86 | 101 | 10,455 |
| TRELLIS_IO | 80 | 80 | 365 |

The logic grew by 651 cells, mostly the trace packer's event queue and
per-source loss counts and the wrapped FIFO storage. The LUT RAM count rose
because the host bridge's buffers and the clock-crossing FIFOs now map to
LUT RAM inside `mem_dist` and `mem_sdp_2clk` instead of flops and inferred
LUT RAM.

## Clocks

Routed Fmax in MHz. Every clock meets its constraint on every seed.

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 6c |
| --- | --- | --- | --- | --- | --- | --- |
| core | 50 | 69.63 | 65.96 | 64.71 | 66.12 | 61.60 to 65.75 |
| hram | 100 | 106.87 | 113.62 | 119.66 | 123.84 | 108.59 to 124.53 |
| eth_tx | 125 | 147.25 | 160.80 | 128.73 | 147.62 | 138.95 to 154.49 |
| eth_rx | 125 | 173.19 | 158.73 | 157.65 | 161.92 | 152.84 to 178.06 |
| usb | 60 | 78.33 | 73.93 | 81.06 | 74.62 | 74.60 to 88.45 |
| osc | 25 | 192.49 | 226.30 | 240.91 | 206.14 | |
| oscmon | 36 | 322.48 | 281.29 | 324.57 | 319.49 | |

eth_tx has 3% to spare on seed 3. Its worst path there is the reset of the
transmitter, not logic that changed:

```
clk-to-q 0.46  u_rst_eth_tx.chain_TRELLIS_FF_DI.Q
routing  2.35  -> u_rst_eth_tx.chain_TRELLIS_FF_DI_Q_LUT4_D.D
logic    0.21
routing  4.39  -> u_eth.transmitter.header_taken_TRELLIS_FF_CE.LSR
setup    0.36  7.77 ns, 1.02 ns logic, 6.74 ns routing
```

The reset net reaches every eth_tx flop's LSR, and its routing delay is the
fan-out. Out of context the MAC's eth_tx reaches 171.7 to 186.4 MHz
(`make mac-ooc`, commit `d907834`).

## Crossings, hold screen and kill path

`fpga/check_crossings.py` found every crossing of `doc/clocks.rst` within
its bound on all four seeds. The largest against their bounds:

| Crossing | Bound | Seeds 1 to 4, worst routed delay |
| --- | --- | --- |
| hram to hram90 | 2.5 | 1.174 to 2.094 ns (1.174 to 1.376 in run 6b) |
| hram to core | 10.0 | 4.999 to 5.398 ns |
| usb to core | 16.6 | 3.721 to 4.837 ns |
| eth_tx to core | 8.0 | 3.718 to 4.303 ns |
| eth_rx to core | 8.0 | 3.409 to 4.231 ns |

The shortest same-clock arrival is 0.465 to 0.747 ns on every clock and
seed, a block RAM or LUT RAM pin fed straight from a flop at the low end.
nextpnr-ecp5 checks no hold time, so this is a screen only.

| Seed | Pins to latch | Latch to pads | Routed total |
| --- | --- | --- | --- |
| 1 | 5.043 ns | 6.211 ns (`pwm_l[5]`) | 11.254 ns |
| 2 | 5.106 ns | 5.963 ns (`pwm_h[0]`) | 11.069 ns |
| 3 | 5.293 ns | 5.924 ns (`pwm_l[1]`) | 11.217 ns |
| 4 | 5.161 ns | 6.309 ns (`pwm_h[0]`) | 11.470 ns |

TXE# pad to the WR# output register took 6.937 to 8.416 ns, inside the
9.5 ns budget of `doc/host.rst`.

## Not checked

As in run 6, the solver is absent and the device is 15% full, so these
margins are an upper bound, and the three hard places of the requirements
are not covered. The mends inside the solver (lanes, slices, sequencer,
refactorization engine) have out-of-context figures only, recorded in the
README. The whole design was synthesized and packed (72,604 logic cells,
86%, `make pack` in CI at `fa732b7`) but not placed, because it does not
route at that size (`runs/pnr-4.md`, `runs/pnr-5.md`).
