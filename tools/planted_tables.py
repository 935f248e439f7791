#!/usr/bin/env python3
"""Planted-fault rows against their files"""

import argparse
import ast
import csv
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def unescape(text, tabs=False):
    text = text.replace("\\n", "\n")
    return text.replace("\\t", "\t") if tabs else text


def tsv_rows(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.strip() and not line.startswith("#"):
                yield number, line.rstrip("\n").split("\t")


def literal(path, name):
    # read a module-level list or dict without running the script
    tree = ast.parse(open(path).read(), path)
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(t, "id", None) == name for t in node.targets):
            return ast.literal_eval(node.value)
    raise ValueError(f"{path}: no literal {name}")


# Each reader yields the name, file, original texts and match kind of a row.
# A "line" row must equal whole lines, a "regex" row is a pattern, and a
# "text" row is counted as a substring.

def read_mutations(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines, delimiter="\t"):
        yield row["id"], row["file"], [row["original"]], "line"


def read_fields(columns, base="", escaped=False, width=None):
    name_at, file_at, text_at = columns

    def reader(path):
        for number, fields in tsv_rows(path):
            if width and len(fields) != width:
                raise ValueError(f"{path}:{number}: expected {width} fields, found {len(fields)}")
            text = fields[text_at]
            if fields[file_at] == "-" and text == "-":
                yield fields[name_at], None, [], "plusarg"
                continue
            yield fields[name_at], base + fields[file_at], [unescape(text) if escaped else text], "text"
    return reader


def read_refctl(path):
    for number, fields in tsv_rows(path):
        if len(fields) != 7:
            raise ValueError(f"{path}:{number}: expected 7 fields, found {len(fields)}")
        name, kind, target, original = fields[:4]
        if kind == "rtl":
            yield name, target, [unescape(original, tabs=True)], "text"
        else:
            yield name, None, [], kind


def read_literal(variable, file_of, texts_of):
    def reader(path):
        for row in literal(path, variable):
            yield row[0], file_of(row), texts_of(row), "text"
    reader.variable = variable
    return reader


def read_period(path):
    rtl = literal(path, "RTL")
    for name, old, _new, _message, *more in literal(path, "RTL_FAULTS"):
        yield name, rtl, [old] + list(more[0::2]), "text"


def read_run_swap(path):
    for name, (file, old, _new) in literal(path, "PLANTS").items():
        yield name, "rtl/solver/" + file, [old], "text"


def read_plant_static(path):
    for name, (file, edits) in literal(path, "PLANTS").items():
        yield name, file, [pattern for pattern, _ in edits], "regex"


TABLES = [
    ("tests/mutations.tsv", read_mutations),
    ("tests/cases/fault_planted.tsv", read_fields((0, 1, 2), escaped=True, width=6)),
    ("tests/cases/cov_planted.tsv", read_fields((0, 1, 2), escaped=True, width=6)),
    ("tests/cases/io_planted.tsv", read_fields((0, 1, 2), escaped=True, width=6)),
    ("tests/cases/mac_planted.tsv", read_fields((0, 1, 2), base="rtl/eth/", width=6)),
    ("tests/cases/trace_planted.tsv", read_fields((0, 1, 2), base="rtl/trace/", width=7)),
    ("tests/cases/refctl_planted.tsv", read_refctl),
    ("tb/period_loop_planted.py", read_literal("PLANTS", lambda row: row[1], lambda row: [row[2]])),
    ("tb/period/planted.py", read_period),
    ("tb/periodrho/periodrho_planted.py", read_literal("RTL_FAULTS", lambda row: row[1], lambda row: [row[2]])),
    ("tb/periodrho/periodrho_planted.py", read_literal("EVENT_FAULTS", lambda row: row[1], lambda row: [row[2]])),
    ("tb/refactor/run_swap.py", read_run_swap),
    ("tests/cpu/plant.py", read_literal("MODEL_FAULTS", lambda row: "tools/rv32iss.py", lambda row: [row[1]])),
    ("tests/cpu/plant.py", read_literal("CORE_FAULTS", lambda row: "rtl/cpu/rv32_core.v", lambda row: [row[2]])),
    ("tests/cpu/plant.py", read_literal("WRAPPER_FAULTS", lambda row: f"rtl/wrap/{row[1]}/mem_dist.v",
                                        lambda row: [row[3]])),
    ("tests/cpu/plant.py", read_literal("ENCODER_FAULTS", lambda row: "tests/cpu/rvasm.py", lambda row: [row[1]])),
    ("tests/cpu/plant.py", read_literal("HEADER_FAULTS", lambda row: "fw/plant.h", lambda row: [row[1]])),
    ("tests/cpu/plant.py", read_literal("FW_RTL_FAULTS", lambda row: "rtl/cpu/" + row[1], lambda row: [row[3]])),
    ("tools/plant_static.py", read_plant_static),
]


def matches(source, text, how):
    if how == "line":
        return source.split("\n").count(text)
    if how == "regex":
        return len(re.findall(text, source, flags=re.S))
    return source.count(text)


def check_table(root, table, reader):
    stale, checked, other = [], 0, {}
    for name, file, texts, how in reader(os.path.join(root, table)):
        if file is None:
            other[how] = other.get(how, 0) + 1
            continue
        path = os.path.join(root, file)
        if not os.path.isfile(path):
            stale.append(f"{name}: {file} does not exist")
            continue
        with open(path) as handle:
            source = handle.read()
        for text in texts:
            found = matches(source, text, how)
            if found != 1:
                shown = text.strip().replace("\n", "\\n")
                stale.append(f"{name}: {file}: found {found} times: {shown[:90]}")
        checked += 1
    return checked, other, stale


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=ROOT, help="tree to check")
    parser.add_argument("tables", nargs="*", help="tables to check, every known table when absent")
    args = parser.parse_args(argv)

    wanted = [(table, reader) for table, reader in TABLES if not args.tables or table in args.tables]
    unknown = set(args.tables) - {table for table, _ in TABLES}
    if unknown:
        print(f"planted-tables: FAIL, no reader for {' '.join(sorted(unknown))}")
        return 1

    total, stale_total = 0, 0
    for table, reader in wanted:
        shown = f"{table} {reader.variable}" if hasattr(reader, "variable") else table
        try:
            checked, other, stale = check_table(args.root, table, reader)
        except (OSError, ValueError, SyntaxError, KeyError, IndexError) as error:
            print(f"planted-tables: {shown}: FAIL, cannot read: {error}")
            stale_total += 1
            continue
        extra = "".join(f", {count} {kind} rows without a source line" for kind, count in sorted(other.items()))
        print(f"planted-tables: {shown}: {checked} rows checked, {len(stale)} stale{extra}")
        for line in stale:
            print(f"planted-tables:   STALE {line}")
        total += checked
        stale_total += len(stale)
    if stale_total or not total:
        print(f"planted-tables: FAIL, {stale_total} stale of {total} rows")
        return 1
    print(f"planted-tables: PASS, {total} rows each match their file once")
    return 0


if __name__ == "__main__":
    sys.exit(main())
