#!/usr/bin/env python3
"""Plans the edits that make a routed netlist compute what a new synthesized netlist computes."""

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import threading
import zlib
from collections import defaultdict


def tokens_of(function):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^&|']|0|1", function)


def function_code(function, inputs):
    """A Liberty function as a Python expression over bit vectors v[i] with all ones M."""
    tokens = tokens_of(function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M^{primary()})"
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(function)
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            value = f"(M^{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value}^{primary()})"
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value}&{exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value}|{both()})"
        return value

    code = either()
    if position != len(tokens):
        raise ValueError(function)
    return code


def group_end(text, start):
    depth = 1
    index = start
    while depth:
        opening = text.find("{", index)
        closing = text.find("}", index)
        if opening != -1 and opening < closing:
            depth += 1
            index = opening + 1
        else:
            depth -= 1
            index = closing + 1
    return index


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            body = text[match.end():group_end(text, match.end())]
            kind = "comb"
            if re.search(r"\n\s*ff\s*\(", body):
                kind = "flop"
            elif re.search(r"\n\s*latch\s*\(", body):
                kind = "latch"
            elif "clock_gating_integrated_cell" in body:
                kind = "gate"
            pins = {}
            for pin in re.finditer(r'\n\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk).group(1)
                function = re.search(r'function\s*:\s*"([^"]*)"', chunk)
                pins[pin.group(1)] = (direction, function.group(1) if function else None)
            inputs = sorted(name for name, (direction, _) in pins.items() if direction == "input")
            outputs = {}
            tables = {}
            size = 1 << len(inputs)
            columns = [sum(1 << row for row in range(size) if row >> index & 1) for index in range(len(inputs))]
            for name, (direction, function) in pins.items():
                if direction == "output":
                    code = function_code(function, inputs) if kind == "comb" and function else None
                    outputs[name] = eval(f"lambda v, M: {code}") if code else None
                    if code:
                        tables[name] = outputs[name](columns, (1 << size) - 1)
            cells[match.group(1)] = {"kind": kind, "directions": {n: d for n, (d, _) in pins.items()},
                                     "inputs": inputs, "outputs": outputs, "tables": tables}
    return cells


def library(platform):
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        paths += sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_{vt}_SS_nldm_2*.lib*"))
    if not paths:
        sys.exit(f"eco_patch: no Liberty files under {platform}")
    cells = read_liberty(paths)
    for macro in ("fakeram_256x128", "fakeram7_256x32"):
        cells.update(read_liberty([f"{platform}/lib/NLDM/{macro}.lib"]))
        cells[macro]["kind"] = "macro"
    return cells


class Netlist:
    def __init__(self, path, cells):
        with open(path) as stream:
            text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
        module = re.search(r"\bmodule\s+wpq\s*\((.*?)\);(.*)\bendmodule", text, re.S)
        if module is None:
            sys.exit(f"eco_patch: no module wpq in {path}")
        self.cells = cells
        self.insts = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for statement in module.group(2).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                if kind in ("input", "output"):
                    for name in (n.strip() for n in names.split(",")):
                        if high is None:
                            self.ports[name] = kind
                        else:
                            for bit in range(int(low), int(high) + 1):
                                self.ports[f"{name}[{bit}]"] = kind
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                sys.exit(f"eco_patch: unparsed statement in {path}: {statement[:80]}")
            master, name, body = instance.groups()
            name = name.lstrip("\\")
            if master not in cells:
                if body.strip():
                    sys.exit(f"eco_patch: {name} in {path} is a {master}, which no Liberty file has")
                continue
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
                if nets.startswith("{"):
                    items = [n.strip().lstrip("\\") for n in nets[1:-1].split(",")]
                    for bit, net in enumerate(reversed(items)):
                        pins[f"{pin}[{bit}]"] = net
                elif nets:
                    pins[pin] = nets.strip().lstrip("\\")
            self.insts[name] = (master, pins)
        for name, (master, pins) in self.insts.items():
            directions = cells[master]["directions"]
            for pin, net in pins.items():
                if directions[pin.split("[")[0]] == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.drivers[port] = (None, port)
            else:
                self.loads[port].append((None, port))

    def kind(self, name):
        return self.cells[self.insts[name][0]]["kind"]

    def driver_cell(self, net):
        driver = self.drivers.get(net)
        if driver is None or driver[0] is None:
            return None
        return driver[0]

    def endpoints(self):
        """Pins that end combinational cones, keyed alike in both netlists."""
        found = {}
        for name, (master, pins) in self.insts.items():
            cell = self.cells[master]
            if cell["kind"] == "flop" and "D" in pins:
                found[("reg", name)] = pins["D"]
            elif cell["kind"] == "gate":
                for pin in ("ENA", "SE"):
                    if pin in pins:
                        found[("gate", name, pin)] = pins[pin]
            elif cell["kind"] == "macro":
                for pin, net in pins.items():
                    if cell["directions"][pin.split("[")[0]] == "input":
                        found[("macro", name, pin)] = net
        for port, kind in self.ports.items():
            if kind == "output" and not port.startswith("scan_out"):
                found[("port", port)] = port
        return found

    def clock_source(self, name):
        net = self.insts[name][1].get("CLK")
        while net is not None:
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] is None:
                return "port " + driver[1]
            master, pins = self.insts[driver[0]]
            cell = self.cells[master]
            if cell["kind"] == "gate":
                return "gate " + driver[0]
            if cell["kind"] != "comb" or len(cell["inputs"]) != 1:
                return "cell " + driver[0]
            net = pins[cell["inputs"][0]]
        return None

    def order(self):
        """Combinational cells, each after the cells that drive it."""
        pending = {}
        waiting = defaultdict(list)
        ready = []
        for name, (master, pins) in self.insts.items():
            cell = self.cells[master]
            if cell["kind"] != "comb":
                continue
            count = 0
            for pin in cell["inputs"]:
                driver = self.driver_cell(pins.get(pin))
                if driver is not None and self.kind(driver) == "comb":
                    count += 1
                    waiting[driver].append(name)
            pending[name] = count
            if count == 0:
                ready.append(name)
        result = []
        while ready:
            name = ready.pop()
            result.append(name)
            for load in waiting.pop(name, ()):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
        if len(result) != len(pending):
            sys.exit("eco_patch: the netlist has a combinational loop")
        return result


class Patterns:
    """Leaf values: uniform bits, then bits in which each bus (leaves that share a name up
    to the bit index) takes one base value with sparse flips, so that wide compares and
    and-trees also take their rare values."""

    def __init__(self, seed, uniform=256, rates=(0.1, 0.03, 0.01, 0.005, 0.002, 0.001), block=1024):
        self.seed = seed
        self.uniform = uniform
        self.rates = rates
        self.block = block
        self.width = uniform + len(rates) * block
        self.mask = (1 << self.width) - 1
        self.bases = {}
        self.cache = {}

    def value(self, name):
        found = self.cache.get(name)
        if found is not None:
            return found
        group = re.sub(r"\[\d+\]", "[]", name)
        base = self.bases.get(group)
        if base is None:
            base = random.Random(zlib.crc32(group.encode()) ^ self.seed).getrandbits(self.width)
            self.bases[group] = base
        local = random.Random(zlib.crc32(name.encode()) ^ (self.seed << 1))
        bits = local.getrandbits(self.uniform)
        shift = self.uniform
        for rate in self.rates:
            flips = 0
            for index in range(self.block):
                if local.random() < rate:
                    flips |= 1 << index
            bits |= (flips ^ ((base >> shift) & ((1 << self.block) - 1))) << shift
            shift += self.block
        self.cache[name] = bits
        return bits


def leaf_name(netlist, net, identity):
    driver = netlist.drivers.get(net)
    if driver is None:
        return "open " + net
    if driver[0] is None:
        return "port " + driver[1]
    name, pin = driver
    kind = netlist.kind(name)
    if kind == "flop":
        return "reg " + identity.get(name, name)
    if kind != "comb":
        return f"{kind} {name}/{pin}"
    return None


def simulate(netlist, order, patterns, identity):
    mask = patterns.mask
    values = {}
    for net, driver in netlist.drivers.items():
        if driver[0] is not None and netlist.kind(driver[0]) == "comb":
            continue
        leaf = leaf_name(netlist, net, identity)
        value = patterns.value(leaf)
        if driver[0] is not None and driver[1] == "QN":
            value ^= mask
        values[net] = value
    for name in order:
        master, pins = netlist.insts[name]
        cell = netlist.cells[master]
        inputs = [values.get(pins[pin], 0) if pin in pins else 0 for pin in cell["inputs"]]
        for pin, function in cell["outputs"].items():
            if pin in pins:
                values[pins[pin]] = function(inputs, mask)
    return values


def correspond(new, routed, new_order, routed_values, patterns):
    """Identity in the routed netlist of each register of the new one: the register of the
    same name, or where that computes another bit, the one with the same data and clock."""
    new_ends = new.endpoints()
    routed_ends = routed.endpoints()
    routed_clock = {key[1]: routed.clock_source(key[1]) for key in routed_ends if key[0] == "reg"}
    new_clock = {key[1]: new.clock_source(key[1]) for key in new_ends if key[0] == "reg"}
    by_function = defaultdict(list)
    for key, net in routed_ends.items():
        if key[0] == "reg":
            by_function[(routed_values[net], routed_clock[key[1]])].append(key[1])

    def registers_behind(net):
        found = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            name = new.driver_cell(net)
            if name is None:
                continue
            if new.kind(name) == "flop":
                found.add(name)
            elif new.kind(name) == "comb":
                master, pins = new.insts[name]
                stack.extend(pins[p] for p in new.cells[master]["inputs"] if p in pins)
        return found

    identity = {}
    while True:
        values = simulate(new, new_order, patterns, identity)
        settled = set()
        open_registers = []
        for key, net in new_ends.items():
            if key[0] != "reg":
                continue
            partner = ("reg", identity.get(key[1], key[1]))
            if partner in routed_ends and routed_values[routed_ends[partner]] == values[net]:
                settled.add(key[1])
            else:
                open_registers.append(key[1])
        taken = set(identity.values()) | {name for name in settled if name not in identity}
        renamed = 0
        for name in open_registers:
            net = new_ends[("reg", name)]
            if not registers_behind(net) <= settled:
                continue
            candidates = [r for r in by_function.get((values[net], new_clock[name]), []) if r not in taken]
            if len(candidates) == 1:
                identity[name] = candidates[0]
                taken.add(candidates[0])
                renamed += 1
        if renamed == 0:
            break
    # a name whose register now stands elsewhere, and that was not paired, is a new register
    moved = set(identity.values())
    for key in new_ends:
        if key[0] == "reg" and key[1] not in identity and key[1] in moved:
            identity[key[1]] = None
    for key in new_ends:
        if key[0] == "reg" and key[1] not in identity and ("reg", key[1]) not in routed_ends:
            identity[key[1]] = None
    return identity


def escape(name):
    return re.sub(r"[^A-Za-z0-9_]", lambda match: "_%02x" % ord(match.group()), name)


class Prover:
    """Proves nets of two netlists equal with ABC's combinational check, on cones cut at
    registers, macros and ports that share their names."""

    def __init__(self, abc, path):
        self.abc = abc
        self.path = path
        self.runs = 0

    def prove(self, pairs, first, second):
        """Index of a pair that differs, or None when all are equal; first and second are
        (netlist, register identity)."""
        if not pairs or self.equal(pairs, first, second):
            return None
        # a pair that differs, by halves
        low, high = 0, len(pairs)
        while high - low > 1:
            middle = (low + high) // 2
            if self.equal(pairs[low:middle], first, second):
                low = middle
            else:
                high = middle
        return low

    def equal(self, pairs, first, second):
        lines = []
        inputs = set()
        written = set()

        def node(netlist, prefix, identity, net):
            leaf = leaf_name(netlist, net, identity)
            if leaf is None:
                return escape(prefix + net)
            name = escape(leaf)
            if name not in inputs:
                inputs.add(name)
                lines.append(f".names {name} {name}_not\n0 1")
            driver = netlist.drivers.get(net)
            if driver and driver[0] is not None and driver[1] == "QN" and netlist.kind(driver[0]) == "flop":
                return name + "_not"
            return name

        def cone(netlist, prefix, identity, net):
            stack = [net]
            while stack:
                net = stack.pop()
                if (prefix, net) in written or leaf_name(netlist, net, identity) is not None:
                    continue
                written.add((prefix, net))
                name, pin = netlist.drivers[net]
                master, pins = netlist.insts[name]
                cell = netlist.cells[master]
                table = cell["tables"][pin]
                width = len(cell["inputs"])
                names = [node(netlist, prefix, identity, pins[i]) if pins.get(i) else "zero" for i in cell["inputs"]]
                lines.append(".names " + " ".join(names + [escape(prefix + net)]))
                lines.extend("".join("1" if row >> j & 1 else "0" for j in range(width)) + " 1"
                             for row in range(1 << width) if table >> row & 1)
                stack.extend(pins[i] for i in cell["inputs"] if pins.get(i))

        differences = []
        for index, (a, b) in enumerate(pairs):
            cone(first[0], "a_", first[1], a)
            cone(second[0], "b_", second[1], b)
            x = node(first[0], "a_", first[1], a)
            y = node(second[0], "b_", second[1], b)
            differences.append(f"differ_{index}")
            lines.append(f".names {x} {y} differ_{index}\n10 1\n01 1")
        # one output, set where any pair differs
        lines.append(".names " + " ".join(differences) + " differ\n" +
                     "\n".join("-" * index + "1" + "-" * (len(differences) - index - 1) + " 1"
                               for index in range(len(differences))))
        with open(self.path, "w") as stream:
            stream.write(".model miter\n.inputs " + " ".join(sorted(inputs)) + "\n")
            stream.write(".outputs differ\n.names zero\n")
            stream.write("\n".join(lines) + "\n.end\n")
        self.runs += 1
        result = subprocess.run([self.abc, "-c", f"read_blif {self.path}; strash; iprove"],
                                capture_output=True, text=True)
        if re.search(r"^UNSATISFIABLE", result.stdout, re.M):
            return True
        if re.search(r"^SATISFIABLE", result.stdout, re.M):
            return False
        sys.exit(f"eco_patch: the combinational check gave no answer: {result.stdout[-400:]}{result.stderr[-400:]}")


class Plan:
    """The routed netlist with the edits applied so far, and the values of its nets."""

    def __init__(self, routed, values, mask, prefix):
        self.routed = routed
        self.prefix = prefix
        self.values = dict(values)
        self.mask = mask
        self.cells = []
        self.inserts = []
        self.flops = []
        self.endpoints = []
        self.rewired = set()
        self.count = 0
        self.by_value = defaultdict(list)
        for net, value in self.values.items():
            self.by_value[value].append(net)

    def net(self, value):
        self.count += 1
        name = f"{self.prefix}_net_{self.count}"
        self.values[name] = value
        self.by_value[value].append(name)
        return name


def tfo(routed, nets, order_index):
    """Combinational cells behind any of the nets, in order."""
    found = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in routed.loads.get(net, ()):
            if name is None or name in found or routed.kind(name) != "comb":
                continue
            found.add(name)
            master, pins = routed.insts[name]
            stack.extend(pins[p] for p in routed.cells[master]["outputs"] if p in pins)
    return sorted(found, key=order_index.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--netlist", required=True, help="the new synthesized netlist")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--revision", required=True, help="suffix of new registers whose name is taken")
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    parser.add_argument("--names", help="file of register names: the routed one, then the new netlist's")
    parser.add_argument("--prefix", default="eco", help="prefix of the names of new cells and nets")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--abc", default="yosys-abc", help="ABC, for the combinational check")
    options = parser.parse_args()

    cells = library(options.platform)
    routed = Netlist(options.routed, cells)
    new = Netlist(options.netlist, cells)
    routed_order = routed.order()
    new_order = new.order()
    routed_index = {name: index for index, name in enumerate(routed_order)}
    patterns = Patterns(options.seed)
    mask = patterns.mask
    routed_values = simulate(routed, routed_order, patterns, {})

    # register pairs
    identity = correspond(new, routed, new_order, routed_values, patterns)
    # new registers are leaves of their own, apart from a register of the same name
    leaves = {name: partner or f"{name} new" for name, partner in identity.items()}
    new_values = simulate(new, new_order, patterns, leaves)
    added = sorted(name for name, partner in identity.items() if partner is None)
    moved = sum(1 for name, partner in identity.items() if partner and partner != name)
    print(f"eco_patch: {moved} registers paired by function, {len(added)} new: {' '.join(added)}")

    new_ends = new.endpoints()
    routed_ends = routed.endpoints()

    def routed_key(key):
        if key[0] == "reg":
            return ("reg", identity.get(key[1], key[1]))
        return key

    target = {}
    new_key = {}
    for key, net in new_ends.items():
        partner = routed_key(key)
        if partner in routed_ends:
            target[partner] = new_values[net]
            new_key[partner] = key

    prover = Prover(options.abc, os.path.join(os.path.dirname(os.path.abspath(options.out)), "eco_miter.blif"))
    names = set(routed.insts)
    flop_names = {}
    for name in added:
        flop = name
        if flop in names:
            flop = re.sub(r"(\$|$)", f"_{options.revision}\\1", name, count=1)
        names.add(flop)
        flop_names[name] = flop
    flop_identity = {flop: f"{name} new" for name, flop in flop_names.items()}
    neighbours = {name: routed_clock_neighbours(routed, new, name) for name in added}

    def rank(net):
        # nets of logic before buffer copies, less loaded first
        driver = routed.drivers.get(net)
        buffered = 1
        if driver and driver[0] is not None and routed.kind(driver[0]) == "comb":
            buffered = 0 if len(routed.cells[routed.insts[driver[0]][0]]["inputs"]) > 1 else 1
        return (net.startswith(f"{options.prefix}_net_"), buffered, len(routed.loads.get(net, ())), net)

    def build(banned):
        """The new registers and their cones, on routed nets whose values agree."""
        plan = Plan(routed, routed_values, mask, options.prefix)
        flop_net = {}
        for name in added:
            flop_net[name] = (flop_names[name], plan.net(new_values[new.insts[name][1]["QN"]]))
        reused = {}

        def usable(net):
            driver = routed.drivers.get(net)
            if net.startswith(f"{options.prefix}_net_"):
                return True
            if driver is None or net in routed.ports or net in plan.rewired:
                return False
            return routed.kind(driver[0]) in ("comb", "flop", "macro") and \
                not routed.insts[driver[0]][0].startswith("TIE")

        def realize(net):
            value = new_values[net]
            for candidate in sorted(set(plan.by_value.get(value, ())), key=rank):
                if plan.values[candidate] == value and usable(candidate) and (net, candidate) not in banned:
                    if not candidate.startswith(f"{options.prefix}_net_"):
                        reused[net] = candidate
                    return candidate
            driver = new.drivers.get(net)
            if driver[0] is not None and driver[0] in flop_net:
                return flop_net[driver[0]][1]
            if driver[0] is None or new.kind(driver[0]) != "comb":
                sys.exit(f"eco_patch: no net of the routed netlist carries {leaf_name(new, net, leaves)}")
            master, pins = new.insts[driver[0]]
            cell = new.cells[master]
            connections = {}
            inputs = []
            for pin in cell["inputs"]:
                source = realize(pins[pin]) if pin in pins else None
                connections[pin] = source
                inputs.append(plan.values[source] if source else 0)
            output = plan.net(cell["outputs"][driver[1]](inputs, mask))
            if plan.values[output] != value:
                sys.exit(f"eco_patch: the copy of {driver[0]} does not compute its net")
            connections[driver[1]] = output
            plan.cells.append((master, connections))
            return output

        plan.realize = realize
        plan.reused = reused
        for name in added:
            flop, output = flop_net[name]
            master, pins = new.insts[name]
            plan.flops.append((flop, master, realize(pins["D"]), output, neighbours[name]))
        return plan, flop_net

    # every net taken over from the routed netlist is proved to carry the new one's value
    banned = set()
    while True:
        plan, flop_net = build(banned)
        pairs = sorted(plan.reused.items())
        edited = apply(routed, plan)
        failed = prover.prove(pairs, (new, leaves), (edited, flop_identity))
        if failed is None:
            break
        banned.add(pairs[failed])
        print(f"eco_patch: {pairs[failed][1]} only looked like {pairs[failed][0]} and is not used")

    # rectify: a net of the routed netlist takes one more term, a net of the new registers'
    # cones, where that makes endpoints agree and breaks none
    terms = [output for master, pins in plan.cells for pin, output in pins.items()
             if routed.cells[master]["directions"][pin] == "output"]
    terms += [flop[2] for flop in plan.flops if flop[2] not in terms]
    cone_nets = set(plan.reused.values())

    # logic levels, by which an equal fix takes the term that arrives earliest
    level = {}
    for name in routed_order:
        master, pins = routed.insts[name]
        cell = routed.cells[master]
        depth = 1 + max((level.get(pins[p], 0) for p in cell["inputs"] if p in pins), default=0)
        for pin in cell["outputs"]:
            if pin in pins:
                level[pins[pin]] = depth
    for master, pins in plan.cells:
        cell = routed.cells[master]
        depth = 1 + max((level.get(pins[p], 0) for p in cell["inputs"] if pins.get(p)), default=0)
        for pin in cell["outputs"]:
            level[pins[pin]] = depth

    current = dict(routed_ends)

    def mismatches():
        return {key for key, value in target.items() if plan.values[current[key]] != value}

    endpoint_nets = defaultdict(list)
    for key, net in routed_ends.items():
        endpoint_nets[net].append(key)

    cones = {}

    def cone_of(net):
        if net not in cones:
            cones[net] = tfo(routed, [net], routed_index)
        return cones[net]

    def trial(net, value):
        changed = {net: value}
        for name in cone_of(net):
            master, pins = routed.insts[name]
            cell = routed.cells[master]
            inputs = [changed.get(pins[p], plan.values.get(pins[p], 0)) if p in pins else 0 for p in cell["inputs"]]
            for pin, function in cell["outputs"].items():
                if pin in pins:
                    result = function(inputs, mask)
                    if result != plan.values.get(pins[pin]):
                        changed[pins[pin]] = result
        return changed

    def score(changed):
        fixed = broken = 0
        agree = []
        for net, value in changed.items():
            for key in endpoint_nets.get(net, ()):
                if key not in target:
                    continue
                before = plan.values[net] == target[key]
                after = value == target[key]
                fixed += after and not before
                broken += before and not after
                if after:
                    agree.append(key)
        return fixed, broken, agree

    def fan_in(nets, depth):
        found = {}
        frontier = [(net, 0) for net in nets]
        while frontier:
            net, steps = frontier.pop()
            if net in found and found[net] <= steps:
                continue
            found[net] = steps
            name = routed.driver_cell(net)
            if steps >= depth or name is None or routed.kind(name) != "comb":
                continue
            master, pins = routed.insts[name]
            frontier.extend((pins[p], steps + 1) for p in routed.cells[master]["inputs"] if p in pins)
        return found

    # operation: cell, whether the term is inverted first, whether it acts where the term is 1
    operations = {
        "or": ("OR2x2_ASAP7_75t_L", False, True, lambda r, d: r | d),
        "and_not": ("AND2x2_ASAP7_75t_L", True, True, lambda r, d: r & (mask ^ d)),
        "and": ("AND2x2_ASAP7_75t_L", False, False, lambda r, d: r & d),
        "or_not": ("OR2x2_ASAP7_75t_L", True, False, lambda r, d: r | (mask ^ d)),
    }
    inverted = {}

    def insert(net, term, operation, changed):
        """Adds the gate to the plan; returns what to take back if the proof fails."""
        master, invert, acts_on_one, function = operations[operation]
        saved = (len(plan.cells), len(plan.inserts), dict(current), dict(inverted))
        source = term
        if invert:
            if term not in inverted:
                inverted[term] = plan.net(plan.values[term] ^ mask)
                plan.cells.append(("INVx1_ASAP7_75t_L", {"A": term, "Y": inverted[term]}))
            source = inverted[term]
        output = plan.net(changed[net])
        # in front of a buffer the gate drives the buffer alone, which keeps the buffer's drive
        driver = routed.driver_cell(net)
        driver_master, driver_pins = routed.insts[driver]
        if re.match(r"(BUF|HB)", driver_master):
            plan.inserts.append((driver_pins["A"], master, {"A": driver_pins["A"], "B": source, "Y": output},
                                 [(driver, "A")]))
        else:
            plan.inserts.append((net, master, {"A": net, "B": source, "Y": output}, list(routed.loads[net])))
            for key, endpoint in current.items():
                if endpoint == net:
                    current[key] = output
        return saved

    # a change without new registers takes its terms from the routed netlist: the nets that
    # carry the inputs at the edge of what the new netlist computes afresh, most shared first
    def term_source(net):
        if net.startswith(f"{options.prefix}_net_"):
            return True
        driver = routed.drivers.get(net)
        if driver is None:
            return False
        if driver[0] is None:
            return net in routed.ports
        return routed.kind(driver[0]) in ("comb", "flop", "macro") and \
            not routed.insts[driver[0]][0].startswith("TIE")

    def routed_equal(net):
        value = new_values.get(net)
        found = [c for c in plan.by_value.get(value, ()) if plan.values[c] == value and term_source(c)]
        return min(found, key=rank) if found else None

    def edge_terms(key):
        found = set()
        seen = set()
        stack = [new_ends[new_key[key]]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = new.drivers.get(net)
            if driver is None or driver[0] is None or new.kind(driver[0]) != "comb":
                continue
            master, pins = new.insts[driver[0]]
            for pin in new.cells[master]["inputs"]:
                if pin in pins:
                    equal = routed_equal(pins[pin])
                    if equal:
                        found.add(equal)
                    else:
                        stack.append(pins[pin])
        return found

    if not plan.flops and mismatches():
        shared = defaultdict(int)
        for key in mismatches():
            if key in new_key:
                for net in edge_terms(key):
                    shared[net] += 1
        found = sorted(shared, key=lambda net: (-shared[net], rank(net)))[:32]
        terms += [net for net in found if net not in terms]
        print(f"eco_patch: {len(found)} terms from the routed netlist: " +
              " ".join(f"{net}({shared[net]})" for net in found[:12]))

    refused = set()
    while True:
        wrong = mismatches()
        if not wrong:
            break
        # a term can only explain differences where it acts
        choices = []
        for term in terms:
            for operation, (master, invert, acts_on_one, function) in operations.items():
                active = plan.values[term] if acts_on_one else mask ^ plan.values[term]
                if any(not ((target[key] ^ plan.values[current[key]]) & (mask ^ active)) for key in wrong):
                    choices.append((term, operation))
        candidates = []
        # a net can fix an endpoint only where it changes at every pattern at which that
        # endpoint differs
        differences = {target[key] ^ plan.values[current[key]] for key in wrong}
        # a fix of them all lies behind each of them, so a spread sample bounds the search
        sample = sorted(wrong)
        if not plan.flops:
            sample = sample[::max(1, len(sample) // 16)]
        for net in sorted(fan_in([current[key] for key in sample], 10)):
            name = routed.driver_cell(net)
            if name is None or routed.kind(name) != "comb" or net in plan.rewired or net in cone_nets:
                continue
            behind = None
            for term, operation in choices:
                if (net, term, operation) in refused:
                    continue
                master, invert, acts_on_one, function = operations[operation]
                value = function(plan.values[net], plan.values[term])
                if value == plan.values[net]:
                    continue
                delta = value ^ plan.values[net]
                if not plan.flops and not any(not (difference & ~delta) for difference in differences):
                    continue
                changed = trial(net, value)
                fixed, broken, agree = score(changed)
                if broken or not fixed:
                    continue
                if behind is None:
                    behind = {routed.insts[n][1][p] for n in cone_of(net)
                              for p in routed.cells[routed.insts[n][0]]["outputs"] if p in routed.insts[n][1]}
                if behind & cone_nets:
                    break
                delay = max(0, level.get(term, 0) + invert - level.get(net, 0))
                candidates.append(((-delay, fixed), net, term, operation, changed, agree))
        candidates.sort(key=lambda item: (item[0], item[1], item[2], item[3]), reverse=True)
        accepted = None
        for (delay, fixed), net, term, operation, changed, agree in candidates[:12]:
            # the endpoints that now look right must be so, and so must those behind the
            # edit whose patterns did not change
            saved = insert(net, term, operation, changed)
            edited = apply(routed, plan)
            edited_ends = edited.endpoints()
            checked = set(agree)
            outputs = [net] + [routed.insts[n][1][p] for n in cone_of(net)
                               for p in routed.cells[routed.insts[n][0]]["outputs"] if p in routed.insts[n][1]]
            for other in outputs:
                for key in endpoint_nets.get(other, ()):
                    if key in target and key in new_key and changed.get(other, plan.values[other]) == target[key]:
                        checked.add(key)
            agree = sorted(checked)
            pairs = [(new_ends[new_key[key]], edited_ends[key]) for key in agree]
            failed = prover.prove(pairs, (new, leaves), (edited, flop_identity))
            if failed is None:
                accepted = (fixed, delay, net, term, operation, changed)
                break
            del plan.cells[saved[0]:]
            del plan.inserts[saved[1]:]
            current.clear()
            current.update(saved[2])
            inverted.clear()
            inverted.update(saved[3])
            refused.add((net, term, operation))
            print(f"eco_patch: {operation} {term} on {net} only looked right, at {agree[failed]}, and is not used")
        if accepted is None:
            break
        fixed, delay, net, term, operation, changed = accepted
        plan.rewired.add(net)
        moved = plan.inserts[-1][0] != net
        for other, value in changed.items():
            if other != net or moved:
                plan.values[other] = value
                plan.by_value[value].append(other)
        if not moved:
            endpoint_nets[plan.inserts[-1][2]["Y"]] = endpoint_nets.pop(net, [])
        print(f"eco_patch: {operation} {term} on {net} ({routed.insts[routed.driver_cell(net)][0]}, "
              f"{len(routed.loads[net])} loads) fixes {fixed} endpoints, {-delay} levels later")

    # what still differs takes the new netlist's cone at its pin
    def take_new_cone(key):
        # nets that the copy takes over from the routed netlist are proved first, as above
        for attempt in range(64):
            saved = (len(plan.cells), set(plan.reused), plan.count)
            source = plan.realize(new_ends[new_key[key]])
            pairs = sorted(item for item in plan.reused.items() if item[0] not in saved[1])
            failed = prover.prove(pairs, (new, leaves), (apply(routed, plan), flop_identity)) if pairs else None
            if failed is None:
                break
            del plan.cells[saved[0]:]
            for net in set(plan.reused) - saved[1]:
                del plan.reused[net]
            for count in range(saved[2] + 1, plan.count + 1):
                name = f"{options.prefix}_net_{count}"
                plan.by_value[plan.values.pop(name)].remove(name)
            plan.count = saved[2]
            banned.add(pairs[failed])
            print(f"eco_patch: {pairs[failed][1]} only looked like {pairs[failed][0]} and is not used")
        else:
            sys.exit(f"eco_patch: no proved copy of the new cone at {key}")
        if key[0] == "port":
            # an output keeps its port buffer, which takes the new cone
            inst = routed.driver_cell(key[1])
            if inst is None or not re.match(r"BUF", routed.insts[inst][0]):
                sys.exit(f"eco_patch: port {key[1]} has no buffer of its own")
            pin = "A"
        else:
            inst = key[1]
            pin = key[2] if key[0] in ("gate", "macro") else "D"
        plan.endpoints.append((inst, pin, source))
        current[key] = source
        print(f"eco_patch: {key} takes the new cone")

    taken = set()
    for key in sorted(mismatches()):
        take_new_cone(key)
        taken.add(key)

    # the proof: every endpoint behind an edit against the new netlist; one that the patterns
    # passed but the proof refutes takes the new netlist's cone too, and the proof runs again
    for attempt in range(32):
        edited = apply(routed, plan)
        edited_ends = edited.endpoints()
        edited_index = {name: index for index, name in enumerate(edited.order())}
        touched = [net for net in edited.drivers if net.startswith(f"{options.prefix}_net_")]
        touched += [pins["A"] for net, master, pins, loads in plan.inserts]
        behind = set(touched)
        for name in tfo(edited, touched, edited_index):
            master, pins = edited.insts[name]
            behind.update(pins[p] for p in edited.cells[master]["outputs"] if p in pins)
        pairs = []
        pair_keys = []
        for key, net in new_ends.items():
            partner = routed_key(key)
            if partner[0] == "reg" and partner[1] is None:
                partner = ("reg", flop_names[key[1]])
            if edited_ends[partner] in behind:
                pairs.append((net, edited_ends[partner]))
                pair_keys.append(partner)
        failed = prover.prove(pairs, (new, leaves), (edited, flop_identity))
        if failed is None:
            break
        key = pair_keys[failed]
        if key in taken or key not in new_key:
            sys.exit(f"eco_patch: the edited netlist differs from the new one at {pairs[failed]}")
        print(f"eco_patch: {key} differs in a case the patterns missed")
        take_new_cone(key)
        taken.add(key)
    else:
        sys.exit("eco_patch: the edited netlist still differs from the new one after 32 rounds")
    print(f"eco_patch: {len(pairs)} endpoints behind the edits proved equal to the new netlist's, "
          f"in {prover.runs} runs of the combinational check")

    write(options.out, plan)
    if options.names:
        with open(options.names, "w") as stream:
            for name, partner in sorted(identity.items()):
                if partner and partner != name:
                    stream.write(f"{partner} {name}\n")
            for name, (flop, output) in sorted(flop_net.items()):
                if flop != name:
                    stream.write(f"{flop} {name}\n")
    new_cells = len(plan.cells) + len(plan.inserts) + len(plan.flops)
    print(f"eco_patch: {len(plan.flops)} registers, {len(plan.cells)} cone cells and "
          f"{len(plan.inserts)} inserted gates ({new_cells} cells), {len(plan.endpoints)} pins rewired")


def routed_clock_neighbours(routed, new, name):
    """Clock source of a new register in the routed netlist, and registers beside it there."""
    source = new.clock_source(name)
    unit = name.split(".")[0]
    neighbours = []
    for other, (master, pins) in routed.insts.items():
        if routed.cells[master]["kind"] == "flop" and other.split(".")[0] == unit and \
                routed.clock_source(other) == source:
            neighbours.append(other)
    if not neighbours:
        sys.exit(f"eco_patch: no register of {unit} in the routed netlist shares {name}'s clock {source}")
    return neighbours


def apply(routed, plan):
    """A copy of the routed netlist with the planned edits."""
    prefix = plan.prefix
    edited = Netlist.__new__(Netlist)
    edited.cells = routed.cells
    edited.ports = routed.ports
    edited.insts = {name: (master, dict(pins)) for name, (master, pins) in routed.insts.items()}
    for index, (net, master, pins, loads) in enumerate(plan.inserts, 1):
        for name, pin in loads:
            if name is None:
                sys.exit(f"eco_patch: {net} drives a port, which an inserted gate cannot take over")
            edited.insts[name][1][pin] = pins["Y"]
        edited.insts[f"{prefix}_term_{index}"] = (master, dict(pins))
    for index, (master, pins) in enumerate(plan.cells, 1):
        edited.insts[f"{prefix}_cell_{index}"] = (master, {p: n for p, n in pins.items() if n})
    for flop, master, data, output, neighbours in plan.flops:
        edited.insts[flop] = (master, {"D": data, "QN": output})
    for inst, pin, net in plan.endpoints:
        edited.insts[inst][1][pin] = net
    edited.drivers = {}
    edited.loads = defaultdict(list)
    for name, (master, pins) in edited.insts.items():
        directions = edited.cells[master]["directions"]
        for pin, net in pins.items():
            if directions[pin.split("[")[0]] == "output":
                edited.drivers[net] = (name, pin)
            else:
                edited.loads[net].append((name, pin))
    for port, kind in edited.ports.items():
        if kind == "input":
            edited.drivers[port] = (None, port)
        else:
            edited.loads[port].append((None, port))
    return edited


def tcl_word(text):
    return text if re.fullmatch(r"[A-Za-z0-9_./:-]+", text) else "{" + text + "}"


def write(path, plan):
    def pins_list(pins):
        return " ".join(f"{pin} {tcl_word(net) if net else '{}'}" for pin, net in sorted(pins.items()))

    prefix = plan.prefix
    lines = ["set eco_cells {"]
    for index, (master, pins) in enumerate(plan.cells, 1):
        lines.append(f"  {{{prefix}_cell_{index} {master} {{{pins_list(pins)}}}}}")
    lines.append("}")
    lines.append("set eco_inserts {")
    for index, (net, master, pins, loads) in enumerate(plan.inserts, 1):
        moved = " ".join(f"{tcl_word(name)} {pin}" for name, pin in sorted(loads))
        lines.append(f"  {{{prefix}_term_{index} {master} {{{pins_list(pins)}}} {{{moved}}}}}")
    lines.append("}")
    lines.append("set eco_flops {")
    for flop, master, data, output, neighbours in plan.flops:
        lines.append(f"  {{{tcl_word(flop)} {master} {tcl_word(data)} {tcl_word(output)} {{")
        for start in range(0, len(neighbours), 4):
            lines.append("    " + " ".join(tcl_word(n) for n in sorted(neighbours)[start:start + 4]))
        lines.append("  }}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for inst, pin, net in plan.endpoints:
        lines.append(f"  {{{tcl_word(inst)} {pin} {tcl_word(net)}}}")
    lines.append("}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def run():
    # a thread of its own for the deep recursion through long cones
    outcome = []

    def target():
        try:
            main()
            outcome.append(0)
        except SystemExit as stop:
            if isinstance(stop.code, str):
                print(stop.code, file=sys.stderr)
                outcome.append(1)
            else:
                outcome.append(stop.code or 0)

    threading.stack_size(1 << 27)
    worker = threading.Thread(target=target)
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 1)


if __name__ == "__main__":
    run()
