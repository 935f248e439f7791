# turini-proto

FPGA prototype of the ADMM quadratic-program solver subsystem of a
motion-control SoC, on an LFE5U-85F-7BG554 (speed grade 7, CABGA554) with a
50 MHz core clock, one eighth of silicon speed. The RTL is the tape-out RTL.
Memories, clock gates and the timer divider reach the fabric only through
wrappers in `rtl/wrap/asic` and `rtl/wrap/fpga`, and the same testbench gives
identical cycle-stamped traces with either set.

The solver keeps the sparse LDL' factor of the KKT system of a linear MPC
problem in a banked factor store, runs forward and backward triangular solves
on eight lanes through an eight-by-eight crossbar, and runs the vector phases
of each ADMM iteration on eight vector slices. The host reaches the register
bus through an 8-bit synchronous USB FIFO at 60 MHz.

## Documents

| Chapter | Content |
| --- | --- |
| `doc/solver.rst` | problem, iteration, FP32 rules, entry formats, schedule and hazard rules, accuracy |
| `doc/vector_engine.rst` | vector slice storage, row programs, slice programs, cycles per iteration |
| `doc/period.rst` | control period timeline, invalid periods, trajectory and sample rules |
| `doc/interface.rst` | host framing, register bus, address map, registers, requests that meet |
| `doc/microarchitecture.rst` | how the solver RTL is built |
| `doc/refactor.rst` | refactorization engine and reciprocal |
| `doc/cpu.rst` | RV32IM CPU, CPU complex, retire port, memory map |
| `doc/motor_io.rst` | period timer, PWM, encoders, ADC port, kill logic, UART |
| `doc/ethernet.rst` | gigabit MAC, buffers, PAUSE, MDIO, RGMII budget |
| `doc/trace.rst` | trace capture, HyperRAM controller, ring and readout |
| `doc/host.rst` | host bridge pin protocol and resets |
| `doc/clocks.rst` | clocks, resets of each domain, clock crossings |
| `doc/pins.rst` | pin and bank plan (generated) |
| `doc/sizes.rst` | derived sizes, block RAM, multiplier and logic budgets |
| `doc/compiler.rst`, `doc/model.rst`, `doc/files.rst` | schedule compiler, bit-exact model, files between them |
| `doc/models.rst` | Murphi models of the trace ring and the factor-plane handoff |
| `doc/verification.rst` | testbench and tests |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |

## Building and testing

You need yosys (with `synth_ecp5`), nextpnr-ecp5, ecppack, Verilator 5,
Icarus Verilog, g++, the RISC-V compiler with picolibc
(`gcc-riscv64-unknown-elf`, `picolibc-riscv64-unknown-elf`) and Python 3 with
the packages in `requirements.txt`. Make `build/` a symlink to a folder
outside the checkout if you want results to survive a fresh checkout.

The test command, which CI runs through `.ci/run`, is

    make test

It lints the design with both wrapper sets, replays the vector engine's row
programs against the formulas, compiles the small cases and checks their
schedules and slice programs, rejects the overflow cases, runs pytest (FP32
boundary vectors, the right-hand side carried against one formed anew, the
refactorization engine's tables and reciprocal, the
instruction-set model, store capacity, hazards, the double-precision check,
the testbench self-test), runs the top-level testbench on short cases with
stalls, errors, single-domain resets and a drifting USB clock, the fault
cases, the refactorization control against the model at the solver and at
the top level, the CPU against its instruction-set model step by step, the
firmware
on the model and on the CPU complex, the motor I/O cases at the pins, the
trace unit against a HyperRAM model, the MAC against an RGMII PHY model,
the host port's transmit rate, the top-level corner cases, the reset, memory-wrapper and planted-table checks, the document tables,
compares the ASIC and FPGA wrapper traces, runs the four-state Icarus check,
synthesizes and packs the whole design, and plants the faults listed in
`tests/mutations.tsv`, each of which must be caught.

| Target | What it does |
| --- | --- |
| `make test-fast` | the checks of `make test` that need no synthesis |
| `make case-NAME` | generate and compile case `tests/cases/NAME.json` into `build/cases/NAME` |
| `make tb-full` | full-size case through the host port, bit-exact (outside CI) |
| `make tb-netlist`, `make netlist-models` | smoke test on the synthesized netlist and its cell models (outside CI) |
| `make dpref-full` | double-precision check at full size (outside CI) |
| `make model` | Murphi models (outside CI) |
| `make cpu-long`, `make cpu-plant` | long random instruction streams, planted CPU faults (outside CI) |
| `make iotest`, `make iotest-planted` | motor I/O cases at full length, planted faults (outside CI) |
| `make trace-full`, `make trace-planted` | 100 ms trace run at full rate, planted faults (outside CI) |
| `make mac-test`, `make mac-test-long`, `make mac-planted` | every MAC case, ten times the traffic, planted faults (outside CI) |
| `make mac-wire`, `make mac-wire-fpga` | frames on the MAC's TX pins against another commit's eth RTL, and across the wrapper sets (outside CI) |
| `make fp-soak` | FP32 units against the model on random vectors (outside CI) |
| `make tb-period-rho-full`, `make tb-period-rho-planted` | a rho change inside the periodic loop at full size, planted faults (outside CI) |
| `make tb-period-rho-events` | refactorization requests that meet a periodic solve start, an iteration start or a run's start-up (in CI) |
| `make tb-refctl-full`, `make tb-refctl-planted`, `make tb-refactor-ctl-planted` | a rho change at full size through the host port, planted faults of the refactorization control (outside CI) |
| `make planted-tables` | every planted-fault row found exactly once in its file, in under a second |
| `make coverage`, `make cov-planted` | line coverage of every testbench merged over the FPGA build, planted faults of the coverage cases (outside CI) |
| `make vec-size`, `make lane-size` | vector slice and lane group size against their budgets (outside CI) |
| `make ooc-lane`, `make ooc-vec`, `make host-ooc`, `make ooc-cpu`, `make motor-ooc`, `make mac-ooc`, `make trace-ooc`, `make ooc-fp` | out-of-context timing of each unit |
| `make host-frames` | 256-word frames through the assembled design with no stalls, against the rate table of `doc/host.rst` (outside CI) |
| `make pnr SEED=n`, `make pnr-seeds` | full place and route, one seed or four side by side |
| `make pnr-standin`, `make placement-standin`, `make bit-standin` | place and route of every unit but the solver, which a stand-in replaces, on four seeds, its picture and bitstream |
| `make placement`, `make bit` | placement picture and bitstream of one seed |
| `make release` | every result recorded in `runs/`, from committed files |

## Status

Figures name the commit of the tree they were measured on. `runs/` keeps the
run records.

| Item | Target | Result | Commit, record |
| --- | --- | --- | --- |
| Full-size case fits the store (`runs/schedule-full.md`) | 1,024 rows, 16K nonzeros | `full_n9m3h37`: 1,017 rows, 15,355 off-diagonal and 16,372 total nonzeros, at most 1,949 entries per lane, 0 fillers. `full_n8m4h36`: 1,024 rows, 14,478 off-diagonal and 15,502 total, 0 fillers | `e71e236` |
| Overflowing factor rejected | clear error | `reject_overflow` (16,753 entries) rejected, no schedule written | `e71e236`, `make sched-reject` |
| Cycles per iteration, one-pair vector engine | not above 5,845 for `full_n9m3h37` | 5,805 (`full_n9m3h37`), 5,549 (`full_n8m4h36`) | `405ffe9`, `runs/vector-engine.md` |
| Iterations in the solve window | at least 10 (15 before the change) | 15 (`full_n9m3h37`), 16 (`full_n8m4h36`), after one right-hand side phase | `405ffe9` |
| RTL bit-exact with the model | every word of every iteration | small cases in CI; `full_n8m4h36`, 4 iterations of 6,147 words, 0 mismatches, `ITER_CYCLES` 5,549 equal to the compiler's in each, 56,116 checks (`b83d750`); `full_n9m3h37`, 4 iterations of 6,105 words, 57,749 checks (`4a50dcf`) | `b83d750`, `4a50dcf`, `make tb-full` |
| Model against double precision | one PWM count (`doc/solver.rst`, "Accuracy") | met at eps 2^-11 with the specified check pass, missed at the present 2^-10 on `full_n9m3h37` (1.35 counts on z); see known issue 6 | `83e1e41` model plus `runs/accuracy-model.diff`, `runs/accuracy.md` |
| FP32 adder | as small as its function allows | 516 LUT4 equivalents (874 before), bit-exact on 500M random vectors | `c95fe58`, `runs/fp-units.md` |
| Vector slice size | 1,700 LUT4 | 2,771 LUT4 and 273 CCU2C, 3,317 equivalents (3,347 at `1f5f788`, 3,838 before the second size pass), not met | `b83d750`, `make vec-size`, `runs/vector-engine.md` |
| Vector slice out of context | 67 MHz | 78.65 / 78.35 MHz | `476c52c`, `make ooc-vec`, `runs/carry-chains.md` |
| Sequencer out of context, with the rho decision and swap | 67 MHz | 68.53 / 69.67 MHz, the thinnest unit (2.3% on seed 1, three carry chains on its worst path) | `476c52c`, `make ooc-vec`, `runs/carry-chains.md` |
| Refactorization engine out of context | 67 MHz | 72.88 / 71.84 MHz | `476c52c`, `make ooc-refactor`, `doc/refactor.rst` |
| Rho change in the periodic loop against the model's closed loop | every word, norm, COMMAND and period_valid | `periodrho_n2m1h4`: 8 periods, 10 swaps, 3,661 checks; `periodrho_full_n9m3h37`: 10 periods, a decision in period 0 swapped at an iteration end of period 5, 60,029 checks; 0 mismatches | `75371bc`, `make tb-period-rho`, `make tb-period-rho-full` |
| Refactorization requests that meet a run | the specification's outcome, words equal to the model | an ECC single error inside the periodic loop, FACTORIZE before, in and after `solve_start`, a factor done in a periodic run's start-up: 4 periods, 1,374 checks, 0 mismatches; START and STEP at every lead around `done` in host runs (`swap_startup`); 17 of 17 planted periodic-rho faults | `243ca43`, `make tb-period-rho-events`, `make tb-refctl`, `make tb-period-rho-planted` |
| Refactorization control against the model | every word across swaps | `small_n4m2h8`: FACTORIZE from reset, a rho swap at iteration 35 of a run, an idle swap, an ECC repair, a double-error stop and repair, a core reset in mid-run; 24,523 checks, 0 failed; 10 planted faults caught | `5f2e588`, `make tb-refactor-ctl` |
| Solve lane out of context | 67 MHz | 86.05 MHz on seed 1 | `476c52c`, `make ooc-lane`, `runs/carry-chains.md` |
| CPU core and complex out of context | 67 MHz | core 90.20 / 84.49 MHz; complex 77.6 / 81.3 MHz at `089aa5e`, not rerun | `476c52c` (core), `make ooc-cpu`, `runs/ooc-cpu.md` |
| Motor I/O out of context | core 67, adc 133, osc 33 MHz | core 106.06 to 111.07, adc 204.79 to 219.64, osc 267.24 to 312.99 MHz on three seeds | `476c52c`, `make motor-ooc`, `runs/carry-chains.md` |
| MAC out of context | eth 167, core 67 MHz | eth_rx 176.99 to 197.36, eth_tx 185.46 to 204.54, core 112.84 to 127.24 MHz on seeds 1 to 4 | `0d78b62`, `make mac-ooc`, `doc/ethernet.rst`, `runs/carry-chains.md` |
| Trace unit out of context | hram 133, core 67, usb 80 MHz | hram 153.07 / 154.18, core 77.35 / 87.88, usb 104.92 / 113.39 MHz | `476c52c`, `make trace-ooc`, `doc/trace.rst` |
| CPU against the instruction-set model | every retire record | 22 directed programs and random streams in CI; 2,071,033 records in `cpu-long`, 0 mismatches | `ca710d6`, `make cpu-check` |
| Firmware period on the CPU complex | state before the deadline, PWM before the boundary | STATE_COMMIT at cycle 3,486 to 3,492 of 8,192, last PWM write at 99,166 to 99,184 | `e58765b`, `make fw-rtl` |
| ADC-to-PWM latency | one fixed count | 100,000 core cycles in every valid period, held period unchanged | `d4738cc`, `make iotest` |
| Kill time, each cause to the pins | within 1 us | fault inputs and lock 0 ns, oscillator monitor 375.9 ns with lock held, core clock monitor 480 ns, FORCE 100 ns, KILL_LIMIT 120 ns (zero-delay simulation); fault pins to PWM pads 11.03 to 11.77 ns routed without the solver | `d4738cc`, `make iotest`; `0d78b62`, `runs/pnr-8.md` |
| Trace rates over 100 ms | 80 MB/s write with 40 MB/s read within 70% of 200 MB/s, ring 100 ms | 80.09 MB/s write, 40.00 MB/s read, 63.9% of the bus, ring 104.7 ms | `b83d750`, `make trace-full` |
| MAC at line rate | min and max frames, bad CRC, 100 ppm, PAUSE both ways, resets of any length | 13 of 13 cases pass, and 13 of 13 at ten times the traffic; PAUSE holds a flood without a loss; frames on the TX pins the same cycle for cycle as at the reference commit (`baed317`, before the FCS change) and with either wrapper set | `0d78b62`, `make mac-test`, `make mac-test-long`, `make mac-wire` |
| ASIC and FPGA wrapper traces | identical | identical at the top level and in the CPU testbench (24 programs) | `make tb-compare-wrappers`, `make cpu-check` in CI |
| RTL line coverage, every testbench merged | 90% | 98.7% (5,002 of 5,069 lines of the FPGA build) with the refactorization engine's own benches; `refactor.v` 99.3%, `fp_recip.v` 100%, every lane, slice and crossbar line | `b83d750`, `make coverage` |
| Four-state run, control outputs after reset | no X or Z | none | `make tb-icarus` in CI |
| Netlist smoke test | passes | passes on `small_n2m1h4`, 1,056 checks and every result word the same as the model's, with the block RAM model's output register in | `3b78ebf`, `make tb-netlist` |
| Planted faults caught | every one | 4 of 4 in CI (one in the LPF); 10 refactorization control at the solver and 100 of 101 at the top level (the miss is an equivalent fault, `doc/verification.rst`; seven log rows follow the clean log as it changed with the USB stage register), 17 of 17 in the periodic rho loop, 22 for the coverage cases, 30 motor I/O, 53 trace, 45 CPU faults, 8 of 8 top-level fault rows and 10 of 10 period-loop rows outside CI (all rerun at `b83d750`), and 51 MAC (at `0d78b62`), one of them caught only on some USB timings (known issue 18), every row of every table matching its line once (`make planted-tables` in CI); the reset and memory checks each fail on a planted input in CI | `tests/mutations.tsv` |
| CI on a clean clone with an empty HOME | under 20 minutes | passed in 402 s, and in 480 s at `b83d750` (`.ci/run` at raised priority; 433 to 549 s on earlier commits, 846 to 1,003 s on another machine) | `1172f3d` |
| Logic | 54,000 LUT4 for the whole design | 72,944 logic cells packed with every unit in (87%); 72,604 at `fa732b7` before the timing mends, 70,731 at `c964349` before the corner-case mends and the wrapped memories; run 5 placed 69,573 without the engine | `0d78b62` (`make pack` in CI), `runs/pnr-5.md`, `doc/sizes.rst` |
| Block RAMs | 146 estimated | 204 of 208 packed | `0d78b62`, `doc/sizes.rst` |
| Multipliers | 92 | 76 packed | `0d78b62`, `doc/sizes.rst` |
| Full-size place and route | every clock met, hold too, on the committed seed and one of three others | not met: run 4 stalled near 12,300 overused wires at 74%, run 5 near 37,000 at 83%; core 29 to 41 MHz after placement | `4594d1c`, `4ee434a`, `runs/pnr-4.md`, `runs/pnr-5.md` |
| Place and route without the solver | every other clock met, crossings within bounds, kill path routed | every clock met on four seeds (core 65.60 to 69.80 MHz against 50, usb 70.58 to 81.73 against 60, hram 115.59 to 126.77 against 100, eth_tx 150.58 to 167.31 and eth_rx 160.18 to 184.40 against 125), every crossing within its bound, fault pins to PWM pads 11.03 to 11.77 ns routed; solver replaced by a stand-in, device 14% full; run 8 at `1028feb` failed eth_rx on seed 3 (123.50 MHz, reset fan-out through an inverter) | `0d78b62` (run 10), `make pnr-standin`, `runs/pnr-8.md` (run 7 at `fa732b7`, `runs/pnr-7.md`) |
| Pins | every port with its pin and I/O standard | 80 of 80, banks and clock pins checked | `make pins-check` in CI |
| Corner cases at the top level | each fails on the RTL before its mend and passes after | 8 cases in CI (`make tb-corner`): a new schedule after a run, a filler's L word in the bring-up and the engine flow, a stop at a phase boundary and its recovery, the period controller's l write, one PAUSE per XOFF change, the LOSS count behind a held packet, RUN_END after every run; each failed on `df3cbd7` and passes | `fa732b7`, `doc/verification.rst` |
| Resets that assert under a running reader | none | 16 findings in the trace FIFOs on `df3cbd7`, none open at `fa732b7`; 24 findings waived on reading the RTL, each with its reason in `doc/clocks.rst` | `fa732b7`, `make reset-check` in CI |
| Memories outside the wrappers | none | 14 arrays (refactorization queues, clock-crossing FIFO storage, host buffers) on `df3cbd7`, 153 of 313 LUT RAM cells; none at `fa732b7` | `fa732b7`, `make mem-check` in CI |
| Host port frames through the assembled design | the rate table of `doc/host.rst` | MAC window 1,029 and 1,026 usb clocks for 256-word write and read frames, CPU SRAM window 1,191 and 1,225 | `b83d750`, `make host-frames` |
| Protocol models | no error within five minutes | trace ring 1,021,830 states in 19 s, factor handoff 18,896 states in 2 s | `b83d750`, `make model` |

## Known issues

Each item is open, with its reason.

1. **Full-size place and route does not route.** Run 4 (`runs/pnr-4.md`)
   placed the design at 74% of the logic cells on four seeds and router2
   stalled between 12,300 and 13,700 overused wires. Run 5
   (`runs/pnr-5.md`), with the MAC and period control in, placed at 83% and
   stalled at 37,000, and its heat map spreads the overuse over the middle
   of the die in proportion to each unit's logic, 41% on the vector slices.
   The core clock was estimated at 29 to 41 MHz after placement. At full
   size no clock has a routed figure, so setup and hold, the clock-crossing
   bounds, the routed delay of the kill path and the bitstream are
   unchecked, and so are the three places the requirements name as hard to
   close. Run 6 (`runs/pnr-6.md`) routes every unit but the solver on four
   seeds with every clock met and every crossing within its bound, on a
   device 13% full, and run 10 (`runs/pnr-8.md`) does the same at
   `0d78b62` with the RTL mends of the corner cases and the timing mends in,
   device 14% full. The mends inside the solver therefore have out-of-context
   figures only. nextpnr-ecp5 checks no hold time. A floorplan with region constraints (`fpga/floorplan.py`) did not
   converge with the static placer, and a lower HeAP density made the wire
   longer. The cause is size (item 2).
2. **Logic is over budget.** The vector slices are 8 x 3,575 = 28,600
   LUT4 equivalents in hierarchical synthesis against 13,600, after two
   size passes (`runs/vector-engine.md`), and the lanes with the crossbar
   19,887 (17,615 synthesized flat) against 17,000
   (`runs/lane-size.md`), 18,225 flat at `1f5f788` with the port select,
   filler and stop mends. With every unit in, the design packs to 72,944
   logic cells (87%) at `0d78b62`, 18,944 (35%) above the 54,000 budget
   and 28,444 above the 44,500 estimate. See `doc/sizes.rst`.
3. **Refactorization control, meeting cases at short size only.** A rho
   change inside the periodic loop is compared with the model's closed
   loop at short size (`make tb-period-rho`) and at full size over 10
   periods (`make tb-period-rho-full`), and FACTORIZE, the ECC-requested
   refactorization and the double-error stops in host-started runs (`make
   tb-refctl`). An ECC-requested refactorization inside the periodic loop,
   FACTORIZE in the cycle before, of and after `solve_start`, and a factor
   finished in a periodic run's start-up cycles run at short size only
   (`make tb-period-rho-events`), as does the swap in each start-up cycle
   of a host-started run (`make tb-refctl`, case `swap_startup`). The
   model's loop does not hold back a rho decision while a refactorization
   at the current rho is pending, so the requests inside the loop are
   placed where no decision falls, and the run fails if one does. A swap
   whose engine finishes in the cycle that ends an iteration waits for the
   next iteration end. A single error in the structure plane is never
   repaired by a refactorization, so it keeps requesting one and holds rho
   adaptation off until the host rewrites the word, and after a structure
   or K-table double error the pending request restarts the engine by
   itself once the word is rewritten, so a FACTORIZE that follows may
   answer BUSY.
4. **Refactorization time and block RAMs.** The engine takes 456,605
   cycles at full size against one period of 100,000 (4.6 periods). Its
   front end reads the structure word of every list entry through port B,
   one per cycle, and the gather pass visits 333,765 entries, so issuing
   entries alone takes 364,475 cycles. Getting below one period needs the
   column labels in the entry list (about 10 more block RAMs), a port B
   address per lane and a second adder. The engine uses 25 block RAMs
   against 6, for an index of every entry's address, so the design needs
   204 of 208 block RAMs. Out of context nextpnr counts 6,107 logic cells
   for it against its 5,500 budget, which synthesis meets (5,279 LUT4
   equivalents plus 99 LUT RAM blocks). `doc/refactor.rst`.
5. **Termination test unsound at high rho.** The tracked dual norm can read
   below the exact dual residual by a drift that grows with rho and reaches
   eps_dual from rho = 2^1 (`runs/accuracy.md`). The exact check pass that
   fixes it, the warm start that clears the duals and eps 2^-11 are
   specified in the study, not built.
6. **Accuracy bar missed at the present tolerances.** At eps 2^-10
   `full_n9m3h37` misses one PWM count on z (1.35 counts), over 24 periods
   its last five periods do not converge and its command is up to 175
   counts off, and `small_n4m2h8` misses the bar at every tolerance tried.
7. **Warm start.** It saves at most about one iteration at full size,
   because the unshifted duals are one stage out of step with the moving
   reference (`runs/accuracy.md`).
8. **HyperRAM read capture.** The read capture uses the system clock and
   has no timing margin on the assumed figures. Capture on RWDS needs a
   change of the DDR cells at the top level (`doc/trace.rst`). The trace
   rate's margin is thin: 80.09 MB/s measured against 80, with a ceiling
   of 80.08 MB/s.
9. **MAC short-reset release.** A planted fault that releases the core
   side's held reset view early is not caught, because both synchronizers
   are two flops long in zero-delay simulation. The row stays in
   `tests/cases/mac_planted.tsv` as a comment with that reason.
10. **Coverage outside CI.** `make coverage` merges every bench, the
    refactorization engine's own included, to 98.7% of the RTL lines (5,002
    of 5,069 at `b83d750`), above 90%. It takes about 16 minutes from an empty build
    folder and 3 to 5 minutes once the testbenches are built, so it and its
    directed cases (`tb/tb_cov.vh`) run outside CI. The 67 lines not reached
    are listed in `build/coverage/uncovered.txt` with their reasons in
    `doc/verification.rst`. Five are in `refactor.v`: a `default` arm that
    cannot be reached, a `REF_CYCLES` read and the saturation of the
    corrected-event count, which need cases not yet written. The full-size
    runs do not feed the figure.
11. **Assumed figures.** The FT232H pin timing and sustained rate, the
    ADC, HyperRAM and PHY timing, the OSCG tolerance of 15% and the RGMII
    clock delay in the PHY are taken from documentation, not measured. The
    usb domain cannot reset alone in hardware, so the testbench forces it.
12. **Schedule density.** The stream length T is 84% efficient against the
    entries-per-lane bound, and the engine runs about 1,070 cycles past the
    backward solve because half the rows become ready in its last 300
    cycles.
13. **Host load time.** A structure entry needs its high word written before
    its low word, so every structure word is a one-word frame.
14. **Reset check waivers.** `make reset-check` waives 24 findings on a
    reading of the RTL (domain-state copies acted on only at their rise,
    the MAC's one-flop reset views, settings taken only while the
    transmitter is disabled, independent flags in one synchronizer, the
    kill causes cleared on the osc clock too). Each waiver and its reason is
    in `doc/clocks.rst`. A one-bit `cdc_sync2` first stage is exempt as a
    reader, so a wrong multi-reader use behind one would not be reported.
15. **Corner cases and their limits.** The new-schedule case rotates the
    lanes of one schedule, which gives wrong operands but no crossbar
    collision, and compares the second iteration, because at iteration 0
    every column a lane starts on holds 0 and a wrong read changes nothing.
    The period controller's l write case uses N 3, M 1, H 3, because at
    N 2, M 1, H 2 no slice holds a second window row next to the label
    whose request goes stale. The RUN_START that a start in the cycle after
    a run's RUN_END used to lose has no top-level case, only a bench of the
    sequencer alone outside the tree. A stop during a slice's backward
    phase is not exercised. Several precondition and time-out checks of the
    corner cases were not seen to fail (`doc/verification.rst`).
16. **Trace event queue.** The solver's events pass an 8-entry queue, which
    takes the longest burst the sequencer gives (eight events in
    consecutive cycles). A long run of FAULT events from double errors in
    many consecutive cycles can still overrun it. Those losses are counted
    in LOSS markers (`doc/trace.rst`).
17. **Left-over ECC pulse at a stop.** If a lane were still streaming when a
    run stops, a queued second corrected-error pulse could stay high and be
    counted in every later cycle of the lane's clock. After the gap mend
    only a configuration that does not match the loaded schedule reaches
    that state. Closing it needs a new `factor_store` port.
18. **Period-loop side fault caught by timing.** `make
    tb-period-loop-planted` catches 10 of 10 at `6410a99`. The host `l`
    writes meet a stream `l` write in the same cycle only on some USB
    timings, so `host_ignores_side` is caught with the committed seed but
    missed on seeds 3 and 4 (`runs/planted-tables.md`).
