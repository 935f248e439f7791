# Planted-fault rows that no longer matched their lines

A planted fault is found by its original text, so a row whose line was
rewritten is not planted at all and its target reports a patch failure or,
for a row found twice, plants the fault on both lines. `make planted-tables`
was written to list such rows. On `fa732b7` it read 298 rows and found eight:

```
planted-tables:   STALE no_struct_stop: rtl/solver/sequencer.v: found 2 times: if (struct_double)
planted-tables:   STALE params_while_busy: rtl/solver/sequencer.v: found 0 times: (running || solve_start) && (idle_reg || start_write)
planted-tables:   STALE reset_frame_ok: rtl/host/host_response.v: found 2 times: status <= head_lost ? STATUS_RESET : {6'd0, rsp_data[33:32]};
planted-tables:   STALE trace_rate_clamp: rtl/trace/trace_top.v: found 0 times: ADDR_RATE:       rate  <= (bus_wdata[31:0] > {27'd0, RATE_MAX}) ? RATE_MAX : bus_wdata[4:0
planted-tables:   STALE slice_nan_compare: rtl/solver/vector_slice.v: found 0 times: less = 1'b0;
planted-tables:   STALE no_deadline: rtl/solver/sequencer.v: found 0 times: wire        next_fits        = !period_run || next_start + iteration_length <= SOLVE_DEADL
planted-tables:   STALE host_ignores_side: rtl/solver/solver.v: found 0 times: wire unit_access  = unit_request && !seq_busy && !side_hold;
planted-tables:   STALE side_gate_closed: rtl/solver/solver.v: found 0 times: (side_hold && side_here)),
```

Each line was traced with `git log -L` and `git log -S`. The sequencer and
solver rows went stale in `5f2e588`, which added `factorize_write`,
`factor_hold`, `engine_clock` and the right-hand side term of the deadline.
The trace row went stale in `ca710d6` (8-bit RATE, limit 205), and the NaN
test left `less()` for the three clamp compares in `baeaf08`. The two rows
that matched twice did so from the start, and the fault table patch planted
both copies because it only refused a row found nowhere. It now refuses a
row not found exactly once and expands `\n`.

## Rows followed and their runs

| Row | Followed to | Run | Result |
| --- | --- | --- | --- |
| `params_while_busy` | the refusal term with `factorize_write` | `make tb-faults-planted` | caught |
| `no_struct_stop` | `if (struct_double)` above the `struct_fault` set | `make tb-faults-planted` | caught |
| `reset_frame_ok` | the write-frame status line | `make tb-faults-planted` | caught |
| `trace_rate_clamp` | the 8-bit clamp, message "RATE above 205" | `make cov-planted` | caught |
| `slice_nan_compare` | a NaN operand forced true in all three clamp compares | `make cov-planted` | caught |
| `no_deadline` | both lines of `next_fits` | scratch copy of `tb/period_loop_planted.py` | fails, not with the row's message |
| `host_ignores_side` | `unit_access` with `factor_hold` | as above | missed |
| `side_gate_closed` | the side term beside `engine_clock` | as above | caught |

The last three rows are kept in `tb/period_loop_planted.py`, which was not
changed here. They were run from a copy of that script with the followed
text, against the present RTL and testbench.

## Faults of the period loop that are not caught

The period-loop rows were also run as written on `119481c`, where they were
added, and on `baeaf08`, the last tree on which they matched.

| Fault | `119481c` | `baeaf08` | present RTL, row followed |
| --- | --- | --- | --- |
| `no_deadline` | caught, 244 iterations for 240 | `$fatal` period 2 ended before PERIOD_STATUS.DONE | same `$fatal` |
| `host_ignores_side` | missed | missed | missed |
| `side_gate_closed` | caught | caught | caught |
| `start_bound_too_early` | bound 8,265, start 8,212 | bound 8,401, start 8,212, missed | same, missed |

`no_deadline` is still detected. From `baeaf08` on, the solve of period 2
without the deadline runs past the period boundary, and the testbench stops
on that before it prints the row's message. The row needs
the message "period 2 ended before PERIOD_STATUS.DONE".

`host_ignores_side` has been missed since it was added, as the period
chapter says. The host reads that meet the stream use memory 2 of the slice
and the `l` requests use memories 1 and 3, so the collision has no visible
effect in this case. With the fault, host accesses waited 14 cycles for a
slice request instead of 55, every check passed and no port check fired.

`start_bound_too_early` is not an equivalent fault. The testbench checks
only that the solve starts no later than the bound. Every solve starts at
cycle 8,212, and the bound moved from 8,265 to 8,401 when the iteration grew
by one cycle, because the bound is the state deadline (8,192) plus
(90,112 - 36) mod 376 = 212 cycles, less 3. A bound lowered by 100 (8,301)
still lies above the start, so any error of less than 190 cycles passes. No
case starts a solve close to its bound.

## Not run

The other planted targets were not run, because none of their rows changed.
The moved rows 1 and 3 of `tests/mutations.tsv` (lines 33 and 261) still
match once and `tools/mutate.py` follows them by text, so their line
numbers were left as drawn.

## Period-loop gaps closed

Both misses were closed in `6410a99` by new host actions and a new case.
The RTL was not changed.

`start_bound_too_early` could not be reached in `period_loop_n2m1h4`.
The period controller starts the h writes at cycle 8,192 whatever the time
of the state commit, because a commit at 8,192 or later refuses the solve
and an unfinished stream is abandoned. The first phase therefore starts at
8,197 + 6 (N + M) in every period, and the bound is set by the case's
schedule alone (margin (90,112 - rhs) mod iteration). `period_loop_n2m1h3`
has an iteration of 302 cycles and a right-hand side phase of 34, so its
margin is 82 cycles and the bound 8,271 against the start event at 8,212.
Its tolerances of 2^-12 make period 3 run to the deadline, with 298
iterations in the RTL and in the model. The row is now planted in that case.

For `host_ignores_side` the host writes `l` of positions 1, 4 and 9 (slice 1,
which takes three of the ten `l` requests) right after each boundary, with
the model's values. These writes use memory 3, like the stream's `l` writes.
The row `no_reads_in_stream` was followed to turn the new writes into
SCRATCH writes as well, because it was missed once they met the stream.

```
period_loop_planted: start_bound_too_early: caught
period_loop_planted: no_reads_in_stream: caught
period_loop_planted: host_ignores_side: caught in the main case
period_loop_planted: PASS, 10 planted faults caught
[6012960000] %Error: vector_slice.v:1043: ... slice[1].u_vector: two requests on one memory port, ... write3 000009
[tb] 9980590689 FAIL period 3: solve started at cycle 8212, the model allows 8171
```

| Row | `21ad353` | `6410a99` |
| --- | --- | --- |
| `start_bound_too_early` | missed, start 8,212, bound 8,401 | caught in `period_loop_n2m1h3`, start 8,212, bound 8,271 |
| `host_ignores_side` | missed | caught, period 2 of `period_loop_n2m1h4` |
| `no_reads_in_stream` | caught | missed with the writes unfollowed, caught after |
| the other seven | caught | caught |

`make tb-period-loop` took 42.3 s before and 42.6 s after, with 10,497
checks (10,479 before) and 80 cycles of host accesses waiting for a slice
request (55 before). `make tb-period-loop-margin` passes in 32 s and the
planted target in 4 min 47 s with three jobs.

The `host_ignores_side` catch depends on the USB timing. A host write that
does not wait is only seen when it reaches the slice exactly 5 cycles after
an `l` request to the same slice was delivered, and the host's accesses
arrive 18 to 29 cycles after the boundary. A host access that meets a
pending request delays that request until the access ends, after which the
`l` write falls 8 cycles after the host write and never meets it. Runs of
the faulty harness with the error limit raised gave these collisions:

| `usb_seed` | 1 | 2 | 3 | 4 | 5 | 6 |
| --- | --- | --- | --- | --- | --- | --- |
| `period_loop_n2m1h4` | 1 | 1 | 0 | 0 | 1 | 0 |
| `period_loop_n2m1h3` | 2 | 1 | 0 | 0 | 1 | not run |

The target uses seed 1. Writes aimed at the predicted cycle of each `l`
write (through OP_CYCLE waits) did worse, 1, 0 and 0 on seeds 1 to 3,
because the jitter of the host's arrival is wider than the one cycle.
`make tb-period-loop-long` was not rerun with the `l` writes.
