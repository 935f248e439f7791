#!/usr/bin/env python3
"""Report resets that assert asynchronously into flops read by a domain not in reset."""

import argparse
import collections
import fnmatch
import itertools
import json
import os
import re
import subprocess
import sys

from check_crossings import parse_table, read_doc

# most leaves that one comparison of two resets may enumerate
MAX_LEAVES = 16

BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
FLOPS = {"$dff", "$adff"}
COMBINATIONAL = {"$not", "$pos", "$buf", "$neg", "$and", "$or", "$xor", "$xnor", "$logic_not", "$logic_and",
                 "$logic_or", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
                 "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$add", "$sub", "$mul", "$div",
                 "$mod", "$divfloor", "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr", "$shift",
                 "$shiftx", "$mux", "$pmux", "$bmux", "$demux", "$bwmux", "$concat", "$slice", "$tribuf",
                 "$lut", "$sop", "$alu", "$lcu", "$macc", "$fa"}


class NetlistError(Exception):
    pass


def port_header(path):
    """Port list of a wrapper module, as a black box that yosys can read."""
    text = open(path).read()
    match = re.search(r"^module\b.*?\);", text, re.S | re.M)
    if not match:
        raise NetlistError(f"{path}: no module header")
    return "(* blackbox *)\n" + match.group(0) + "\nendmodule\n"


def behavioural(path):
    """A clock model with real numbers or a forever loop, which yosys cannot read."""
    text = open(path).read()
    return bool(re.search(r"\breal\b|\bforever\b", text))


def run_yosys(files, wrappers, includes, top, folder, memories=False, defines=()):
    """Elaborate the design and write it as JSON. The wrappers are black
    boxes, or with memories set they are read whole but for the behavioural
    clock models."""
    os.makedirs(folder, exist_ok=True)
    stubs = os.path.join(folder, "wrapper_ports.v")
    script = os.path.join(folder, "netlist.ys")
    netlist = os.path.join(folder, "netlist.json")
    log = os.path.join(folder, "yosys.log")
    whole = [path for path in wrappers if memories and not behavioural(path)]
    with open(stubs, "w") as out:
        for path in wrappers:
            if path not in whole:
                out.write(port_header(path))
    options = " ".join([f"-I{path}" for path in includes] + [f"-D{name}" for name in defines])
    steps = [f"read_verilog {options} {' '.join(files + whole)}",
             f"read_verilog -lib {stubs}",
             f"hierarchy -check -top {top}",
             "proc"]
    if memories:
        steps += ["opt_clean", "memory_collect"]
    else:
        steps += ["flatten", "opt_clean", "memory_collect", "opt_clean"]
    steps.append(f"write_json {netlist}")
    with open(script, "w") as out:
        out.write("\n".join(steps) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        tail = "\n".join(open(log).read().splitlines()[-6:]) if os.path.exists(log) else result.stderr
        raise NetlistError(f"yosys failed, see {log}\n{tail}")
    return json.load(open(netlist))


def number(text):
    return int(text, 2) if text and set(text) <= {"0", "1"} else None


def cell_scope(name):
    """Instance path of a flattened cell, from a name like
    $flatten\\u_trace.\\u_fifo.$procdff$12."""
    match = re.match(r"^\$flatten(.*)\.\$[^.]*$", name)
    return match.group(1).replace("\\", "") if match else ""


def base_type(kind):
    return kind.split("\\")[-1] if kind.startswith("$paramod") else kind


class Netlist:
    """Flattened netlist at bit level. Every register is a flop record, the
    wrappers' registers and memories included, as their documentation
    describes them."""

    def __init__(self, design, top, clock_nets):
        module = design["modules"].get(top)
        if module is None:
            raise NetlistError(f"top {top} missing from the netlist")
        self.cells = module["cells"]
        self.clock_nets = clock_nets
        self.names = collections.defaultdict(list)
        self.last_bit = 0
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((name, index, len(net["bits"])))
                    self.last_bit = max(self.last_bit, bit)

        # drivers and loads
        self.driver = {}
        self.fanout = collections.defaultdict(list)
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.driver[bit] = ("pin", name, index)
        self.scopes = {}
        for name, cell in self.cells.items():
            if cell["type"] == "$scopeinfo":
                attributes = cell["attributes"]
                self.scopes[name] = attributes.get("module_hdlname", attributes.get("module", ""))
                continue
            kind = base_type(cell["type"])
            if kind.startswith("$") and kind not in COMBINATIONAL | FLOPS | {"$mem_v2"}:
                raise NetlistError(f"{name}: cell type {kind} is not handled")
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if port not in directions:
                    raise NetlistError(f"{name}: port {port} has no direction")
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        if directions[port] == "output":
                            self.driver[bit] = ("cell", name, port, index)
                        else:
                            self.fanout[bit].append((name, port, index))

        # registers, and asynchronous memory reads as extra logic
        self.flops = {}
        self.flop_of_bit = {}
        self.extra_inputs = collections.defaultdict(list)
        self.extra_outputs = collections.defaultdict(list)
        for name, cell in self.cells.items():
            kind = base_type(cell["type"])
            src = cell.get("attributes", {}).get("src", "")
            if kind in FLOPS:
                self.cell_flop(name, cell, src)
            elif kind == "$mem_v2":
                self.memory(name, cell, src)
            elif not kind.startswith("$"):
                self.wrapper(name, kind, cell, src)
        self.inputs_of = collections.defaultdict(list)
        for name, flop in self.flops.items():
            for group in flop["inputs"]:
                for index, bit in enumerate(group):
                    self.inputs_of[bit].append((name, index))
        for name, flop in self.flops.items():
            outputs = [bit for bit in flop["outputs"] if bit in self.names]
            if "~" in name or not outputs:
                flop["register"] = name.replace("~", " ")
            else:
                flop["register"] = self.register_name(outputs, cell_scope(name))
            flop["scope"], flop["module"] = self.scope_of(flop["register"].split(" ")[0])

    # naming

    def bit_name(self, bit):
        candidates = self.names.get(bit)
        if not candidates:
            return f"net {bit}"
        public = [item for item in candidates if not item[0].startswith("$")] or candidates
        name, index, width = min(public, key=lambda item: (len(item[0]), item[0]))
        return name if width == 1 else f"{name}[{index}]"

    def register_name(self, bits, scope=""):
        """Name of the wire that holds these bits, preferring one declared
        in the scope of the process that drives them."""
        counts = collections.Counter()
        widths = {}
        for bit in bits:
            for name, _, width in self.names.get(bit, []):
                if not name.startswith("$"):
                    counts[name] += 1
                    widths[name] = width
        if not counts:
            return self.bit_name(bits[0])
        prefix = scope + "." if scope else ""

        def local(name):
            rest = name[len(prefix):] if name.startswith(prefix) else None
            return rest is not None and "." not in rest

        return min(counts, key=lambda name: (not local(name), -counts[name], widths[name] != len(bits),
                                             len(name), name))

    def scope_of(self, name):
        parts = name.split(".")
        for length in range(len(parts) - 1, 0, -1):
            path = ".".join(parts[:length])
            if path in self.scopes:
                return path, self.scopes[path]
        return "", "top"

    def new_bit(self):
        self.last_bit += 1
        return self.last_bit

    # clocks

    def clock_of(self, bit):
        """Domain of a clock, traced through clock gates, dividers and buffers."""
        seen = set()
        while isinstance(bit, int) and bit not in seen:
            seen.add(bit)
            for name, _, width in self.names.get(bit, []):
                if width == 1 and name in self.clock_nets:
                    return self.clock_nets[name]
            source = self.driver.get(bit)
            if source is None or source[0] == "pin":
                break
            cell = self.cells[source[1]]
            kind = base_type(cell["type"])
            if kind in ("clock_gate", "timer_divider") and source[2] in ("gclk", "tclk"):
                bit = cell["connections"]["clk"][0]
            elif kind in ("$pos", "$buf"):
                bit = cell["connections"]["A"][source[3]]
            else:
                break
        raise NetlistError(f"clock {self.bit_name(bit) if isinstance(bit, int) else bit} is not in the clock table")

    # registers

    def add_flop(self, name, clock, inputs, outputs, src, bitwise=False, arst=None, polarity=None, values=None):
        self.flops[name] = {"name": name, "clock": clock, "inputs": inputs, "outputs": outputs, "src": src,
                            "bitwise": bitwise, "arst": arst, "polarity": polarity, "values": values}
        for index, bit in enumerate(outputs):
            self.flop_of_bit[bit] = (name, index)

    def cell_flop(self, name, cell, src):
        c, p = cell["connections"], cell["parameters"]
        outputs = [bit for bit in c["Q"] if isinstance(bit, int)]
        if len(outputs) != len(c["Q"]):
            raise NetlistError(f"{name}: constant flop output")
        arst = polarity = values = None
        if cell["type"] == "$adff":
            arst = c["ARST"][0]
            polarity = number(p["ARST_POLARITY"])
            values = [int(value) if value in "01" else 0 for value in p["ARST_VALUE"][::-1]]
            values += [0] * (len(outputs) - len(values))
            if not isinstance(arst, int):
                arst = values = polarity = None
        self.add_flop(name, self.clock_of(c["CLK"][0]), [c["D"]], outputs, src, True, arst, polarity, values)

    def async_read(self, address, storage, data):
        for bit in data:
            if isinstance(bit, int):
                self.extra_inputs[bit] += [item for item in address + [storage] if isinstance(item, int)]
        for item in address + [storage]:
            if isinstance(item, int):
                self.extra_outputs[item] += [bit for bit in data if isinstance(bit, int)]

    def memory(self, name, cell, src):
        p, c = cell["parameters"], cell["connections"]
        width, abits = number(p["WIDTH"]), number(p["ABITS"])
        clocks, inputs = set(), []
        for port in range(number(p["WR_PORTS"])):
            if p["WR_CLK_ENABLE"][::-1][port] != "1":
                raise NetlistError(f"{name}: asynchronous write port")
            clocks.add(self.clock_of(c["WR_CLK"][port]))
            inputs += c["WR_ADDR"][port * abits:(port + 1) * abits] + c["WR_DATA"][port * width:(port + 1) * width]
            inputs += c["WR_EN"][port * width:(port + 1) * width]
        if len(clocks) != 1:
            raise NetlistError(f"{name}: write ports on {len(clocks)} clocks")
        storage = self.new_bit()
        self.add_flop(f"{name}~storage", clocks.pop(), [inputs], [storage], src)
        for port in range(number(p["RD_PORTS"])):
            data = c["RD_DATA"][port * width:(port + 1) * width]
            address = c["RD_ADDR"][port * abits:(port + 1) * abits]
            if isinstance(c["RD_ARST"][port], int) or isinstance(c["RD_SRST"][port], int):
                raise NetlistError(f"{name}: read port with a reset")
            if p["RD_CLK_ENABLE"][::-1][port] == "1":
                self.add_flop(f"{name}~read{port}", self.clock_of(c["RD_CLK"][port]),
                              [address + [c["RD_EN"][port], storage]], data, src)
            else:
                self.async_read(address, storage, data)

    def wrapper(self, name, kind, cell, src):
        """Registers of a wrapper, as its documentation describes them."""
        c = cell["connections"]
        if kind == "clock_gate":
            self.add_flop(f"{name}~enable", self.clock_of(c["clk"][0]), [c["enable_next"]], c["gce"], src)
        elif kind == "timer_divider":
            self.add_flop(f"{name}~phase", self.clock_of(c["clk"][0]), [], c["tce"], src,
                          arst=c["rst_n"][0], polarity=0, values=[0])
        elif kind in ("mem_sdp", "mem_tdp"):
            inputs = [bit for port, bits in sorted(c.items())
                      if cell["port_directions"][port] == "input" and port != "clk" for bit in bits]
            outputs = [bit for port, bits in sorted(c.items()) if cell["port_directions"][port] == "output"
                       for bit in bits]
            self.add_flop(f"{name}~memory", self.clock_of(c["clk"][0]), [inputs], outputs, src)
        elif kind == "mem_dist":
            storage = self.new_bit()
            self.add_flop(f"{name}~storage", self.clock_of(c["clk"][0]),
                          [c["ce"] + c["we"] + c["waddr"] + c["wdata"]], [storage], src)
            self.async_read(c["raddr"], storage, c["rdata"])
        elif kind == "mem_sdp_2clk":
            storage = self.new_bit()
            self.add_flop(f"{name}~storage", self.clock_of(c["wclk"][0]), [c["we"] + c["waddr"] + c["wdata"]],
                          [storage], src)
            self.add_flop(f"{name}~read", self.clock_of(c["rclk"][0]), [c["re"] + c["raddr"] + [storage]],
                          c["rdata"], src)
        elif kind == "ddr_in":
            self.add_flop(f"{name}~sample", self.clock_of(c["clk"][0]), [c["d"]], c["q_rise"] + c["q_fall"], src)
        elif kind == "ddr_out":
            self.add_flop(f"{name}~drive", self.clock_of(c["clk"][0]), [c["d_rise"] + c["d_fall"]], c["q"], src)
        elif kind not in ("pll", "osc_internal"):
            raise NetlistError(f"{name}: wrapper {kind} has no documented behaviour here")

    # combinational connections at bit level

    def comb_inputs(self, bit):
        source = self.driver.get(bit)
        result = list(self.extra_inputs.get(bit, []))
        if source and source[0] == "cell":
            cell = self.cells[source[1]]
            if cell["type"] in COMBINATIONAL:
                result += comb_inputs(cell, source[3])
        return result

    def comb_outputs(self, bit):
        result = list(self.extra_outputs.get(bit, []))
        for name, port, index in self.fanout.get(bit, []):
            cell = self.cells[name]
            if cell["type"] in COMBINATIONAL:
                result += comb_outputs(cell, port, index)
        return result


def comb_inputs(cell, index):
    kind, c = cell["type"], cell["connections"]
    width = len(c.get("Y", []))
    if kind in BITWISE and all(len(c[port]) == width for port in ("A", "B") if port in c):
        bits = [c[port][index] for port in ("A", "B") if port in c]
    elif kind == "$mux":
        bits = [c["A"][index], c["B"][index], c["S"][0]]
    elif kind == "$pmux":
        bits = [c["A"][index]] + [c["B"][k * width + index] for k in range(len(c["S"]))] + c["S"]
    else:
        bits = [bit for port, items in c.items() if cell["port_directions"][port] == "input" for bit in items]
    return [bit for bit in bits if isinstance(bit, int)]


def comb_outputs(cell, port, index):
    kind, c = cell["type"], cell["connections"]
    width = len(c.get("Y", []))
    if kind in BITWISE and all(len(c[name]) == width for name in ("A", "B") if name in c):
        bits = [c["Y"][index]]
    elif kind == "$mux" and port in ("A", "B"):
        bits = [c["Y"][index]]
    elif kind == "$pmux" and port in ("A", "B"):
        bits = [c["Y"][index % width]]
    else:
        bits = [bit for name, items in c.items() if cell["port_directions"][name] == "output" for bit in items]
    return [bit for bit in bits if isinstance(bit, int)]


class ResetModel:
    """Reset levels as functions of leaves: input pins, black-box outputs,
    the free request of each domain and the clocked value of every flop. A
    flop with an asynchronous reset takes its reset value whenever that reset
    is asserted, whatever its clocked value."""

    def __init__(self, netlist, forced):
        self.n = netlist
        self.forced = forced

    def flop_asserted(self, flop, assignment, memo, stack):
        if flop["name"] in self.forced and assignment[("force", self.forced[flop["name"]])]:
            return True
        if flop["arst"] is None:
            return False
        return self.value(flop["arst"], assignment, memo, stack) == flop["polarity"]

    def value(self, bit, assignment, memo, stack=()):
        if not isinstance(bit, int):
            if bit in ("0", "1"):
                return int(bit)
            raise NetlistError(f"undefined constant in a reset cone")
        if bit in memo:
            return memo[bit]
        if bit in stack:
            raise NetlistError(f"loop in a reset cone at {self.n.bit_name(bit)}")
        stack = stack + (bit,)
        if bit in self.n.flop_of_bit:
            name, index = self.n.flop_of_bit[bit]
            flop = self.n.flops[name]
            if self.flop_asserted(flop, assignment, memo, stack):
                result = flop["values"][index] if flop["values"] else 0
            else:
                result = assignment[("flop", name, index)]
        else:
            source = self.n.driver.get(bit)
            if source is None:
                result = assignment[("undriven", bit)]
            elif source[0] == "pin":
                result = assignment[("pin", source[1], source[2])]
            elif self.n.cells[source[1]]["type"] in COMBINATIONAL:
                result = self.evaluate(source[1], assignment, memo, stack)[source[3]]
            else:
                result = assignment[("box", source[1], source[2], source[3])]
        memo[bit] = result
        return result

    def leaves(self, bit, found, stack=()):
        if not isinstance(bit, int) or bit in stack:
            return
        stack = stack + (bit,)
        if bit in self.n.flop_of_bit:
            name, index = self.n.flop_of_bit[bit]
            flop = self.n.flops[name]
            found.add(("flop", name, index))
            if name in self.forced:
                found.add(("force", self.forced[name]))
            if flop["arst"] is not None:
                self.leaves(flop["arst"], found, stack)
            return
        source = self.n.driver.get(bit)
        if source is None:
            found.add(("undriven", bit))
        elif source[0] == "pin":
            found.add(("pin", source[1], source[2]))
        elif self.n.cells[source[1]]["type"] in COMBINATIONAL:
            cell = self.n.cells[source[1]]
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    for item in bits:
                        self.leaves(item, found, stack)
        else:
            found.add(("box", source[1], source[2], source[3]))

    def evaluate(self, name, assignment, memo, stack):
        cell = self.n.cells[name]
        kind, p, c = cell["type"], cell.get("parameters", {}), cell["connections"]
        width = len(c.get("Y", []))

        def word(port, size=None):
            bits = [self.value(bit, assignment, memo, stack) for bit in c[port]]
            if size is not None and len(bits) < size:
                signed = number(p.get(port + "_SIGNED", "0")) == 1
                bits += [bits[-1] if signed and bits else 0] * (size - len(bits))
            return bits[:size] if size is not None else bits

        if kind in ("$not", "$pos", "$buf"):
            a = word("A", width)
            return [1 - x for x in a] if kind == "$not" else a
        if kind in ("$and", "$or", "$xor", "$xnor"):
            operation = {"$and": lambda x, y: x & y, "$or": lambda x, y: x | y,
                         "$xor": lambda x, y: x ^ y, "$xnor": lambda x, y: 1 - (x ^ y)}[kind]
            return [operation(x, y) for x, y in zip(word("A", width), word("B", width))]
        if kind == "$mux":
            return word("B") if self.value(c["S"][0], assignment, memo, stack) else word("A")
        if kind == "$pmux":
            for index, chosen in enumerate(word("S")):
                if chosen:
                    return word("B")[index * width:(index + 1) * width]
            return word("A")
        if kind == "$logic_not":
            bit = int(not any(word("A")))
        elif kind in ("$reduce_or", "$reduce_bool"):
            bit = int(any(word("A")))
        elif kind == "$reduce_and":
            bit = int(all(word("A")))
        elif kind == "$reduce_xor":
            bit = sum(word("A")) & 1
        elif kind == "$logic_and":
            bit = int(any(word("A")) and any(word("B")))
        elif kind == "$logic_or":
            bit = int(any(word("A")) or any(word("B")))
        elif kind in ("$eq", "$ne"):
            size = max(len(c["A"]), len(c["B"]))
            equal = word("A", size) == word("B", size)
            bit = int(equal if kind == "$eq" else not equal)
        else:
            raise NetlistError(f"{name}: {kind} in a reset cone is not evaluated")
        return [bit] + [0] * (width - 1)

    def timed(self, leaf, clock):
        """A leaf whose change is timed by the capturing clock, or that can
        only release a reset. A reset synchronizer's clocked value only
        rises, so it never asserts anything."""
        if leaf[0] != "flop":
            return False
        flop = self.n.flops[leaf[1]]
        return flop["module"] == "cdc_reset_sync" or flop["clock"] == clock

    def compare(self, flop, reader):
        """Leaves that can assert the reset of flop, untimed by the reader's
        clock, while the reset of reader stays released."""
        clock = reader["clock"]
        found = set()
        self.leaves(flop["outputs"][0], found)
        self.leaves(reader["outputs"][0], found)
        leaves = sorted(found, key=repr)
        if len(leaves) > MAX_LEAVES:
            raise NetlistError(f"{flop['register']} against {reader['register']}: {len(leaves)} reset leaves, "
                               f"more than {MAX_LEAVES}")
        table = {}
        for values in itertools.product((0, 1), repeat=len(leaves)):
            assignment = dict(zip(leaves, values))
            memo = {}
            table[values] = (self.flop_asserted(flop, assignment, memo, ()),
                             self.flop_asserted(reader, assignment, memo, ()))
        pivots = set()
        for values, (asserted, reader_asserted) in table.items():
            if not asserted or reader_asserted:
                continue
            for index, leaf in enumerate(leaves):
                if self.timed(leaf, clock):
                    continue
                before = values[:index] + (1 - values[index],) + values[index + 1:]
                if not table[before][0]:
                    pivots.add(leaf)
        return frozenset(pivots)

    def reset_key(self, flop):
        return (flop["arst"], flop["polarity"], self.forced.get(flop["name"]))


def analyse(n, domains, say):
    # every domain synchronizer can be requested alone
    forced = {}
    for name, flop in n.flops.items():
        match = re.fullmatch(r"u_rst_([a-z0-9_]+)", flop["scope"])
        if match and match.group(1) in domains and flop["module"] == "cdc_reset_sync":
            forced[name] = match.group(1)
    model = ResetModel(n, forced)
    cleared = [flop for flop in n.flops.values() if flop["arst"] is not None or flop["name"] in forced]
    say(f"{len(n.flops)} registers, {len(cleared)} with an asynchronous reset, "
        f"{len(set(forced.values()))} domain reset requests")

    # one-bit two-flop synchronizers are the designated asynchronous readers
    synchronizer = {name for name, flop in n.flops.items()
                    if flop["module"] == "cdc_sync2" and len(flop["outputs"]) == 1}

    # reader classes: the reset of the reading flop and its clock
    classes = {}
    sink = {}
    for flop in cleared:
        if flop["name"] not in synchronizer:
            key = model.reset_key(flop) + (flop["clock"],)
            sink[flop["name"]] = classes.setdefault(key, len(classes))
    filters = collections.defaultdict(int)
    for key, index in classes.items():
        filters[key[3]] |= 1 << index

    # carry the classes back to every bit, through data registers of the same clock
    mask = collections.defaultdict(int)
    work = collections.deque()

    def reach(bit, value):
        if isinstance(bit, int) and value & ~mask[bit]:
            mask[bit] |= value
            work.append(bit)

    for name, index in sink.items():
        for group in n.flops[name]["inputs"]:
            for bit in group:
                reach(bit, 1 << index)
    while work:
        bit = work.popleft()
        value = mask[bit]
        for item in n.comb_inputs(bit):
            reach(item, value)
        if bit in n.flop_of_bit:
            name, index = n.flop_of_bit[bit]
            flop = n.flops[name]
            if name in sink or name in synchronizer:
                continue
            value &= filters[flop["clock"]]
            for group in flop["inputs"]:
                for item in ([group[index]] if flop["bitwise"] else group):
                    reach(item, value)
    say(f"{len(classes)} reader classes of reset and clock")

    # compare each cleared register's reset with every class it reaches
    examples = {}
    for name, index in sink.items():
        examples.setdefault(index, n.flops[name])
    decided = {}
    findings = []
    for flop in sorted(cleared, key=lambda item: item["register"]):
        reached = 0
        for bit in flop["outputs"]:
            reached |= mask[bit]
        bad = {}
        for index in range(len(classes)):
            if reached >> index & 1:
                key = (model.reset_key(flop), index)
                if key not in decided:
                    decided[key] = model.compare(flop, examples[index])
                if decided[key]:
                    bad[index] = decided[key]
        if not bad:
            continue
        found = collections.OrderedDict()
        for reader, via in readers(n, flop, bad, sink, synchronizer, mask):
            other = n.flops[reader]
            entry = found.setdefault(other["register"], {"clock": other["clock"], "src": short_src(other["src"]),
                                                         "via": set(), "sources": set()})
            if via:
                entry["via"].add(n.flops[via]["register"])
            entry["sources"] |= {leaf_name(n, leaf) for leaf in bad[sink[reader]]}
        if found:
            reset = n.bit_name(flop["arst"]) if flop["arst"] is not None else f"{forced[flop['name']]} request"
            findings.append({"register": flop["register"], "clock": flop["clock"], "src": short_src(flop["src"]),
                             "reset": reset, "readers": found})
    return findings


def readers(n, flop, bad, sink, synchronizer, mask):
    """Reading registers of a bad class, each with the data register that
    captured the value on the way, if any."""
    wanted = 0
    for index in bad:
        wanted |= 1 << index
    seen = set()
    queue = collections.deque((bit, None, None) for bit in flop["outputs"])
    found = set()
    while queue:
        state = queue.popleft()
        bit, clock, via = state
        if state in seen or not mask[bit] & wanted:
            continue
        seen.add(state)
        for item in n.comb_outputs(bit):
            queue.append((item, clock, via))
        for name, index in n.inputs_of.get(bit, []):
            other = n.flops[name]
            if name in synchronizer or (clock is not None and other["clock"] != clock):
                continue
            if name in sink:
                if sink[name] in bad:
                    found.add((name, via))
                continue
            for item in ([other["outputs"][index]] if other["bitwise"] else other["outputs"]):
                queue.append((item, other["clock"], via or name))
    return sorted(found, key=lambda item: (item[0], item[1] or ""))


def short_src(src):
    return re.sub(r"\.\d+-\d+\.\d+$", "", src.split("|")[0]) if src else "?"


def leaf_name(n, leaf):
    if leaf[0] == "pin":
        return f"pin {leaf[1]}"
    if leaf[0] == "force":
        return f"{leaf[1]} request"
    if leaf[0] == "box":
        return f"{leaf[1]}.{leaf[2]}"
    if leaf[0] == "flop":
        flop = n.flops[leaf[1]]
        return f"{flop['register']} ({flop['clock']})"
    return f"undriven {n.bit_name(leaf[1])}"


def read_waivers(path):
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines):
        if line.startswith(".. reset-waiver-table"):
            header, rows = parse_table(lines, number)
            column = {name: header.index(name) for name in ("Cleared register", "Reader", "Reason")}
            return [{"register": row[column["Cleared register"]].strip("`"), "reader": row[column["Reader"]].strip("`"),
                     "reason": row[column["Reason"]], "used": 0} for row in rows]
    raise ValueError(f"{path}: reset waiver table missing")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clocks", required=True, help="doc/clocks.rst, for the clock and waiver tables")
    parser.add_argument("--top", default="turini_top")
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--wrappers", required=True, help="wrapper files, read as black boxes")
    parser.add_argument("--build", required=True, help="folder for the netlist and the report")
    parser.add_argument("--no-waivers", action="store_true", help="report every finding, waived or not")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    lines = []

    def say(text):
        print(f"reset-check: {text}", flush=True)
        lines.append(text)

    try:
        clocks, _ = read_doc(args.clocks)
        waivers = [] if args.no_waivers else read_waivers(args.clocks)
        clock_nets = {net: domain for net, (domain, _) in clocks.items()}
        say(f"{len(clock_nets)} clocks and {len(waivers)} waivers in {args.clocks}")
        say(f"elaborating {args.top} from {len(args.files)} files with the wrappers as black boxes")
        design = run_yosys(args.files, args.wrappers.split(), args.include, args.top, args.build, defines=args.define)
        netlist = Netlist(design, args.top, clock_nets)
        findings = analyse(netlist, sorted(set(clock_nets.values())), say)
    except (OSError, KeyError, ValueError, NetlistError, subprocess.TimeoutExpired) as error:
        say(f"ERROR {error}")
        say("FAIL")
        return 1

    # waived readers are listed, the rest are findings
    failed = waived = 0
    for finding in findings:
        open_readers, waived_readers = [], []
        for reader, entry in finding["readers"].items():
            match = [waiver for waiver in waivers
                     if fnmatch.fnmatchcase(finding["register"], waiver["register"])
                     and fnmatch.fnmatchcase(reader, waiver["reader"])]
            for waiver in match:
                waiver["used"] += 1
            (waived_readers if match else open_readers).append((reader, entry, match))
        failed += bool(open_readers)
        waived += bool(waived_readers) and not open_readers
        label = "FINDING" if open_readers else "waived"
        say(f"{label} {finding['register']} ({finding['clock']}, {finding['src']}) cleared by {finding['reset']}")
        for reader, entry, match in open_readers + waived_readers:
            via = f" through {', '.join(sorted(entry['via']))}" if entry["via"] else ""
            say(f"    read by {reader} ({entry['clock']}, {entry['src']}){via}{' (waived)' if match else ''}")
        sources = sorted(set().union(*(entry["sources"] for _, entry, _ in open_readers + waived_readers)))
        say(f"    asserted by {', '.join(sources)}")
    for waiver in waivers:
        if not waiver["used"]:
            say(f"ERROR waiver {waiver['register']} -> {waiver['reader']} matches no finding")
            failed += 1
    say(f"{len(findings)} cleared registers read across a reset, {waived} of them waived")
    say("FAIL" if failed else "PASS")
    with open(os.path.join(args.build, "findings.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
