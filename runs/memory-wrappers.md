# Every memory through the wrappers

The requirements let memories reach the fabric only through the wrappers in
`rtl/wrap`. The tree at `df3cbd7` broke that in three units. To find every
case, the design was elaborated with the ASIC wrappers and the memories
collected, and each `$mem_v2` cell was traced to its module's source file:

```
yosys -p "read_verilog -lib rtl/wrap/fpga/pll.v rtl/wrap/fpga/osc_internal.v;
          read_verilog -Irtl/gen -Irtl/solver -Irtl/host <DESIGN_RTL> <WRAP_ASIC without pll and osc_internal>;
          hierarchy -top turini_top; proc; opt_clean; memory_collect; write_json asic_mem.json"
```

The ASIC `pll.v` and `osc_internal.v` are delay-driven models that yosys
cannot parse, and they hold no memory, so their FPGA versions were read as
blackboxes. In the FPGA netlist of `make synth`, each DP16KD and
TRELLIS_DPR16X4 cell was matched by its hierarchical name against the
wrapper instances of the same elaboration with the FPGA wrappers.

| Array | Module | Size | FPGA cells |
| --- | --- | --- | --- |
| `queue` | `refactor` | 128 x 32 | 64 DPR16X4 |
| `front_queue` | `refactor` | 16 x 71 | 18 DPR16X4 |
| `desc_col`, `desc_range`, `desc_y` | `refactor` | 8 x 10, 24, 32 | 17 DPR16X4 |
| `storage` | `cdc_fifo`, five instances | 8 x 33, 8 x 34, 2 x 16, 2 x 26, 2 x 66 | 46 DPR16X4 |
| `rx_mem`, `tx_mem` | `host_pins` | 8 x 8, 4 x 9 | 5 DPR16X4 |
| `queue_kind`, `queue_count` | `host_response` | 4 x 2, 4 x 8 | 3 DPR16X4 |

Both checks found the same 14 arrays, and 153 of the 313 LUT RAM cells lay
outside a wrapper. After the change both find none: every `$mem_v2` is in a
module under `rtl/wrap/asic`, and every DP16KD and TRELLIS_DPR16X4 is in a
wrapper instance. The scripts of these two checks were scratch and are not
committed.

## Engine

The engine bench (`tb/refactor/run_refactor.py`) builds with `mem_sdp` and
`mem_tdp` alone, so the engine's arrays went into `mem_sdp`, whose read is
registered. The product queue was already read into the `staged_value`
register, so the memory's output register takes its place. The entry queue
and the gather descriptors are read at the address their head pointer takes
next, with a bypass register for a word written there in the same cycle.

The first version kept the product queue as one 128 x 32 `mem_sdp`. yosys
maps that size to a block RAM, and its 5.05 ns clock-to-output ran straight
into the adder's exponent compare and alignment:

```
Info:   clk-to-q  5.05  5.05 Source queue.array.0.0.DOB5
Info:      setup  0.00 15.62 Source u_add.s1_sticky_TRELLIS_FF_Q.DI
ERROR: Max frequency for clock 'clk': 64.02 MHz (FAIL at 67.00 MHz)
ERROR: Max frequency for clock 'clk': 66.09 MHz (FAIL at 67.00 MHz)
```

One 32 x 32 memory per context maps to LUT RAM with a flop output, and the
context select after those flops costs one LUT level:

| `make ooc-refactor` | `df3cbd7` | one 128-word queue | `90f01ad` |
| --- | --- | --- | --- |
| LUT4 | 4,419 | 4,402 | 4,560 |
| CCU2C | 354 | 353 | 351 |
| TRELLIS_DPR16X4 | 99, outside wrappers | 35 | 99, in `mem_sdp` |
| DP16KD | 25 | 26 | 25 |
| flip-flops | 2,455 | 2,699 | 2,827 |
| TRELLIS_COMB after packing | 5,959 | | 6,090 |
| Fmax, seed 1 | 67.20 MHz | 64.02 MHz | 67.01 MHz |
| Fmax, seed 2 | 67.50 MHz | 66.09 MHz | 68.27 MHz |

The engine's cycles did not change. `tb-refactor` gave 9,996 cycles and
the full case 456,605 before and after, with the same issue and hold counts
in every line of the bench's report, and `tb-refactor-ctl` printed the same
lines, cycle stamps included. A copy without either bypass register timed
out with 714 and 463 wrong words in the small case.

## Host bridge and FIFOs

`cdc_fifo` already loaded `rd_data` on the read clock under `load`, so its
storage became a `mem_sdp_2clk` without an output register. The host
buffers are read in the cycle they are addressed and became `mem_dist`.

| `make host-ooc` | `df3cbd7` | `38bdee9` |
| --- | --- | --- |
| LUT4, CCU2C | 573, 23 | 578, 23 |
| TRELLIS_DPR16X4, flip-flops | 26, 448 | 25, 452 |
| TRELLIS_COMB after packing | 793 | 792 |
| usb_clk, seeds 1 to 4 (80 MHz) | 149.48, 154.89, 146.43, 146.31 | 159.80, 148.37, 132.77, 147.56 |
| clk, seeds 1 to 4 (67 MHz) | 169.72, 170.33, 157.80, 153.26 | 182.98, 173.76, 151.75, 160.67 |

`make host-pads` still puts 12 of 12 pad registers in the I/O logic.
Synthesized alone with `-nowidelut`, the motor I/O went from 1,514 to 1,507
LUT4 and the MAC did not change.

## Whole design

| `make synth`, `make pack` | `df3cbd7` | `38bdee9` |
| --- | --- | --- |
| LUT4 | 55,343 | 56,007 |
| PFUMX, L6MUX21 | 5,820, 552 | 6,201, 784 |
| CCU2C | 5,341 | 5,343 |
| flip-flops | 32,390 | 32,766 |
| TRELLIS_DPR16X4 | 313 (153 outside wrappers) | 312 (none outside) |
| DP16KD, MULT18X18D | 204, 76 | 204, 76 |
| TRELLIS_COMB after packing | 70,731 | 71,403 |

The engine change alone packs to 71,020 and the host and FIFO change alone
to 71,246. The unit syntheses move by a few LUT4 for the host and FIFO
change, so most of its 515 cells come from the mapping of the flattened
design, not from new logic in those units.

## Checks

Passed: `make lint`, `wrap-equiv`, `tb-short`, `tb-compare-wrappers`,
`tb-icarus`, `tb-refactor-ctl`, `tb-refctl`, `host-rate`, `host-pads`,
`mac-test-ci`, `iotest-short`, the engine bench on the small and full
cases, `tests/test_refactor.py` (24 tests, with two new planted faults that
drop the bypass registers) and the reciprocal run of `refactor-recip`. The
logs of `tb-short` and `tb-faults` are the same as before, line for line,
apart from the simulator's run time.

`make coverage` failed, because this machine has no `riscv64-unknown-elf-gcc`
for the CPU programs and the firmware. Every other bench passed, and the
merge gave 4,919 of 4,990 lines (98.6%). Every new line of `refactor.v`,
`cdc_fifo.v`, `host_pins.v` and `host_response.v` is reached, and the lines
not reached in those files are the ones `doc/verification.rst` lists.
`tb-full` and the full-size place and route were not run.
