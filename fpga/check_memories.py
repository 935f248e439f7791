#!/usr/bin/env python3
"""Report memories inferred outside the memory wrappers, in the ASIC and the FPGA netlist."""

import argparse
import collections
import json
import subprocess
import sys

from check_resets import NetlistError, run_yosys

WRAPPER_FOLDER = "rtl/wrap/"
RAM_CELLS = ("DP16KD", "TRELLIS_DPR16X4")


def number(text):
    return int(text, 2)


def module_name(name, module):
    return module.get("attributes", {}).get("hdlname", name.split("\\")[-1])


def instances(design, top):
    """Instance paths of every module below top."""
    paths = collections.defaultdict(list)
    stack = [(top, top)]
    while stack:
        name, path = stack.pop()
        paths[name].append(path)
        for cell_name, cell in design["modules"][name]["cells"].items():
            if cell["type"] in design["modules"]:
                stack.append((cell["type"], f"{path}.{cell_name}"))
    return paths


def asic_offenders(design, top):
    """Every $mem_v2 in a module whose source is not a wrapper."""
    paths = instances(design, top)
    found = collections.OrderedDict()
    total = 0
    for name, module in sorted(design["modules"].items()):
        if name not in paths:
            continue
        src = module.get("attributes", {}).get("src", "")
        for cell_name, cell in sorted(module["cells"].items()):
            if cell["type"] != "$mem_v2":
                continue
            total += len(paths[name])
            if src.startswith(WRAPPER_FOLDER):
                continue
            p = cell["parameters"]
            key = (module_name(name, module), p["MEMID"].lstrip("\\"), number(p["SIZE"]), number(p["WIDTH"]))
            entry = found.setdefault(key, {"src": cell["attributes"].get("src", src).split(":")[0] + ":"
                                           + cell["attributes"].get("src", ":").split(":")[1].split(".")[0],
                                           "instances": []})
            entry["instances"] += paths[name]
    return total, found


def fpga_offenders(design, top):
    """Every RAM cell with no wrapper among the scopes around it."""
    module = design["modules"].get(top)
    if module is None:
        raise NetlistError(f"top {top} missing from the FPGA netlist")
    scopes = {name: cell["attributes"] for name, cell in module["cells"].items() if cell["type"] == "$scopeinfo"}
    if not scopes:
        raise NetlistError("the FPGA netlist keeps no scope information")
    found = collections.OrderedDict()
    counts = collections.Counter()
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] not in RAM_CELLS:
            continue
        counts[cell["type"]] += 1
        parts = name.split(".")
        owner = None
        wrapped = False
        for length in range(len(parts) - 1, 0, -1):
            path = ".".join(parts[:length])
            if path not in scopes:
                continue
            if owner is None:
                owner = (path, scopes[path].get("module_hdlname", scopes[path].get("module", "")),
                         parts[length] if length < len(parts) else "")
            if scopes[path].get("module_src", "").startswith(WRAPPER_FOLDER):
                wrapped = True
                break
        if wrapped:
            continue
        key = owner or (top, top, parts[0])
        found.setdefault(key, collections.Counter())[cell["type"]] += 1
    return counts, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="turini_top")
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--wrappers", required=True, help="ASIC wrapper files")
    parser.add_argument("--fpga", required=True, help="JSON netlist of the FPGA synthesis")
    parser.add_argument("--build", required=True, help="folder for the ASIC netlist")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    def say(text):
        print(f"mem-check: {text}", flush=True)

    failed = 0
    try:
        say(f"elaborating {args.top} from {len(args.files)} files with the ASIC wrappers, memories collected")
        design = run_yosys(args.files, args.wrappers.split(), args.include, args.top, args.build, memories=True)
        total, asic = asic_offenders(design, args.top)
        say(f"ASIC netlist: {total} memory instances, {len(asic)} arrays outside the wrappers")
        for (module, array, size, width), entry in asic.items():
            say(f"OUTSIDE module {module} array {array}, {size} x {width} bits ({entry['src']}), "
                f"{len(entry['instances'])} instance{'s' if len(entry['instances']) != 1 else ''}: "
                + ", ".join(sorted(entry["instances"])))
        failed += len(asic)

        say(f"reading the FPGA netlist {args.fpga}")
        counts, fpga = fpga_offenders(json.load(open(args.fpga)), args.top)
        say("FPGA netlist: " + ", ".join(f"{counts[cell]} {cell}" for cell in RAM_CELLS)
            + f", {sum(sum(cells.values()) for cells in fpga.values())} outside a wrapper")
        for (path, module, array), cells in fpga.items():
            say(f"OUTSIDE instance {path} (module {module}) array {array}: "
                + ", ".join(f"{cells[cell]} {cell}" for cell in RAM_CELLS if cells[cell]))
        failed += len(fpga)
    except (OSError, KeyError, ValueError, NetlistError, subprocess.TimeoutExpired) as error:
        say(f"ERROR {error}")
        say("FAIL")
        return 1
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
