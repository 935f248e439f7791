#!/usr/bin/env python3
"""Prove a timing rewrite of a module equal to the module at a base commit.

Where the rewrite keeps every register, yosys pairs the registers by name
(equiv_make) and proves each paired signal equal by SAT over two cycles and
induction (equiv_simple -seq 2, equiv_induct -seq 2). Where it changes a
register's polarity, a miter of the two modules is proved by temporal
induction from a cycle in which the reset input is asserted (sat
-tempinduct). The module at the base commit comes from git. With --plant,
one edit is made to the present module first, and the check must then fail.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# module, its file, the files it instantiates, a planted edit (old, new)
# that changes its function, and the method: registers paired by name, or a
# miter from reset with the reset input's name
UNITS = {
    "eth_rx": ("rtl/eth/eth_rx.v", ["rtl/eth/eth_crc.v", "rtl/common/cdc_sync2.v"],
               ("9'h1FF", "9'h1FE"), None),
    "fp_mul": ("rtl/solver/fp_mul.v", [],
               ("exp_top[8:0] == 9'd0", "exp_top[8:0] == 9'd1"), None),
    "cdc_reset_sync": ("rtl/common/cdc_reset_sync.v", [],
                       ("chain[STAGES-2:0], 1'b0", "chain[STAGES-2:0], 1'b1"), "rst_in_n"),
}


def rename(text, module, name):
    pattern = re.compile(r"^module\s+" + module + r"\b", re.M)
    if len(pattern.findall(text)) != 1:
        raise SystemExit(f"check-equiv: module {module} not found once")
    return pattern.sub("module " + name, text)


def check(unit, base, plant, work):
    path, extra, planted, reset = UNITS[unit]
    gold = subprocess.run(["git", "show", f"{base}:{path}"], cwd=ROOT, capture_output=True, text=True)
    if gold.returncode != 0:
        raise SystemExit(f"check-equiv: git show {base}:{path} failed: {gold.stderr.strip()}")
    with open(os.path.join(ROOT, path)) as handle:
        gate = handle.read()
    if plant:
        old, new = planted
        if gate.count(old) != 1:
            raise SystemExit(f"check-equiv: planted edit for {unit} does not match once")
        gate = gate.replace(old, new)
    gold_file = os.path.join(work, f"{unit}_gold.v")
    gate_file = os.path.join(work, f"{unit}_gate.v")
    with open(gold_file, "w") as handle:
        handle.write(rename(gold.stdout, unit, "gold"))
    with open(gate_file, "w") as handle:
        handle.write(rename(gate, unit, "gate"))
    sources = " ".join([gold_file, gate_file] + [os.path.join(ROOT, name) for name in extra])
    if reset is None:
        script = (f"read_verilog {sources}; hierarchy; proc; flatten; opt_clean; async2sync; "
                  "equiv_make gold gate equiv; hierarchy -top equiv; "
                  "equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert")
    else:
        script = (f"read_verilog {sources}; proc; async2sync; "
                  "miter -equiv -flatten -make_outputs gold gate miter; hierarchy -top miter; "
                  f"sat -verify -tempinduct -prove trigger 0 -seq 1 -set-at 1 in_{reset} 0 miter")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    status = [line for line in (result.stdout + result.stderr).splitlines() if "equiv" in line.lower()]
    return result.returncode == 0, status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="commit of the module before the rewrite")
    parser.add_argument("--plant", action="store_true", help="plant each unit's edit; every check must fail")
    parser.add_argument("units", nargs="*", default=sorted(UNITS))
    args = parser.parse_args()

    failures = 0
    with tempfile.TemporaryDirectory() as work:
        for unit in args.units:
            if unit not in UNITS:
                raise SystemExit(f"check-equiv: unknown unit {unit}")
            proved, status = check(unit, args.base, args.plant, work)
            if args.plant:
                verdict = "caught" if not proved else "MISSED"
                failures += proved
            else:
                verdict = "equal" if proved else "NOT EQUAL"
                failures += not proved
            print(f"check-equiv: {unit} against {args.base}{' (planted)' if args.plant else ''}: {verdict}")
            if verdict in ("NOT EQUAL", "MISSED"):
                for line in status:
                    print("  " + line)
    if failures:
        print(f"check-equiv: FAIL, {failures} of {len(args.units)}")
        return 1
    print(f"check-equiv: PASS, {len(args.units)} of {len(args.units)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
