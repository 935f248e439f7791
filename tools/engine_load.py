#!/usr/bin/env python3
"""Load image of the engine flow: no L plane and no CONFIG, then FACTORIZE."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mkload  # noqa: E402
import refprog  # noqa: E402
import regmap  # noqa: E402
from sched_check import parse_schedule  # noqa: E402
from sched_io import InputError, read_problem  # noqa: E402

# D^-1 words start as NaN, so a solve that runs on a copy the engine did not
# write cannot match the model
DINV_PATTERN = 0x7FB0_0000


def log(message):
    print(f"engine_load: {message}", flush=True)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("problem")
    parser.add_argument("schedule")
    parser.add_argument("-o", "--out", required=True)
    parser.add_argument("--max-iter", type=int, default=4)
    args = parser.parse_args(argv)

    try:
        problem = read_problem(args.problem)
        schedule = parse_schedule(args.schedule)
        if schedule.rows != (problem.rows, problem.nvar, problem.neq):
            raise InputError("schedule and problem sizes differ")
        dinv = {label: DINV_PATTERN | label for label, _ in schedule.labels.values()}
        unused = {(lane, idx): 0 for lane, (count, _) in schedule.lanes.items() for idx in range(count)}

        # structure, slices and registers as in the bring-up image, less the
        # L plane, whose values the engine writes, and CONFIG
        writes = [(address, data) for address, data in
                  mkload.load_writes(problem, schedule, unused, dinv, args.max_iter)
                  if address != regmap.solver("CONFIG")
                  and not (regmap.FACTOR_BASE <= address < regmap.VECTOR_BASE
                           and address & 0xFFFF >= regmap.PLANE_A)]

        # K value table, engine tables and REF_ROWS last
        order, ranges, entry_list, k_table = refprog.build_tables(
            problem, refprog.read_schedule(args.schedule))
        writes += refprog.engine_writes(order, ranges, entry_list, k_table)
    except (OSError, ValueError, KeyError, InputError) as error:
        print(f"engine_load: error: {error}", file=sys.stderr)
        return 2

    temporary = args.out + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(mkload.hex_image(writes))
    os.replace(temporary, args.out)
    log(f"wrote {args.out}: {len(writes)} writes, {len(order)} engine rows, {len(k_table)} K values")
    return 0


if __name__ == "__main__":
    sys.exit(main())
