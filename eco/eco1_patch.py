#!/usr/bin/env python3
"""Functional patch of ECO 1 on the routed netlist of release 1.0.

We simulate the routed netlist and the patched synthesized one on the same
random leaves, and a register whose D differs has changed. Its old D is gated
by one AND or OR where that is enough, and otherwise its D cone is copied from
the new netlist back to nets that the old one already has. Every reuse and
every changed D is proved with BDDs.
"""

import argparse
import collections
import functools
import glob
import gzip
import itertools
import operator
import os
import re
import sys
import zlib

SWITCHED_LANE = re.compile(r"^u_lane\[([3-9]|\d\d+)\]\.")
CLAMP = re.compile(r"^u_clamp")


# Liberty

class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "gate"
        self.state = None
        self.data_positive = True


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def compile_function(text):
    python = text.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
    python = re.sub(r"\b1\b", "(-1)", python)
    return compile(python, text, "eval")


def read_liberty(lib_dir):
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        files += glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*"))
    files = [f for f in files if "FAKE" not in f]
    files += glob.glob(os.path.join(lib_dir, "fakeregfile_*.lib"))
    if not files:
        sys.exit(f"eco1_patch: no Liberty files in {lib_dir}")

    masters = {}
    for path in sorted(files):
        cell = None
        pin = None
        with open_text(path) as lib:
            for line in lib:
                line = line.strip()
                if line.startswith("cell") and (m := re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', line)):
                    cell = masters.setdefault(m.group(1), Master(m.group(1)))
                    pin = None
                elif cell is None:
                    continue
                elif m := re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line):
                    pin = m.group(2)
                elif m := re.match(r"direction\s*:\s*(\w+)", line):
                    if m.group(1) == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif m.group(1) == "output":
                        cell.outputs.setdefault(pin, None)
                elif m := re.match(r'function\s*:\s*"([^"]*)"', line):
                    if pin in cell.outputs:
                        cell.outputs[pin] = m.group(1)
                elif m := re.match(r"ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", line):
                    cell.kind = "register"
                    cell.state = (m.group(1), m.group(2))
                elif m := re.match(r'next_state\s*:\s*"([^"]*)"', line):
                    # Scan enable low: the stored value follows D or its complement
                    code = compile_function(m.group(1))
                    values = {"SE": 0, "SI": 0, "D": 0}
                    cell.data_positive = (eval(code, {}, {"v": values}) & 1) == 0
                elif re.match(r"(latch|statetable)\s*\(", line):
                    cell.kind = "latch"

    for cell in masters.values():
        if cell.kind == "gate" and any(f is None for f in cell.outputs.values()):
            cell.kind = "macro"
        cell.code = {pin: compile_function(f) for pin, f in cell.outputs.items()
                     if f is not None and cell.kind in ("gate", "register")}
    return masters


# Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bB][01]+|[(){},.\[\]:;]|\d+")


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.insts = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = collections.defaultdict(list)
        text = open(path).read()
        body = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
        for statement in body.split(";"):
            tokens = [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(statement)]
            if not tokens or tokens[0] in ("module", "endmodule", "wire"):
                continue
            if tokens[0] in ("input", "output"):
                self.read_port(tokens)
                continue
            if tokens[0] == "assign":
                sys.exit(f"eco1_patch: {path}: assign statements are not expected")
            master_name, name = tokens[0], tokens[1]
            if master_name not in masters:
                sys.exit(f"eco1_patch: {path}: no Liberty cell {master_name} for {name}")
            self.insts[name] = (masters[master_name], self.read_pins(tokens[2:], path, name))
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if pin in master.outputs or pin.split("[")[0] in master.outputs:
                    if net in self.driver:
                        sys.exit(f"eco1_patch: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for net in self.inputs:
            self.driver[net] = ("<port>", net)
        for net in self.outputs:
            self.loads[net].append(("<port>", net))

    def read_port(self, tokens):
        direction = tokens[0]
        if tokens[1] == "[":
            high, low, names = int(tokens[2]), int(tokens[4]), tokens[6:]
            bits = [f"{n}[{i}]" for n in names if n != "," for i in range(low, high + 1)]
        else:
            bits = [n for n in tokens[1:] if n != ","]
        (self.inputs if direction == "input" else self.outputs).extend(bits)

    @staticmethod
    def read_pins(tokens, path, name):
        pins = {}
        i = 0
        while i < len(tokens):
            if tokens[i] != ".":
                i += 1
                continue
            pin = tokens[i + 1]
            depth = 0
            nets = []
            j = i + 2
            while True:
                t = tokens[j]
                if t == "(":
                    depth += 1
                elif t == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif t not in ("{", "}", ","):
                    if t.startswith("1'b") or t.startswith("1'B"):
                        sys.exit(f"eco1_patch: {path}: constant on {name}.{pin} is not expected")
                    nets.append(t)
                j += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            i = j + 1
        return pins

    def registers(self):
        return {n for n, (m, _) in self.insts.items() if m.kind == "register"}


# Simulation

class Simulator:
    def __init__(self, patterns, seed):
        self.bits = patterns
        self.mask = (1 << patterns) - 1
        self.seed = seed

    def leaf(self, key):
        # Deterministic words per leaf name, the same for both netlists
        state = zlib.crc32(key.encode(), self.seed) or 1
        words = []
        for _ in range((self.bits + 63) // 64):
            state = (state * 6364136223846793005 + 1442695040888963407) & ((1 << 64) - 1)
            words.append(state ^ (state >> 29))
        value = 0
        for word in words:
            value = (value << 64) | word
        return value & self.mask

    def run(self, netlist):
        values = {}
        stored = {}
        for name, (master, pins) in netlist.insts.items():
            if master.kind == "register":
                s = self.leaf("reg:" + name)
                state = s if master.data_positive else ~s & self.mask
                stored[name] = {master.state[0]: state, master.state[1]: ~state & self.mask}
        for net in netlist.inputs:
            values[net] = self.leaf("port:" + net)

        pending = set()

        def evaluate(net):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                source = netlist.driver.get(top)
                if source is None:
                    values[top] = self.leaf("undriven:" + top)
                    stack.pop()
                    continue
                name, pin = source
                master, pins = netlist.insts[name]
                if master.kind == "register":
                    values[top] = eval(master.code[pin], {}, {"v": stored[name]}) & self.mask
                    stack.pop()
                    continue
                if master.kind in ("macro", "latch"):
                    values[top] = self.leaf(f"pin:{name}/{pin}")
                    stack.pop()
                    continue
                missing = [pins[p] for p in master.inputs if p in pins and pins[p] not in values]
                if missing:
                    if top in pending:
                        sys.exit(f"eco1_patch: combinational loop through {top}")
                    pending.add(top)
                    stack.extend(missing)
                    continue
                pending.discard(top)
                inputs = {p: values[pins[p]] for p in master.inputs if p in pins}
                for out, code in master.code.items():
                    if out in pins:
                        values[pins[out]] = eval(code, {}, {"v": inputs}) & self.mask
                stack.pop()

        for net in list(netlist.driver) + list(netlist.loads):
            evaluate(net)
        return values


def data_signatures(netlist, values):
    return {name: values[pins["D"]] for name, (master, pins) in netlist.insts.items()
            if master.kind == "register" and "D" in pins}


# Proofs
# A random signature can match on a net whose function differs only under
# an address decode, which few patterns hit, so every reuse is proved with
# BDDs. Input ports come first in the order, so that address selects stay
# above the data that they select.

class BddLimit(Exception):
    pass


class Bdd:
    def __init__(self):
        self.var = [1 << 30, 1 << 30]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.cache = {}
        self.ceiling = None

    def node(self, var, low, high):
        if low == high:
            return low
        key = (var, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.var) >= self.ceiling:
                raise BddLimit()
            found = len(self.var)
            self.var.append(var)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = found
        return found

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        found = self.cache.get(key)
        if found is not None:
            return found
        top = min(self.var[f], self.var[g], self.var[h])
        parts = []
        for branch in (self.low, self.high):
            parts.append(self.ite(*[branch[x] if self.var[x] == top else x for x in (f, g, h)]))
        found = self.node(top, parts[0], parts[1])
        self.cache[key] = found
        return found


class Function:
    """A BDD node with the operators that the compiled Liberty functions use."""

    def __init__(self, bdd, node):
        self.bdd = bdd
        self.node = node

    def lift(self, other):
        if isinstance(other, Function):
            return other.node
        return 1 if other & 1 else 0

    def __and__(self, other):
        return Function(self.bdd, self.bdd.ite(self.node, self.lift(other), 0))

    def __or__(self, other):
        return Function(self.bdd, self.bdd.ite(self.node, 1, self.lift(other)))

    def __xor__(self, other):
        g = self.lift(other)
        return Function(self.bdd, self.bdd.ite(self.node, self.bdd.ite(g, 0, 1), g))

    def __invert__(self):
        return Function(self.bdd, self.bdd.ite(self.node, 0, 1))

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Prover:
    """Nodes are shared by all nets, and one net may add at most limit nodes.
    Leaves other than ports take their order from a depth-first walk, which
    keeps the bits that a comparator or adder pairs close together. A pair
    that fails in the shared table is tried again in a table of its own."""

    def __init__(self, netlists, limit):
        self.limit = limit
        self.ports = sorted({net for netlist in netlists for net in netlist.inputs}, key=natural_key)
        self.memo = {id(netlist): {} for netlist in netlists}
        self.fresh()

    def fresh(self):
        self.bdd = Bdd()
        self.levels = {"port:" + port: level for level, port in enumerate(self.ports)}
        for table in self.memo.values():
            table.clear()

    def leaf(self, key):
        if key not in self.levels:
            self.levels[key] = len(self.levels)
        return self.bdd.node(self.levels[key], 0, 1)

    def function(self, netlist, net):
        """BDD node of a net, or None where it grows past the limit."""
        memo = self.memo[id(netlist)]
        if net in memo:
            return memo[net]
        self.bdd.ceiling = len(self.bdd.var) + self.limit
        stack = [net]
        try:
            while stack:
                top = stack[-1]
                if top in memo:
                    stack.pop()
                    continue
                source = netlist.driver.get(top)
                if source is None:
                    memo[top] = self.leaf("undriven:" + top)
                    stack.pop()
                    continue
                name, pin = source
                if name == "<port>":
                    memo[top] = self.leaf("port:" + top)
                    stack.pop()
                    continue
                master, pins = netlist.insts[name]
                if master.kind == "register":
                    state = Function(self.bdd, self.leaf("reg:" + name))
                    if not master.data_positive:
                        state = ~state
                    values = {master.state[0]: state, master.state[1]: ~state}
                    memo[top] = self.value(eval(master.code[pin], {}, {"v": values}))
                    stack.pop()
                    continue
                if master.kind in ("macro", "latch"):
                    memo[top] = self.leaf(f"pin:{name}/{pin}")
                    stack.pop()
                    continue
                missing = [pins[p] for p in master.inputs if p in pins and pins[p] not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                if any(memo[pins[p]] is None for p in master.inputs if p in pins):
                    result = {out: None for out in master.code}
                else:
                    inputs = {p: Function(self.bdd, memo[pins[p]]) for p in master.inputs if p in pins}
                    result = {out: self.value(eval(code, {}, {"v": inputs}))
                              for out, code in master.code.items()}
                for out, node in result.items():
                    if out in pins:
                        memo[pins[out]] = node
                stack.pop()
        except (BddLimit, RecursionError):
            for pending in stack:
                memo.setdefault(pending, None)
        return memo[net]

    def value(self, result):
        if isinstance(result, Function):
            return result.node
        return 1 if result & 1 else 0

    def composes(self, new, net, old, inputs, combine):
        """Whether net of new equals combine() of the old nets in inputs,
        or None where the functions do not fit in the limit."""
        for attempt in range(2):
            if attempt == 1 or len(self.bdd.var) > 10 * self.limit:
                self.fresh()
            target = self.function(new, net)
            nodes = [self.function(old, name) for name in inputs]
            if target is None or None in nodes:
                continue
            self.bdd.ceiling = len(self.bdd.var) + self.limit
            try:
                result = combine(*[Function(self.bdd, node) for node in nodes])
            except (BddLimit, RecursionError):
                continue
            return self.value(result) == target
        return None

    def equal(self, netlist_a, net_a, netlist_b, net_b):
        """True or False where both functions fit in the limit, else None."""
        for attempt in range(2):
            if attempt == 1 or len(self.bdd.var) > 10 * self.limit:
                self.fresh()
            a = self.function(netlist_a, net_a)
            b = self.function(netlist_b, net_b)
            if a is not None and b is not None:
                return a == b
        return None


# Patch

def module_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def common_depth(a, b):
    depth = 0
    for x, y in zip(a.split("."), b.split(".")):
        if x != y:
            break
        depth += 1
    return depth


def build_patch(old, new, old_values, new_values, changed, mask, prover, combinations):
    # Old nets by signature, without nets driven inside the switched lanes
    by_signature = collections.defaultdict(list)
    for net, value in old_values.items():
        driver = old.driver.get(net)
        if driver is None or value in (0, mask):
            continue
        if SWITCHED_LANE.match(driver[0]):
            continue
        by_signature[value].append(net)

    cells = []
    copied = {}
    mapped = {}
    reused = set()
    refuted = set()
    gated = []

    def rank(net, register):
        driver = old.driver[net][0]
        return (-common_depth(driver, register), driver == "<port>", net)

    def map_net(net, register):
        if net in mapped:
            return mapped[net]
        candidates = by_signature.get(new_values[net], [])
        for candidate in sorted(candidates, key=lambda c: rank(c, register)):
            if prover.equal(new, net, old, candidate) is True:
                mapped[net] = candidate
                reused.add(candidate)
                return candidate
            refuted.add(candidate)
        name, pin = new.driver.get(net, (None, None))
        if name is None or name == "<port>" or new.insts[name][0].kind != "gate":
            sys.exit(f"eco1_patch: net {net} of the new netlist has no counterpart in the old one")
        if name not in copied:
            master, pins = new.insts[name]
            cell = f"{module_of(register)}.eco1_{len(cells)}"
            entry = {"name": cell, "master": master.name, "pins": {}, "source": name}
            cells.append(entry)
            copied[name] = entry
            for out in master.outputs:
                if out in pins:
                    entry["pins"][out] = f"{cell}_{out}"
            for p in master.inputs:
                if p in pins:
                    entry["pins"][p] = map_net(pins[p], register)
        entry = copied[name]
        mapped[net] = entry["pins"][pin]
        return mapped[net]

    # Gating of the old D
    # Where the new D only clears or only sets bits of the old one, the old
    # D net is kept and gated by an AND or OR with a net x: an old net, or
    # one new gate of two or three inputs on old nets of the old D cones.
    # The old logic then stays as it is, so this is tried before a copy.
    pool = set()
    stack = [old.insts[r][1]["D"] for r in changed]
    while stack:
        net = stack.pop()
        if net in pool:
            continue
        driver = old.driver.get(net)
        if driver is None or SWITCHED_LANE.match(driver[0]) or old_values[net] in (0, mask):
            continue
        pool.add(net)
        if driver[0] != "<port>" and old.insts[driver[0]][0].kind == "gate":
            master, pins = old.insts[driver[0]]
            stack.extend(pins[p] for p in master.inputs if p in pins)
    pool = sorted(pool)

    gates = {
        "AND2x2_ASAP7_75t_R": lambda *x: functools.reduce(operator.and_, x),
        "OR2x2_ASAP7_75t_R": lambda *x: functools.reduce(operator.or_, x),
        "NAND2x1_ASAP7_75t_R": lambda *x: ~functools.reduce(operator.and_, x),
        "NOR2x1_ASAP7_75t_R": lambda *x: ~functools.reduce(operator.or_, x),
    }
    for two, three in (("AND2x2", "AND3x1"), ("OR2x2", "OR3x1"), ("NAND2x1", "NAND3x1"), ("NOR2x1", "NOR3x1")):
        gates[f"{three}_ASAP7_75t_R"] = gates[f"{two}_ASAP7_75t_R"]
    made = []

    def x_candidates(care1, care0, register):
        def fits(value):
            return (value & care1) == care1 and (value & care0) == 0
        for candidate in made:
            if fits(candidate["value"]):
                yield candidate
        for net in sorted(pool, key=lambda c: rank(c, register)):
            if fits(old_values[net]):
                yield {"value": old_values[net], "master": None, "inputs": [net], "net": net}
        # Every input of an AND must cover care1, every input of an OR must
        # clear care0, and so on for the inverting gates.
        groups = {
            "AND": [n for n in pool if old_values[n] & care1 == care1],
            "OR": [n for n in pool if old_values[n] & care0 == 0],
            "NAND": [n for n in pool if old_values[n] & care0 == care0],
            "NOR": [n for n in pool if old_values[n] & care1 == 0],
        }
        for size in (2, 3):
            for kind, group in groups.items():
                master = {2: {"AND": "AND2x2", "OR": "OR2x2", "NAND": "NAND2x1", "NOR": "NOR2x1"},
                          3: {"AND": "AND3x1", "OR": "OR3x1", "NAND": "NAND3x1", "NOR": "NOR3x1"}}[size][kind]
                master += "_ASAP7_75t_R"
                for count, inputs in enumerate(itertools.combinations(group, size)):
                    if count >= combinations:
                        break
                    value = gates[master](*[old_values[n] for n in inputs]) & mask
                    if fits(value):
                        yield {"value": value, "master": master, "inputs": list(inputs), "net": None}

    # A change that eight registers could not take as a gate is taken as
    # broad, and the search is left out for the rest, which only costs time.
    failures = []

    def gate(register):
        if len(failures) >= 8:
            return None
        new_d = new.insts[register][1]["D"]
        old_d = old.insts[register][1]["D"]
        target, base = new_values[new_d], old_values[old_d]
        if target & ~base == 0:
            master, care1, care0 = "AND2x2_ASAP7_75t_R", target, base & ~target
        elif base & ~target == 0:
            master, care1, care0 = "OR2x2_ASAP7_75t_R", target & ~base, ~target & mask
        else:
            return None
        outer = gates[master]
        for candidate in x_candidates(care1, care0, register):
            inner = gates[candidate["master"]] if candidate["master"] else lambda x: x
            combine = lambda d, *x: outer(d, inner(*x))
            if prover.composes(new, new_d, old, [old_d] + candidate["inputs"], combine) is not True:
                continue
            if candidate["net"] is None:
                name = f"{module_of(register)}.eco1_{len(cells)}"
                candidate["net"] = f"{name}_Y"
                pins = dict(zip("ABC", candidate["inputs"]))
                pins["Y"] = candidate["net"]
                cells.append({"name": name, "master": candidate["master"], "source": None, "pins": pins})
                made.append(candidate)
            reused.update(n for n in candidate["inputs"])
            name = f"{module_of(register)}.eco1_{len(cells)}"
            cells.append({"name": name, "master": master, "source": None,
                          "pins": {"A": old_d, "B": candidate["net"], "Y": f"{name}_Y"}})
            reused.add(old_d)
            gated.append(register)
            return f"{name}_Y"
        failures.append(register)
        return None

    moves = []
    for register in changed:
        d_net = new.insts[register][1]["D"]
        moves.append((register, gate(register) or map_net(d_net, register)))
    return cells, moves, reused, refuted, gated


def apply_patch(old, cells, moves, masters):
    """The old netlist with the patch applied, as the ECO script will leave it."""
    patched = Netlist.__new__(Netlist)
    patched.path = old.path + " (patched)"
    patched.inputs = old.inputs
    patched.outputs = old.outputs
    patched.insts = dict(old.insts)
    for register, net in moves:
        master, pins = patched.insts[register]
        pins = dict(pins)
        pins["D"] = net
        patched.insts[register] = (master, pins)
    for cell in cells:
        patched.insts[cell["name"]] = (masters[cell["master"]], dict(cell["pins"]))
    patched.driver = {}
    patched.loads = collections.defaultdict(list)
    for name, (master, pins) in patched.insts.items():
        for pin, net in pins.items():
            if pin in master.outputs or pin.split("[")[0] in master.outputs:
                patched.driver[net] = (name, pin)
            else:
                patched.loads[net].append((name, pin))
    for net in patched.inputs:
        patched.driver[net] = ("<port>", net)
    for net in patched.outputs:
        patched.loads[net].append(("<port>", net))
    return patched


def sweep(patched):
    """Gates of the old netlist that drive nothing once the patch is in."""
    loads = {net: len(items) for net, items in patched.loads.items()}
    dead = set()
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in patched.insts.items():
            if name in dead or master.kind != "gate" or CLAMP.match(name) or ".eco1_" in name:
                continue
            outputs = [net for pin, net in pins.items() if pin in master.outputs]
            if outputs and all(loads.get(net, 0) == 0 for net in outputs):
                dead.add(name)
                changed = True
                for pin, net in pins.items():
                    if pin not in master.outputs:
                        loads[net] -= 1
    return sorted(dead)


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        sys.exit(f"eco1_patch: name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist of the database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--patch", help="Tcl data for the ECO script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", type=int, default=32768)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bdd-limit", type=int, default=200000)
    parser.add_argument("--rounds", type=int, default=3)
    parser.add_argument("--combinations", type=int, default=100000,
                        help="most input sets tried for one gate of a gated D")
    args = parser.parse_args()

    masters = read_liberty(args.lib_dir)
    old = Netlist(args.old, masters)
    new = Netlist(args.new, masters)
    print(f"eco1_patch: old {len(old.insts)} cells, new {len(new.insts)} cells")

    # Registers must pair up by name
    old_registers = old.registers()
    new_registers = new.registers()
    missing = sorted(new_registers - old_registers)
    extra = sorted(old_registers - new_registers)
    if missing or extra:
        for name in missing[:20]:
            print(f"eco1_patch: register {name} is only in the new netlist")
        for name in extra[:20]:
            print(f"eco1_patch: register {name} is only in the old netlist")
        sys.exit(f"eco1_patch: {len(missing)} registers only new, {len(extra)} only old")
    for name in new_registers:
        if new.insts[name][0].data_positive != old.insts[name][0].data_positive:
            sys.exit(f"eco1_patch: register {name} changed polarity")

    # Signatures and changed registers
    simulator = Simulator(args.patterns, args.seed)
    old_values = simulator.run(old)
    new_values = simulator.run(new)
    old_data = data_signatures(old, old_values)
    new_data = data_signatures(new, new_values)
    changed = sorted(n for n in new_data if new_data[n] != old_data[n])
    print(f"eco1_patch: {len(changed)} changed registers in {args.patterns} patterns")
    for module, count in sorted(collections.Counter(module_of(n) for n in changed).items()):
        print(f"eco1_patch:   {count:4d} in {module}")

    # Patch and checks
    # The D of every changed register in the patched old netlist is proved
    # equal to the new one's by BDD. Every other register is compared under
    # the patterns of a further seed, and one that differs there had a change
    # too rare for the first seed: it joins the changed ones and the patch is
    # built again.
    prover = Prover([old, new], args.bdd_limit)
    for attempt in range(args.rounds):
        cells, moves, reused, refuted, gated = build_patch(old, new, old_values, new_values, changed,
                                                    simulator.mask, prover, args.combinations)
        patched = apply_patch(old, cells, moves, masters)
        prover.memo[id(patched)] = {}
        unproved = []
        for register in changed:
            proof = prover.equal(new, new.insts[register][1]["D"], patched, patched.insts[register][1]["D"])
            if proof is False:
                sys.exit(f"eco1_patch: the patch gives {register} another function")
            if proof is None:
                unproved.append(register)
        if unproved:
            sys.exit(f"eco1_patch: {len(unproved)} changed registers not proved within the BDD limit, "
                     f"first {unproved[0]}")

        check = Simulator(args.patterns, args.seed + 1 + attempt)
        reference = data_signatures(new, check.run(new))
        patched_data = data_signatures(patched, check.run(patched))
        wrong = sorted(n for n in reference if patched_data[n] != reference[n])
        if not wrong:
            break
        print(f"eco1_patch: {len(wrong)} more changed registers under seed {check.seed}, first {wrong[0]}")
        changed = sorted(set(changed) | set(wrong))
    else:
        sys.exit(f"eco1_patch: registers still differ after {args.rounds} rounds")
    del old_values, new_values

    old_masters = collections.Counter(old.insts[n][0].name.split("_")[0] for n in old_registers)
    new_masters = collections.Counter(new.insts[n][0].name.split("_")[0] for n in new_registers)
    lines = [f"ECO 1 functional patch, {args.patterns} random patterns",
             f"old netlist {args.old}: {len(old.insts)} cells",
             f"new netlist {args.new}: {len(new.insts)} cells",
             f"{len(new_registers)} registers paired by name, with the same polarity",
             "  old: " + ", ".join(f"{count} {master}" for master, count in sorted(old_masters.items())),
             "  new: " + ", ".join(f"{count} {master}" for master, count in sorted(new_masters.items())), "",
             f"Changed registers: {len(changed)}"]
    lines += [f"  {name}" for name in changed]
    lines += ["", f"Old D gated: {len(gated)} registers, D cone copied: {len(changed) - len(gated)}"]

    dead = sweep(patched)

    by_master = collections.Counter(cell["master"] for cell in cells)
    lines += ["", f"Cells added: {len(cells)}"]
    lines += [f"  {count:4d} {master}" for master, count in sorted(by_master.items())]
    lines += ["", f"Old nets reused: {len(reused)}"]
    lines += [f"  {net}" for net in sorted(reused)]
    lines += ["", f"Old gates expected to go dead: {len(dead)}"]
    lines += [f"  {name}" for name in dead]
    lines += ["", f"Signature matches refuted by BDD: {len(refuted)}"]
    lines += [f"  {net}" for net in sorted(refuted)]
    lines += ["", "Patched old netlist: the D of every changed register is proved equal to the "
              "new netlist's by BDD,", f"and every register's D matches under {args.patterns} "
              f"patterns of seed {check.seed}"]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"eco1_patch: {len(cells)} cells added, {len(reused)} old nets reused, "
          f"{len(dead)} old gates expected to go dead")

    if args.patch:
        with open(args.patch, "w") as patch:
            patch.write("# ECO 1 patch data\n")
            patch.write("set eco1_cells {\n")
            for cell in cells:
                pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in cell["pins"].items())
                patch.write(f"  {{{tcl_word(cell['name'])} {cell['master']} {{{pins}}}}}\n")
            patch.write("}\n")
            new_nets = sorted({net for cell in cells for pin, net in cell["pins"].items()
                               if pin in masters[cell["master"]].outputs})
            patch.write("set eco1_nets {\n")
            patch.write("".join(f"  {tcl_word(net)}\n" for net in new_nets))
            patch.write("}\n")
            patch.write("set eco1_moves {\n")
            patch.write("".join(f"  {{{tcl_word(r)} {tcl_word(n)}}}\n" for r, n in moves))
            patch.write("}\n")
            patch.write(f"set eco1_dead_expected {len(dead)}\n")


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
