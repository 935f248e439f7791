#!/usr/bin/env python3
"""Faults planted in copies of the RTL and the expected results of the top-level period test."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# period file actions and the system SCRATCH register
OP_WRITE, OP_CHECK, OP_PERIOD, OP_CYCLE = 1, 2, 4, 10
SCRATCH = 0x000008

# name, file, original text, planted text, line the log must show
PLANTS = [
    ("stale_command_row", "rtl/solver/period_ctl.v",
     "aux_value <= job == J_STREAM || job == J_REPEAT ? window_rdata : fifo_rdata;",
     "aux_value <= job == J_STREAM || job == J_REPEAT ? window_rdata : job == J_COMMAND ? 32'd0 : fifo_rdata;",
     "outside the step limit"),
    ("no_deadline", "rtl/solver/sequencer.v",
     "wire        next_fits        = !period_run || next_start + iteration_length +\n"
     "                                   (swap_now ? rhs_length : 19'd0) <= SOLVE_DEADLINE;",
     "wire        next_fits        = 1'b1;",
     "period 2 ended before PERIOD_STATUS.DONE"),
    ("never_valid", "rtl/solver/period_ctl.v",
     "                                period_valid <= 1'b1;",
     "                                period_valid <= 1'b0;",
     "period_valid 0 at the boundary"),
    ("host_ignores_side", "rtl/solver/solver.v",
     "wire unit_access  = unit_request && !seq_busy && !factor_hold && !side_hold;",
     "wire unit_access  = unit_request && !seq_busy && !factor_hold;",
     "two requests on one memory port"),
    ("no_converged_event", "rtl/solver/sequencer.v",
     "event_code  <= converged_now ? EV_CONVERGED : EV_ITERATION;",
     "event_code  <= EV_ITERATION;",
     "converged 0, run end 1"),
    ("side_gate_closed", "rtl/solver/solver.v",
     "(side_hold && side_here) || engine_clock),",
     "1'b0 || engine_clock),",
     "FAIL"),
]


def log(message):
    print(f"period_loop_planted: {message}", flush=True)


def run(command, log_path, cwd=ROOT, timeout=1200):
    with open(log_path, "w") as handle:
        try:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write("\nperiod_loop_planted: time-out\n")
            return -1


def plant_rtl(plant, args):
    name, path, original, planted, expected = plant
    work = os.path.join(args.work, name)
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(work, "rtl"))
    target = os.path.join(work, path)
    with open(target) as handle:
        text = handle.read()
    if text.count(original) != 1:
        return name, f"original text found {text.count(original)} times in {path}"
    with open(target, "w") as handle:
        handle.write(text.replace(original, planted))

    # the same build as the testbench, on the copy
    sources = [re.sub(r"^rtl/", os.path.join(work, "rtl") + "/", f) for f in args.sources.split()]
    command = (args.verilator.split() + ["-j", "1", f"-I{work}/rtl/gen", f"-I{work}/rtl/solver",
                                         f"-I{work}/rtl/host"] + sources +
               ["-Mdir", os.path.join(work, "obj"), "-o", "../tb_top"])
    if run(command, os.path.join(work, "build.log")) != 0:
        return name, "build failed"

    # the main case, then the margin case if the fault got through
    for case, plusargs in (("main", args.plusargs), ("margin", args.margin_plusargs)):
        result = judge(name, [os.path.join(work, "tb_top")] + plusargs.split(),
                       os.path.join(work, f"run_{case}.log"), expected)
        if result[1] == "caught":
            return name, f"caught in the {case} case"
    return result


def judge(name, command, log_path, expected):
    status = run(command, log_path)
    with open(log_path) as handle:
        text = handle.read()
    if status == 0 or "[tb] PASS" in text:
        return name, "missed, the test passed"
    if expected not in text:
        return name, f"failed without '{expected}'"
    return name, "caught"


def plant_expect(args, name, op, address, field, change, expected, margin=False):
    # one expected value changed in a copy of the period file
    work = os.path.join(args.work, name)
    os.makedirs(work, exist_ok=True)
    with open(args.margin_hex if margin else args.period_hex) as handle:
        lines = handle.read().splitlines()
    found = None
    for index in range(1, len(lines) - 3, 4):
        if lines[index] == f"{op:08X}" and (address is None or lines[index + 1] == f"{address:08X}"):
            found = index
    if found is None:
        return name, "no such action in the period file"
    lines[found + field] = f"{change(int(lines[found + field], 16)) & 0xFFFFFFFF:08X}"
    return run_expect(args, name, work, lines, expected, args.margin_plusargs if margin else args.plusargs)


def plant_late_reads(args):
    # slice reads and writes during the stream turned into SCRATCH accesses,
    # so no host access meets a slice request
    name = "no_reads_in_stream"
    work = os.path.join(args.work, name)
    os.makedirs(work, exist_ok=True)
    with open(args.period_hex) as handle:
        lines = handle.read().splitlines()
    in_stream = False
    for index in range(1, len(lines) - 3, 4):
        if lines[index] == f"{OP_PERIOD:08X}":
            in_stream = True
        elif lines[index] == f"{OP_CYCLE:08X}":
            in_stream = False
        elif in_stream and lines[index] == f"{OP_CHECK:08X}" and lines[index + 1].startswith("0020"):
            lines[index + 1:index + 4] = [f"{SCRATCH:08X}", "00000000", "00000000"]
        elif in_stream and lines[index] == f"{OP_WRITE:08X}" and lines[index + 1].startswith("0020"):
            lines[index + 1] = f"{SCRATCH:08X}"
    return run_expect(args, name, work, lines, "no host access met a slice request", args.plusargs)


def run_expect(args, name, work, lines, expected, plusargs):
    path = os.path.join(work, "period.hex")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    plusargs = [a if not a.startswith("+period=") else f"+period={path}" for a in plusargs.split()]
    return judge(name, [args.harness] + plusargs, os.path.join(work, "run.log"), expected)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--harness", required=True, help="testbench built from the unchanged RTL")
    parser.add_argument("--period-hex", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--margin-hex", required=True, help="period file of the case whose solves start "
                        "close to the latest start that the model allows")
    parser.add_argument("--margin-plusargs", required=True)
    parser.add_argument("--verilator", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args(argv)
    os.makedirs(args.work, exist_ok=True)

    # the last COMMAND check, the last start bound and the last iteration count. The
    # start bound is lowered in the case with the small margin, because the
    # solves of the main case start long before their bound.
    results = [
        plant_expect(args, "wrong_expected_command", 2, 0x1180, 2, lambda v: v ^ 1, "FAIL period"),
        plant_expect(args, "start_bound_too_early", 8, None, 2, lambda v: v - 100, "the model allows",
                     margin=True),
        plant_expect(args, "wrong_iteration_events", 8, None, 3, lambda v: v + 1, "iterations, converged"),
        plant_late_reads(args),
    ]
    for name, result in results:
        log(f"{name}: {result}")
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for name, result in pool.map(lambda plant: plant_rtl(plant, args), PLANTS):
            log(f"{name}: {result}")
            results.append((name, result))
    missed = [name for name, result in results if not result.startswith("caught")]
    if missed:
        log(f"FAIL, not caught: {' '.join(missed)}")
        return 1
    log(f"PASS, {len(results)} planted faults caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
