# Carry chains in series: the MAC's receive room test and the FP32 multiplier

`make mac-ooc` failed on seed 1 at `0acdf76`: eth_rx reached 164.96 MHz
against the 167 MHz that leaves a third of margin over 125 MHz. The same
command passed at `25f74b9`, before the PAUSE FIFO's storage moved into
`mem_sdp_2clk`. This record gives the runs that found the cause, the mend,
the same kind of path in `fp_mul`, the transmitter's FCS path that a later
netlist change exposed, and every unit's out-of-context timing after the
mends.

yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--out-of-context`
on the LFE5U-85F (CABGA554, speed 7), eth clocks at 167 MHz and core at
67 MHz (`fpga/ooc/mac/mac_clocks.py`).

## The miss

| Commit | Seed | eth_rx | eth_tx | core |
| --- | --- | --- | --- | --- |
| `25f74b9` | 1 | 181.55 | 167.70 | 126.12 |
| `0acdf76` | 1 | 164.96 (FAIL) | 170.97 | 126.06 |
| `0acdf76` | 2 | 189.72 | 178.25 | 133.67 |
| `0acdf76` | 3 | 175.75 | 184.60 | 118.05 |
| `0acdf76` | 4 | 175.04 | 178.57 | 134.48 |

The RTL of eth_rx did not change between the two commits. The wrapper
changed the netlist and so the placement, and the worst eth_rx path on seed
1 at `0acdf76` ran from the released pointer's synchronizer through the fill
subtraction and the compare with 1022 (`eth_rx.v` line 180, `room <=
(write_pos - release_bin) < 11'd1022`), two carry chains in series:

```
clk-to-q 0.46  0.46  receiver.release_sync.stage2 ... .Q
routing  1.33  1.79  (56,14) -> (44,14)
logic    0.40  2.19  CCU2C (eth_rx.v:180.29-180.52, the subtraction)
...
logic    0.38  2.70  CCU2C .F
routing  1.00  3.70  (45,14) -> (44,15)
logic    0.40  4.10  CCU2C (eth_rx.v:180.28-180.64, the compare)
...
6.06 ns, 3.57 ns of it routing, against 5.99 ns
```

The path met at `25f74b9` only because placement put the two chains close
together. The margin depended on placement, not on the logic.

## First try, which failed

`release_back`, a register holding the released pointer less two, was
loaded from the gray decode beside `release_bin`, and the room test became
one subtraction, `write_pos - release_back`, tested on its bits. That moved
the decode into the same path: yosys maps the eleven gray-to-binary parities
as a chain of seven LUT levels, and the subtraction's chain followed it.

```
seed 1: eth_rx 145.29 MHz (FAIL), 6.88 ns: 7 LUT levels (gray decode), then CCU2C
seed 2: eth_rx 131.22 MHz (FAIL)
```

## Mend

The fill is below 1022 exactly when bit 10 of the 11-bit difference is clear
and bits 9:1 are not all ones. The test is written on those bits (`8caebe2`),
so two LUT levels follow the subtraction's chain and no second chain. An
exhaustive check of the identity over the 2,048 values of the difference
passed, and `make check-equiv` proves the new eth_rx equal to the one at
`0acdf76` with yosys `equiv_make`, `equiv_simple -seq 2` and `equiv_induct
-seq 2` (every register paired by name, every `$equiv` cell proved). The
same check with bits 9:1 compared to `9'h1FE` instead reports an unproven
cell.

| `make mac-ooc`, `8caebe2` | eth_rx | eth_tx | core | longest crossing |
| --- | --- | --- | --- | --- |
| seed 1 | 201.61 | 192.05 | 125.57 | 2.23 ns |
| seed 2 | 186.43 | 169.81 | 135.35 | 1.89 ns |
| seed 3 | 193.72 | 179.63 | 134.10 | 1.93 ns |
| seed 4 | 189.43 | 172.53 | 138.29 | 1.63 ns |

`mac-ooc: PASS on seeds 1 2 3 4`. Synthesis went from 1,717 LUT4 and 318
CCU2C to 1,713 and 313. The eth_tx path that limits on seed 2 has six LUT
levels and no carry chain (5.89 ns, 4.18 ns routing).

## The same kind of path in fp_mul

The refactorization engine met 67 MHz by 0.01 MHz on seed 1 at `fa732b7`.
Its worst path, and the vector slice's on seed 1, ran through the last stage
of `fp_mul`: four LUT levels to `round_up`, the 24-bit rounding increment,
the exponent adjust fed by the increment's carry out, and the range
compares, three chains in series:

```
clk-to-q 0.46  u_mul_b.s2_product
logic    4 x 0.21        sticky, guard, round_up
logic    0.40 + 11 x 0.06 + 0.38   rounded (fp_mul.v:74)
routing  1.89
logic    0.40, 0.38      exponent adjust
logic    0.40, 0.38      range compare
logic    5 x 0.21        flush select, y LSR
14.92 ns against 14.93 ns (67.01 MHz)
```

At `1028feb` the carry out is `round_up` and an all-ones test of the
significand, the exponent plus the normalization shift is summed from
registers while the significand rounds, and the range tests (`<= 0`,
`>= 255`, signed in ten bits) take the late carry on bits. `make
check-equiv` proves the new `fp_mul` equal to the one at `0acdf76`, and
rejects a copy whose zero test is changed. `make fp-soak` compared 100
million random operand pairs with the model with the clock enable dropped
now and then: 0 mismatches. `tests/test_fp_rtl.py` passed.

## The transmitter's FCS path

The reset synchronizer change of `476c52c` (`runs/pnr-8.md`) changed the
MAC's netlist again, and `make mac-ooc` then failed eth_tx on seed 2:

| `476c52c` | eth_rx | eth_tx | core |
| --- | --- | --- | --- |
| seed 1 | 181.00 | 169.06 | 121.34 |
| seed 2 | 198.45 | 166.78 (FAIL) | 129.79 |
| seed 3 | 197.43 | 180.90 | 128.97 |
| seed 4 | 194.36 | 178.92 | 132.52 |

On every seed the worst eth_tx path started at `out_byte` (the flops that
feed the TXD output register) and ran six or seven LUT levels back into the
transmit state machine, 1.7 to 1.9 ns of logic and 3.7 to 4.1 ns of
routing. `out_byte` feeds the CRC byte update, and in the first FCS cycle
`out_byte` took `~crc_next[7:0]`, so the update and the FCS select lay in
one cycle. The same path left eth_tx 167.70 MHz on seed 1 at `25f74b9`.

At `0d78b62` the CRC register takes the last body byte whole in the first
FCS cycle and shifts right by a byte after it, and the TXD output register
takes the FCS bytes from the CRC register under a registered `fcs_out`
flag. `make mac-wire` runs nine cases on the transmitter of `baed317` and on
the new one and finds every frame equal in bytes and in start and end
cycle. The register contents differ in the FCS cycles, so `make
check-equiv` does not cover this change.

| `make mac-ooc`, `0d78b62` | eth_rx | eth_tx | core | longest crossing |
| --- | --- | --- | --- | --- |
| seed 1 | 176.99 | 188.47 | 112.84 | 1.64 ns |
| seed 2 | 197.36 | 204.54 | 127.24 | 1.76 ns |
| seed 3 | 187.51 | 189.61 | 115.27 | 2.17 ns |
| seed 4 | 179.66 | 185.46 | 119.56 | 1.78 ns |

The MAC synthesizes to 1,663 LUT4 and 313 CCU2C (1,713 and 313 at
`8caebe2`). `make mac-test` and `make mac-test-long` pass 13 of 13 cases
and `make mac-planted` catches 51 of 51, with `tx_fcs_plain`,
`tx_crc_fold_lost` and `rx_room_late` moved to the new lines.

## Every unit out of context after the mends

Each target's constraints and seeds are those of its make target. The MAC
is at `0d78b62`; every other unit at `476c52c`, whose RTL of those units is
the present one.

| Target | Clock, target | Before (`fa732b7` or `0acdf76`) | After |
| --- | --- | --- | --- |
| `mac-ooc` | eth_rx 167 | 164.96, 189.72, 175.75, 175.04 | 176.99, 197.36, 187.51, 179.66 |
| `mac-ooc` | eth_tx 167 | 170.97, 178.25, 184.60, 178.57 | 188.47, 204.54, 189.61, 185.46 |
| `mac-ooc` | core 67 | 126.06, 133.67, 118.05, 134.48 | 112.84, 127.24, 115.27, 119.56 |
| `ooc-refactor` | core 67 | 67.01, 68.27 | 72.88, 71.84 |
| `ooc-vec`, slice | core 67 | 70.67, 73.27 | 78.65, 78.35 |
| `ooc-vec`, sequencer | core 67 | 68.53, 69.67 | 68.53, 69.67 (no `fp_mul`, same netlist) |
| `ooc-lane` | core 67 | 79.47 | 86.05 |
| `ooc-cpu` | core 67 | 90.20, 84.49 | 90.20, 84.49 |
| `motor-ooc` | core 67 | 104.66, 103.94, 99.03 | 111.07, 109.35, 106.06 |
| `motor-ooc` | adc 133 | 224.42, 220.60, 211.55 | 204.79, 219.64, 205.63 |
| `motor-ooc` | osc 33 | 243.78, 279.96, 228.52 | 267.24, 280.50, 312.99 |
| `trace-ooc` | hram 133, core 67, usb 80 | | hram 153.07, 154.18; core 77.35, 87.88; usb 104.92, 113.39 |
| `host-ooc` | usb 80, core 67 | | usb 159.80, 148.37, 132.77, 147.56; core 182.98, 173.76, 151.75, 160.67 |
| `ooc-fp` (adder) | core 67 | | 88.50, 89.21 |

The before figures of the CPU and motor I/O are from `8caebe2`, whose RTL of
those units is that of `fa732b7`. Every target passes on every seed it runs.
The engine's worst paths are now the entry queue read into its head (seed
1) and the adder's add and normalize (seed 2). The slice's are the clamp's
compare of the adder output with the lower bound (seed 1, one carry chain)
and the multiplier's partial products (seed 2, no carry chain).

The sequencer is the thinnest unit, 2.3% above 67 MHz on seed 1. Its worst
path has three carry chains and 9.7 ns of its 14.59 ns in routing. Its RTL
did not change in this round, and the README's status table gives its margin.

`trace-ooc` prints the last seven timing lines of each log, which leaves out
the final usb_clk figure; the figures above are read from the logs.

## Release checks on the present RTL

Run at `b83d750` (RTL as at `0d78b62`) with `make release` over every step
but the full-size place and route, which does not route (`runs/pnr-5.md`),
and the steps already run above (out-of-context timing, the stand-in
layout, `mac-test`, `mac-test-long`, `mac-planted`):

| Step | Result |
| --- | --- |
| `tb-full` | `full_n8m4h36`, 4 iterations of 6,147 words, 56,116 checks, 0 mismatches |
| `tb-refactor-full` | 456,605 cycles, 26,196 words compared, 0 mismatches |
| `tb-period-loop-long`, `tb-period-loop-margin` | 25,197 and 8,820 checks, 0 errors |
| `tb-refctl-full`, `tb-period-rho-full` | 25,785 and 60,029 checks, 0 errors |
| planted runs | top-level faults 8 of 8, refactorization control 10 of 10, top-level refactorization control 100 of 101 (the listed equivalent fault, so the step reports FAIL as before), periodic rho 17 of 17, period loop 10 of 10, period reference 9 design, 6 stimulus and 6 case faults, CPU 45, motor I/O 30, trace 53, coverage cases 22 |
| `model` | trace ring 1,021,830 states in 19 s, factor handoff 18,896 states in 2 s |
| `cpu-long` | 300 random programs in lockstep with the instruction-set model |
| `iotest`, `trace-full` | every case; 80.09 MB/s write, 40.00 MB/s read, 63.9% of the bus, ring 104.7 ms |
| `fp-soak` | 100 million operand pairs, 0 mismatches |
| `coverage` | 98.7%, 5,002 of 5,069 lines |
| `host-frames`, `host-pads` | pass; 12 of 12 pad registers in the I/O logic |
| `dpref-small`, `dpref-full` | every period converged, warm and cold |
| `vec-size` | 3,317 LUT4 equivalents against 1,700, FAIL as listed (known issue 2) |
| `tb-netlist` | failed to build, then passed at `3b78ebf` (below) |

`tb-netlist` failed first: its testbench probes `dut.rst_core_n`, and with
the reset synchronizer holding its state high, synthesis folds that net
into the flops' resets and leaves no such name in the netlist. The netlist
header now takes the probe as the complement of `u_rst_core.chain[1]`, and
the smoke test passes on `small_n2m1h4` with 1,056 checks (`3b78ebf`).
