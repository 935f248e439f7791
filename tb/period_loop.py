#!/usr/bin/env python3
"""Host actions and expected results of the top-level period test."""

import argparse
import json
import os
import re
import struct
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tools"))
import regmap  # noqa: E402
from sched_check import parse_schedule  # noqa: E402
from sched_io import InputError, read_problem  # noqa: E402

OP_WRITE, OP_CHECK, OP_SYNC, OP_PERIOD, OP_DONE, OP_VALID, OP_LIMIT, OP_START, OP_END, OP_CYCLE, \
    OP_STILL, OP_IDLE = range(1, 13)
OK, BUSY = 0x00, 0x02

PERIOD_BASE = regmap.SOLVER_BASE
STATE = PERIOD_BASE + 0x100
STATE_COMMIT = PERIOD_BASE + 0x140
COMMAND = PERIOD_BASE + 0x180
PERIOD_STATUS = PERIOD_BASE + 0x1A0
TRAJ_DATA = PERIOD_BASE + 0x1C0
TRAJ_COMMIT = PERIOD_BASE + 0x1C4
TRAJ_STATUS = PERIOD_BASE + 0x1C8
PERIOD_CTRL = PERIOD_BASE + 0x1D0
DIMS = PERIOD_BASE + 0x1E0
STATE_LABEL = PERIOD_BASE + 0x200
COMMAND_LABEL = PERIOD_BASE + 0x240
INPUT_LABEL = PERIOD_BASE + 0x260
ROW_MAP = PERIOD_BASE + 0x800

PRIM_NORM = regmap.solver("PRIM_NORM")
DUAL_NORM = regmap.solver("DUAL_NORM")

# PERIOD_STATUS bits
VALID, CONVERGED, UNDERRUN, DONE = 0, 1, 2, 7

# cycles from the sequencer's start event to the first cycle of the first phase
START_DELAY = 3


def log(message):
    print(f"period_loop: {message}", flush=True)


def fp32(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def bits32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def read_scenario(path):
    scenario = {"ref": {}, "commit": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "ref":
                scenario["ref"][int(fields[1])] = [int(v, 16) for v in fields[2:]]
            elif fields[0] == "commit":
                scenario["commit"][int(fields[2])] = int(fields[1])
            elif fields[0] == "periods":
                scenario["periods"] = int(fields[1])
            elif fields[0] == "start" and fields[1] == "u":
                scenario["u_start"] = [int(v, 16) for v in fields[2:]]
    return scenario


def read_loop(folder, periods, n, m):
    rows = []
    with open(os.path.join(folder, "loop.txt")) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            rows.append({
                "iters": int(fields[1]), "converged": int(fields[2]), "valid": int(fields[3]),
                "underrun": int(fields[4]), "prim": int(fields[7], 16), "dual": int(fields[8], 16),
                "command": [int(v, 16) for v in fields[11:11 + m]],
                "state": [int(v, 16) for v in fields[11 + m:11 + m + n]],
            })
    if len(rows) != periods:
        raise InputError(f"loop.txt holds {len(rows)} periods, the scenario {periods}")
    words = [{} for _ in range(periods)]
    with open(os.path.join(folder, "loop_words.txt")) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            period, kind, row, value = line.split()
            words[int(period)][(kind, int(row))] = int(value, 16)
    return rows, words


def read_rho_events(output):
    """Rho decisions and swaps that the model's loop printed."""
    decisions, swaps = [], []
    for line in output.splitlines():
        found = re.match(r"rho: decision in period (\d+) after (\d+) iterations, rho 2\^(-?\d+)", line)
        if found:
            decisions.append(tuple(int(v) for v in found.groups()))
        found = re.match(r"rho: swap in period (\d+) after (\d+) iterations, rho 2\^(-?\d+)", line)
        if found:
            swaps.append(tuple(int(v) for v in found.groups()))
        found = re.match(r"rho: swap before the solve of period (\d+), rho 2\^(-?\d+)", line)
        if found:
            swaps.append((int(found.group(1)), 0, int(found.group(2))))
    return decisions, swaps


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="compiled case folder")
    parser.add_argument("--model", required=True)
    parser.add_argument("--params", default=os.path.join(ROOT, "rtl", "params.json"))
    parser.add_argument("--periods", type=int, help="periods to run (default: the scenario's)")
    parser.add_argument("--half-step", type=int, help="late step whose values straddle a boundary")
    parser.add_argument("--aux-latency", type=int, default=3, help="slice side-port latency a")
    rho = parser.add_mutually_exclusive_group()
    rho.add_argument("--swaps", help="adaptive rho, swapped at the points of this file")
    rho.add_argument("--refactor-cycles", type=int, help="adaptive rho, swap points from the model")
    parser.add_argument("--no-norms", action="store_true", help="leave PRIM_NORM and DUAL_NORM unchecked")
    parser.add_argument("--l-per-period", type=int,
                        help="l positions read per period, in turn (default: all)")
    parser.add_argument("--l-writes", type=int, default=0,
                        help="host writes of l per period while the stream runs")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args(argv)

    try:
        problem = read_problem(os.path.join(args.case, "problem.txt"))
        schedule = parse_schedule(os.path.join(args.case, "schedule.txt"))
        scenario = read_scenario(os.path.join(args.case, "scenario.txt"))
        with open(args.params) as handle:
            params = json.load(handle)
        n, m, h = problem.states, problem.inputs, problem.horizon
        periods = args.periods or scenario["periods"]
        if periods > scenario["periods"]:
            raise InputError(f"the scenario has {scenario['periods']} periods")
        if any(scenario["u_start"]):
            raise InputError("COMMAND is +0 after a reset, so the scenario must start from u = 0")

        # closed loop in the model, rho fixed unless swap points are given
        os.makedirs(args.out, exist_ok=True)
        if args.swaps:
            rho_options = ["--swaps", args.swaps]
        elif args.refactor_cycles is not None:
            rho_options = ["--refactor-cycles", str(args.refactor_cycles)]
        else:
            rho_options = ["--fixed-rho"]
        command = [args.model, "loop", *rho_options, "--params", args.params, "--out", args.out,
                   os.path.join(args.case, "problem.txt"), os.path.join(args.case, "schedule.txt"),
                   os.path.join(args.case, "scenario.txt")]
        log(" ".join(command))
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(args.out, "model.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0:
            raise InputError(f"model failed with status {result.returncode}: {result.stderr.strip()}")
        loop, words = read_loop(args.out, scenario["periods"], n, m)
        decisions, swaps = read_rho_events(result.stdout)
        with open(os.path.join(args.out, "model_rho.txt"), "w") as handle:
            handle.write("# generated by tb/period_loop.py from the model's loop output\n")
            for p, done, k in decisions:
                handle.write(f"decision {p} {done} {k}\n")
            for p, done, k in swaps:
                handle.write(f"swap {p} {done} {k}\n")
        if rho_options != ["--fixed-rho"]:
            log(f"{len(decisions)} rho decisions, {len(swaps)} swaps in the model")

        # labels
        label = {row: value for row, (value, _) in schedule.labels.items()}
        nvar = problem.nvar
        state_rows = [nvar + i for i in range(n)]
        command_rows = [nvar + n * (h + 1) + j for j in range(m)]
        input_vars = [n * (h + 1) + j for j in range(m)]
        step_vars = [n * (h + 1) + m * h + j for j in range(m)]

        # The model's window starts at the state deadline. The RTL's first
        # iteration starts after the h writes, so the margin to the next
        # whole iteration must cover that delay for the counts to agree.
        period = params["period"]
        gap = params["sequencer"]["phase_gap"]
        iteration = schedule.cycles["iteration"]
        rhs = schedule.cycles["rhs"] + gap
        window = period["solve_deadline"] - period["state_deadline"]
        margin = (window - rhs) % iteration
        latest_start = period["state_deadline"] + margin
        h_writes = (n + m) * (3 + args.aux_latency)
        if latest_start < period["state_deadline"] + h_writes:
            raise InputError(f"the case leaves {margin} cycles after the last whole iteration, "
                             f"less than the {h_writes} cycles of h writes")
        log(f"iteration {iteration} cycles, rhs {rhs}, the first iteration must start by cycle "
            f"{latest_start}")

        # The l stream takes 3 + 6 cycles a value after the shift, and it
        # waits for host accesses in flight.
        stream_end = 3 * n + (h + 1) * n * (3 + 6) + 256

        # A swap inside a solve costs one more right-hand side phase, which
        # moves the last whole iteration of that period.
        def start_bound(p, iters, converged):
            inside = sum(1 for q, done, _ in swaps if q == p and 0 < done < iters)
            if inside == 0:
                return latest_start
            shifted = (window - (1 + inside) * rhs) % iteration
            slack = window - (1 + inside) * rhs - iters * iteration
            if shifted >= h_writes:
                return period["state_deadline"] + shifted
            if converged and slack >= h_writes:
                return period["state_deadline"] + slack
            raise InputError(f"period {p}: {inside} swaps leave {shifted} cycles after the last whole "
                             f"iteration, less than the {h_writes} cycles of h writes")

        actions = []

        def act(op, address=0, value=0, mask=0):
            actions.append((op, address, value & 0xFFFFFFFF, mask & 0xFFFFFFFF))

        def write(address, value, status=OK):
            act(OP_WRITE, address, value, status)

        def check(address, value, mask=0xFFFFFFFF):
            act(OP_CHECK, address, value, mask)

        def slice_word(row, word):
            p = label[row]
            return regmap.slice_word(p % 8, p // 8, regmap.WORD[word])

        # window positions of the slice that takes the most l requests
        positions = (h + 1) * n
        slices = [label[i] % 8 for i in range(positions)]
        busiest = max(range(8), key=slices.count)
        aimed = [i for i in range(positions) if slices[i] == busiest]
        l_writes = [aimed[k % len(aimed)] for k in range(args.l_writes)]
        if l_writes:
            log(f"host writes l of positions {' '.join(map(str, l_writes))} on slice {busiest} "
                f"while the stream runs")

        # set up: MAX_ITER out of the way, dimensions, labels and row map.
        # DIMS and LOAD need the controller idle, which it is from the end of
        # its work in a period to the next boundary.
        write(regmap.solver("MAX_ITER"), 0xFFFF)
        act(OP_IDLE)
        write(DIMS, n | m << 8 | h << 16)
        for i, row in enumerate(state_rows):
            write(STATE_LABEL + 4 * i, label[row])
        for j, row in enumerate(command_rows):
            write(COMMAND_LABEL + 4 * j, label[row])
        for j, var in enumerate(input_vars):
            write(INPUT_LABEL + 4 * j, label[var])
        for position in range((h + 1) * n):
            write(ROW_MAP + 4 * position, label[position])

        # commit period of every step, as the model takes them
        commit = {s: scenario["commit"].get(s, s - h) for s in range(h + 1, periods + h + 1)}
        half = args.half_step
        if half is not None and (half not in commit or commit[half] < 2 or n < 2):
            raise InputError(f"step {half} cannot be split over a boundary")

        def write_step(step, first=0, last=None, commit_it=True):
            values = scenario["ref"][step]
            for c in range(first, n if last is None else last):
                write(TRAJ_DATA, values[c])
            if commit_it:
                write(TRAJ_COMMIT, 0)

        # the first window, loaded before period 0
        for step in range(h + 1):
            write_step(step)
        act(OP_IDLE)
        write(PERIOD_CTRL, 2)
        write(PERIOD_CTRL, 1)
        act(OP_SYNC)

        running = list(scenario["u_start"])
        valid_seen = 0
        for p in range(periods):
            row = loop[p]
            act(OP_PERIOD, value=p)

            # l of this period into the slice that the stream writes, on the
            # memory port of its l writes. The stream writes the same value,
            # so the result does not depend on the order.
            for i in l_writes:
                write(slice_word(i, "l"), words[p][("l", i)])

            # h of the last period, read while the l stream runs so that the
            # accesses meet the controller's slice requests
            if p > 0:
                for r in state_rows + command_rows:
                    check(slice_word(r, "h"), words[p - 1][("h", r)])

            # state of this period, then the steps due at the next boundary
            for i in range(n):
                write(STATE + 4 * i, row["state"][i])
            write(STATE_COMMIT, 0)
            for step in sorted(s for s in commit if commit[s] == p + 1):
                if step == half:
                    write_step(step, first=n // 2)
                else:
                    write_step(step)

            # first half of a late step, which then waits over the boundary
            if half is not None and commit[half] == p + 2:
                write_step(half, last=n // 2, commit_it=False)
                act(OP_STILL)

            # l of this period once the stream is over. A large window is
            # read in turn, because every read must end before the solve
            # takes the slices.
            act(OP_CYCLE, value=max(period["sample_release"], stream_end))
            count = min(args.l_per_period or positions, positions)
            for j in range(count):
                i = (p * count + j) % positions
                check(slice_word(i, "l"), words[p][("l", i)])
            act(OP_STILL)

            # result of the period
            act(OP_DONE)
            status = (row["valid"] << VALID | row["converged"] << CONVERGED |
                      row["underrun"] << UNDERRUN | 1 << DONE | row["iters"] << 16)
            check(PERIOD_STATUS, status)
            if row["iters"] > 0 and not args.no_norms:
                check(PRIM_NORM, row["prim"])
                check(DUAL_NORM, row["dual"])
            bound = start_bound(p, row["iters"], row["converged"])
            act(OP_START, value=bound - START_DELAY, mask=row["iters"] | row["converged"] << 16)
            for j in range(m):
                check(COMMAND + 4 * j, row["command"][j])
            if p == periods - 1:
                for r in state_rows + command_rows:
                    check(slice_word(r, "h"), words[p][("h", r)])

            # input-step limit against the command really running
            if row["valid"] and row["converged"]:
                tolerance = 2 * fp32(problem.params["eps_prim"])
                for j in range(m):
                    low = fp32(running[j]) + fp32(problem.variables[step_vars[j]][3]) - tolerance
                    high = fp32(running[j]) + fp32(problem.variables[step_vars[j]][4]) + tolerance
                    if not low <= fp32(row["command"][j]) <= high:
                        raise InputError(f"period {p}: the model's command is outside the step limit")
                    act(OP_LIMIT, COMMAND + 4 * j, bits32(low), bits32(high))
            act(OP_VALID, value=p, mask=row["valid"])
            valid_seen += row["valid"]
            if row["valid"]:
                running = row["command"]

        act(OP_END)
        path = os.path.join(args.out, "period.hex")
        with open(path, "w") as handle:
            handle.write(f"// generated by tb/period_loop.py from {os.path.relpath(args.case, ROOT)}\n")
            for op, address, value, mask in actions:
                handle.write(f"{op:08X}\n{address:08X}\n{value:08X}\n{mask:08X}\n")
        log(f"{periods} periods, {sum(r['iters'] for r in loop[:periods])} iterations, "
            f"{sum(not r['converged'] for r in loop[:periods])} unconverged, "
            f"{sum(r['underrun'] for r in loop[:periods])} underruns, {valid_seen} valid")
        log(f"wrote {path}: {len(actions)} actions")
    except (OSError, ValueError, KeyError, InputError) as error:
        print(f"period_loop: error: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
