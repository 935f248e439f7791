#!/usr/bin/env python3
"""Host actions of a periodic loop in which the host never touches a slice."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tools"))
sys.path.insert(0, os.path.join(ROOT, "tb"))
import period_loop as loop  # noqa: E402
import regmap  # noqa: E402
from sched_check import parse_schedule  # noqa: E402
from sched_io import InputError, read_problem  # noqa: E402


def log(message):
    print(f"quiet_loop: {message}", flush=True)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="compiled case folder")
    parser.add_argument("--model", required=True)
    parser.add_argument("--params", default=os.path.join(ROOT, "rtl", "params.json"))
    parser.add_argument("--periods", type=int, help="periods to run (default: the scenario's)")
    parser.add_argument("-o", "--out", required=True, help="folder for the model's loop and actions.hex")
    args = parser.parse_args(argv)

    try:
        problem = read_problem(os.path.join(args.case, "problem.txt"))
        schedule = parse_schedule(os.path.join(args.case, "schedule.txt"))
        scenario = loop.read_scenario(os.path.join(args.case, "scenario.txt"))
        n, m, h = problem.states, problem.inputs, problem.horizon
        periods = args.periods or scenario["periods"]
        if periods > scenario["periods"]:
            raise InputError(f"the scenario has {scenario['periods']} periods")
        if any(scenario["u_start"]):
            raise InputError("COMMAND is +0 after a reset, so the scenario must start from u = 0")
        if scenario["commit"]:
            raise InputError("late commits are not part of this loop")

        # closed loop in the model with rho fixed
        os.makedirs(args.out, exist_ok=True)
        command = [args.model, "loop", "--fixed-rho", "--params", args.params, "--out", args.out,
                   os.path.join(args.case, "problem.txt"), os.path.join(args.case, "schedule.txt"),
                   os.path.join(args.case, "scenario.txt")]
        log(" ".join(command))
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(args.out, "model.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0:
            raise InputError(f"model failed with status {result.returncode}: {result.stderr.strip()}")
        rows, words = loop.read_loop(args.out, scenario["periods"], n, m)
        if not all(row["valid"] and row["converged"] for row in rows[:periods]):
            raise InputError("every period must converge, so that the iteration counts do not "
                             "depend on the solve start")

        label = {row: value for row, (value, _) in schedule.labels.items()}
        nvar = problem.nvar
        state_rows = [nvar + i for i in range(n)]
        command_rows = [nvar + n * (h + 1) + j for j in range(m)]
        input_vars = [n * (h + 1) + j for j in range(m)]

        actions = []

        def act(op, address=0, value=0, mask=0):
            actions.append((op, address, value & 0xFFFFFFFF, mask & 0xFFFFFFFF))

        def write(address, value):
            act(loop.OP_WRITE, address, value, loop.OK)

        def check(address, value, mask=0xFFFFFFFF):
            act(loop.OP_CHECK, address, value, mask)

        def write_step(step):
            for value in scenario["ref"][step]:
                write(loop.TRAJ_DATA, value)
            write(loop.TRAJ_COMMIT, 0)

        def slice_word(row, word):
            p = label[row]
            return regmap.slice_word(p % 8, p // 8, regmap.WORD[word])

        # set up as the closed-loop test does
        write(regmap.solver("MAX_ITER"), 0xFFFF)
        act(loop.OP_IDLE)
        write(loop.DIMS, n | m << 8 | h << 16)
        for i, row in enumerate(state_rows):
            write(loop.STATE_LABEL + 4 * i, label[row])
        for j, row in enumerate(command_rows):
            write(loop.COMMAND_LABEL + 4 * j, label[row])
        for j, var in enumerate(input_vars):
            write(loop.INPUT_LABEL + 4 * j, label[var])
        for position in range((h + 1) * n):
            write(loop.ROW_MAP + 4 * position, label[position])
        for step in range(h + 1):
            write_step(step)
        act(loop.OP_IDLE)
        write(loop.PERIOD_CTRL, 2)
        write(loop.PERIOD_CTRL, 1)
        act(loop.OP_SYNC)

        # Each period the host writes the next step and the state right after
        # the boundary, then only polls registers until the period is done.
        for p in range(periods):
            row = rows[p]
            act(loop.OP_PERIOD, value=p)
            write_step(p + h + 1)
            for i in range(n):
                write(loop.STATE + 4 * i, row["state"][i])
            write(loop.STATE_COMMIT, 0)
            act(loop.OP_DONE)
            status = (row["valid"] << loop.VALID | row["converged"] << loop.CONVERGED |
                      row["underrun"] << loop.UNDERRUN | 1 << loop.DONE | row["iters"] << 16)
            check(loop.PERIOD_STATUS, status)
            check(loop.PRIM_NORM, row["prim"])
            check(loop.DUAL_NORM, row["dual"])
            for j in range(m):
                check(loop.COMMAND + 4 * j, row["command"][j])

        # l and h of the last period, read once the loop is over
        last = periods - 1
        for position in range((h + 1) * n):
            check(slice_word(position, "l"), words[last][("l", position)])
        for r in state_rows + command_rows:
            check(slice_word(r, "h"), words[last][("h", r)])
        act(loop.OP_END)

        path = os.path.join(args.out, "actions.hex")
        with open(path, "w") as handle:
            handle.write(f"// generated by tools/quiet_loop.py from {os.path.basename(args.case)}\n")
            for op, address, value, mask in actions:
                handle.write(f"{op:08X}\n{address:08X}\n{value:08X}\n{mask:08X}\n")
        log(f"{periods} periods, {sum(r['iters'] for r in rows[:periods])} iterations in the model")
        log(f"wrote {path}: {len(actions)} actions")
    except (OSError, ValueError, KeyError, InputError) as error:
        print(f"quiet_loop: error: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
