#!/usr/bin/env python3
"""Gate network of ECO 2, the read-only ID register at 0x010, from spare cells.

The network taps nets of the tape-out base that already carry a term it needs.
They are found by function, not by name: every net in the fan-out of the APB
ports and of the reset and ready registers is simulated on all values of those
leaves and compared with each term and its complement. The gates that make
load_id and the spare flop's D from the terms found are the smallest that a
search over those terms gives (design "reuse"). Where a term is missing, or
with --ports-only, the network is built from the ports and the two registers
alone (design "ports").
"""

import argparse
import itertools
import json
import re
import sys

from eco1_patch import Netlist, read_liberty

ADDRESS_BITS = range(2, 12)

# Leaves: the APB inputs that the change reads and the two registers whose
# inverted outputs give the reset and ready states
PORT_LEAVES = {"psel": "apb_psel", "penable": "apb_penable", "pwrite": "apb_pwrite"}
PORT_LEAVES.update({f"a{bit}": f"apb_paddr[{bit}]" for bit in ADDRESS_BITS})
REGISTER_LEAVES = {"nprst": ("u_rst_apb_sync.q", "QN"), "nready": ("u_config.u_apb.ready", "QN")}
LEAVES = list(PORT_LEAVES) + list(REGISTER_LEAVES)

# Terms over the leaves, each with its value over the atoms of load_id
# (decide, write, word4, high). decide: the setup phase of an access out of
# reset; word4 and high: word[3:0] == 4 and word[9:4] != 0; hold: read_id
# keeps its value (no prst, no access).
HIGH = "(a6 | a7 | a8 | a9 | a10 | a11)"
TERMS = {
    "decide": ("nprst & psel & ~(penable & ~nready)", "decide"),
    "read": ("nprst & psel & ~pwrite & ~(penable & ~nready)", "decide & ~write"),
    "word4": ("~a2 & ~a3 & a4 & ~a5", "word4"),
    "high": (HIGH, "high"),
    "hit": (f"~a2 & ~a3 & a4 & ~a5 & ~{HIGH}", "word4 & ~high"),
    "hold": ("nprst & ~psel", None),
}
LOAD_ATOMS = ["decide", "write", "word4", "high"]
LOAD = "decide & ~write & word4 & ~high"
ID_ATOMS = ["load", "hold", "q"]
ID_NEXT = "load | hold & q"

# Registers whose D input the change takes over, and the ports it drives
REGISTERS = {
    "read_low0": "u_config.u_apb.read_low[0]",
    "read_low10": "u_config.u_apb.read_low[10]",
    "error": "u_config.u_apb.apb_pslverr",
}
ID_PORTS = ["apb_prdata[30]", "apb_prdata[29]", "apb_prdata[28]", "apb_prdata[25]"]

# Cells after load_id and the spare flop's D, as (name, kind, pins, function)
# Bits 0 and 10 and the error are XORed with load_id, which gives OR and AND
# NOT at one gate each: on a read of ID their old D inputs are 0 (no register
# at 0x010) and 1 (unmapped address), as the check of the cells proves.
# The spare flop stores read_id itself, as synthesis keeps every register's
# polarity, so that the equivalence checker can pair it with the RTL's.
OUTPUTS = [
    ("low0_d", "XOR2x1", {"A": "old:read_low0", "B": "load_id"}, "read_low[0] next: old D or load_id"),
    ("low10_d", "XOR2x1", {"A": "old:read_low10", "B": "load_id"}, "read_low[10] next: old D or load_id"),
    ("error_d", "XOR2x1", {"A": "old:error", "B": "load_id"}, "apb_pslverr next: old D and not load_id"),
    ("read_id_n", "DFFHQNx1", {"D": "id_d"}, "register read_id, complement on QN"),
    ("read_id", "INVx1", {"A": "read_id_n"}, "read_id"),
] + [(f"id_bit{port[11:-1]}", "BUFx2", {"A": "read_id"}, f"{port} from read_id") for port in ID_PORTS]

PORTS_ONLY = [
    ("zero_11_10", "NOR2x1", {"A": "leaf:a11", "B": "leaf:a10"}, "a11 and a10 low"),
    ("zero_9_8", "NOR2x1", {"A": "leaf:a9", "B": "leaf:a8"}, "a9 and a8 low"),
    ("zero_7_6", "NOR2x1", {"A": "leaf:a7", "B": "leaf:a6"}, "a7 and a6 low"),
    ("zero_5_3", "NOR2x1", {"A": "leaf:a5", "B": "leaf:a3"}, "a5 and a3 low"),
    ("zero_2_write", "NOR2x1", {"A": "leaf:a2", "B": "leaf:pwrite"}, "a2 low, a read"),
    ("high_set", "NAND2x1", {"A": "zero_11_10", "B": "zero_9_8"}, "one of a11 to a8 set"),
    ("middle_set", "NAND2x1", {"A": "zero_7_6", "B": "zero_5_3"}, "one of a7 to a5 or a3 set"),
    ("low_miss", "NAND2x1", {"A": "zero_2_write", "B": "leaf:a4"}, "not (a4, a2 low, a read)"),
    ("penable_low", "INVx1", {"A": "leaf:penable"}, "not penable"),
    ("no_decide", "OAI22x1", {"A1": "penable_low", "A2": "leaf:nready", "B1": "leaf:psel", "B2": "leaf:psel"},
     "not decide (out of reset)"),
    ("address_hit", "NOR2x1", {"A": "high_set", "B": "middle_set"}, "a11 to a5 and a3 low"),
    ("read_hit", "NOR2x1", {"A": "low_miss", "B": "no_decide"}, "decide, a read, a4 set, a2 low"),
    ("no_load", "NAND2x1", {"A": "address_hit", "B": "read_hit"}, "not a read of ID, prst aside"),
    ("prst", "INVx1", {"A": "leaf:nprst"}, "prst"),
    ("load_id", "NOR2x1", {"A": "no_load", "B": "prst"}, "read of ID in its setup phase"),
    ("hold", "NOR2x1", {"A": "prst", "B": "leaf:psel"}, "no prst, no access"),
    ("id_d_n", "AOI22x1", {"A1": "hold", "A2": "read_id", "B1": "load_id", "B2": "load_id"},
     "~(hold & read_id | load_id)"),
    ("id_d", "INVx1", {"A": "id_d_n"}, "read_id next"),
] + OUTPUTS

# Gates for the search: kind, input count, function, pins and formula.
# AOI22 and OAI22 serve as AOI21 and OAI21 with their B pins joined.
GATES = [
    ("NAND2x1", 2, lambda a, b: ~(a & b), lambda a, b: {"A": a, "B": b}, "~({0} & {1})"),
    ("NOR2x1", 2, lambda a, b: ~(a | b), lambda a, b: {"A": a, "B": b}, "~({0} | {1})"),
    ("INVx1", 1, lambda a: ~a, lambda a: {"A": a}, "~{0}"),
    ("AOI22x1", 3, lambda a, b, c: ~(a & b | c), lambda a, b, c: {"A1": a, "A2": b, "B1": c, "B2": c},
     "~({0} & {1} | {2})"),
    ("OAI22x1", 3, lambda a, b, c: ~((a | b) & c), lambda a, b, c: {"A1": a, "A2": b, "B1": c, "B2": c},
     "~(({0} | {1}) & {2})"),
]


def atom_tables(count):
    rows = 1 << count
    return [sum(1 << row for row in range(rows) if row >> i & 1) for i in range(count)], (1 << rows) - 1


def search(signals, target, full, most=3):
    """Smallest tree of gates over the signals, as nested (kind, inputs) with
    signals as strings, or None beyond most gates"""
    found = {}
    by_cost = [[]]
    for source, table in signals:
        if table not in found:
            found[table] = source
            by_cost[0].append(table)
    for cost in range(1, most + 1):
        if target in found:
            break
        level = []
        for kind, arity, function, _, _ in GATES:
            for costs in itertools.product(range(cost), repeat=arity):
                if sum(costs) != cost - 1 or (arity >= 2 and costs[0] > costs[1]):
                    continue
                for inputs in itertools.product(*(by_cost[c] for c in costs)):
                    if arity >= 2 and costs[0] == costs[1] and inputs[0] >= inputs[1]:
                        continue
                    table = function(*inputs) & full
                    if table not in found:
                        found[table] = (kind, inputs)
                        level.append(table)
        by_cost.append(level)
    if target not in found:
        return None

    def tree(table):
        node = found[table]
        return node if isinstance(node, str) else (node[0], [tree(t) for t in node[1]])

    return tree(target)


def cells_of(tree, root, prefix):
    """Cells of a search tree, the root named root and the rest prefix_N"""
    cells = []
    names = {}

    def build(node, name=None):
        if isinstance(node, str):
            return node
        kind, inputs = node
        sources = [build(child) for child in inputs]
        key = (kind, tuple(sources))
        if key in names and name is None:
            return names[key]
        name = name or f"{prefix}_{len(cells) + 1}"
        gate = next(g for g in GATES if g[0] == kind)
        plain = [source.split(":")[-1] for source in sources]
        cells.append((name, kind, gate[3](*sources), gate[4].format(*plain)))
        names[key] = name
        return name

    build(tree, root)
    return cells


class Bits(int):
    """Truth table over all leaf values, with ~ kept to the table's width."""

    width = 0

    def __new__(cls, value):
        return super().__new__(cls, value & ((1 << cls.width) - 1))

    def __invert__(self):
        return Bits(~int(self))

    def __and__(self, other):
        return Bits(int(self) & int(other))

    def __or__(self, other):
        return Bits(int(self) | int(other))

    def __xor__(self, other):
        return Bits(int(self) ^ int(other))

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def leaf_tables(count):
    Bits.width = 1 << count
    tables = []
    for i in range(count):
        run = (1 << (1 << i)) - 1
        value = run << (1 << i)
        span = 2 << i
        while span < Bits.width:
            value |= value << span
            span *= 2
        tables.append(Bits(value))
    return tables


def register_instance(netlist, base):
    found = [name for name in netlist.insts if name == base or name.startswith(base + "$")]
    if len(found) != 1:
        sys.exit(f"eco2_patch: register {base} matches {len(found)} cells in {netlist.path}")
    master, pins = netlist.insts[found[0]]
    if master.kind != "register":
        sys.exit(f"eco2_patch: {found[0]} is a {master.name}, not a register")
    return found[0], master, pins


def qn_after(master, d):
    state = d if master.data_positive else 1 - d
    return eval(master.code["QN"], {}, {"v": {master.state[0]: state, master.state[1]: 1 - state}}) & 1


def simulate(netlist, leaf_nets, tables):
    """Tables of every net whose cone lies within the leaves"""
    values = dict(zip(leaf_nets, tables))
    queue = list(leaf_nets)
    seen = set()
    while queue:
        net = queue.pop()
        for name, _ in netlist.loads.get(net, []):
            if name == "<port>" or name in seen:
                continue
            master, pins = netlist.insts[name]
            if master.kind != "gate":
                continue
            inputs = [pins[p] for p in master.inputs if p in pins]
            if not all(n in values for n in inputs):
                continue
            seen.add(name)
            v = {p: values[pins[p]] for p in master.inputs if p in pins}
            for out, code in master.code.items():
                if out in pins and pins[out] not in values:
                    values[pins[out]] = Bits(eval(code, {}, {"v": v}))
                    queue.append(pins[out])
    return values


def expression_of(term):
    if term.startswith("not_"):
        return f"~({TERMS[term[4:]][0]})"
    return TERMS[term][0]


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        sys.exit(f"eco2_patch: name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the tape-out base")
    parser.add_argument("--synth", required=True, help="synthesis of the patched RTL, for read_id's name")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--json", required=True, help="network for the check of the cells")
    parser.add_argument("--tcl", required=True, help="network for the ECO script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--ports-only", action="store_true", help="take no term from the netlist")
    args = parser.parse_args()

    masters = read_liberty(args.lib_dir)
    netlist = Netlist(args.netlist, masters)

    # Name of read_id in the patched RTL's synthesis
    with open(args.synth) as file:
        names = set(re.findall(r"\\(u_config\.u_apb\.read_id(?:\$\S*)?)\s", file.read()))
    if len(names) != 1:
        sys.exit(f"eco2_patch: {len(names)} registers named u_config.u_apb.read_id in {args.synth}")
    register_name = names.pop()

    # Leaves by port and register name
    leaf_nets = {}
    for leaf, port in PORT_LEAVES.items():
        if port not in netlist.inputs:
            sys.exit(f"eco2_patch: no input port {port}")
        leaf_nets[leaf] = port
    for leaf, (base, pin) in REGISTER_LEAVES.items():
        name, master, pins = register_instance(netlist, base)
        if pin not in pins:
            sys.exit(f"eco2_patch: {name} has no {pin} connection")
        leaf_nets[leaf] = pins[pin]
    tables = dict(zip(LEAVES, leaf_tables(len(LEAVES))))
    values = simulate(netlist, [leaf_nets[leaf] for leaf in LEAVES], [tables[leaf] for leaf in LEAVES])

    # The ready register must load ~prst, so that its QN is ~ready
    _, _, ready_pins = register_instance(netlist, REGISTER_LEAVES["nready"][0])
    if values.get(ready_pins["D"]) != tables["nprst"]:
        sys.exit("eco2_patch: the ready register does not load the complement of prst")

    # Terms by function, in either polarity
    found = {}
    for term, (expression, _) in TERMS.items():
        target = eval(expression, {}, tables)
        for source, table in ((f"term:{term}", target), (f"term:not_{term}", ~target)):
            nets = sorted(net for net, value in values.items() if value == table and net not in netlist.inputs)
            if nets:
                found[source] = nets
        print(f"eco2_patch: {term} = {expression}: {len(found.get(f'term:{term}', []))} nets, "
              f"{len(found.get(f'term:not_{term}', []))} with its complement")

    # Registers whose D changes: QN must give the complement of D, so that D
    # is the register's next value
    registers = {}
    for key, base in REGISTERS.items():
        name, master, pins = register_instance(netlist, base)
        if "QN" not in master.code or qn_after(master, 1) != 0 or qn_after(master, 0) != 1:
            sys.exit(f"eco2_patch: {name} ({master.name}) has no QN that follows the complement of D")
        registers[key] = {"register": base, "instance": name, "old_d": pins["D"]}

    # load_id from the terms over its atoms, then the flop's D from load_id,
    # hold and read_id
    cells = None
    if not args.ports_only:
        atoms, full = atom_tables(len(LOAD_ATOMS))
        atom_values = dict(zip(LOAD_ATOMS, atoms))
        signals = [("leaf:pwrite", atom_values["write"])]
        for term, (_, over_atoms) in TERMS.items():
            if over_atoms is None:
                continue
            table = eval(over_atoms, {}, atom_values) & full
            for source, value in ((f"term:{term}", table), (f"term:not_{term}", ~table & full)):
                if source in found:
                    signals.append((source, value))
        load_tree = search(signals, eval(LOAD, {}, atom_values) & full, full)

        atoms, full = atom_tables(len(ID_ATOMS))
        atom_values = dict(zip(ID_ATOMS, atoms))
        signals = [("load_id", atom_values["load"]), ("read_id", atom_values["q"])]
        for source, value in (("term:hold", atom_values["hold"]), ("term:not_hold", ~atom_values["hold"] & full)):
            if source in found:
                signals.append((source, value))
        id_tree = search(signals, eval(ID_NEXT, {}, atom_values) & full, full)

        if load_tree is None or id_tree is None or isinstance(load_tree, str) or isinstance(id_tree, str):
            print("eco2_patch: the terms found make no load_id or flop D within three gates, "
                  "so the network is built from the ports")
        else:
            cells = cells_of(load_tree, "load_id", "load") + cells_of(id_tree, "id_d", "id") + OUTPUTS
    design = "reuse" if cells else "ports"
    if cells is None:
        cells = PORTS_ONLY

    # Output and tables
    sources = {}
    for leaf in LEAVES:
        sources[f"leaf:{leaf}"] = [leaf_nets[leaf]]
    sources.update(found)
    for key, register in registers.items():
        sources[f"old:{key}"] = [register["old_d"]]

    network = {
        "design": design,
        "leaves": {leaf: leaf_nets[leaf] for leaf in LEAVES},
        "terms": {source[5:]: {"function": expression_of(source[5:]), "nets": nets}
                  for source, nets in found.items()},
        "registers": registers,
        "cells": [{"name": n, "kind": k, "pins": p, "function": f} for n, k, p, f in cells],
        "d_pins": {key: f"{key.replace('read_low', 'low')}_d" for key in registers},
        "ports": {port: f"id_bit{port[11:-1]}" for port in ID_PORTS},
        "flop": "read_id_n",
        "register": register_name,
    }
    with open(args.json, "w") as out:
        json.dump(network, out, indent=1)
        out.write("\n")

    names = {n for n, _, _, _ in cells}
    with open(args.tcl, "w") as out:
        out.write(f"set eco2_design {design}\n\n")
        out.write("set eco2_sources {\n")
        used = {source for _, _, pins, _ in cells for source in pins.values() if source not in names}
        for source in sorted(used):
            if source not in sources or not sources[source]:
                sys.exit(f"eco2_patch: the network reads {source}, which has no net")
            out.write(f"  {source} {{{' '.join(tcl_word(n) for n in sources[source])}}}\n")
        out.write("}\n\nset eco2_cells {\n")
        for name, kind, pins, function in cells:
            pin_words = " ".join(f"{pin} {source}" for pin, source in pins.items())
            out.write(f"  {{{name} {kind} {{{pin_words}}} {{{function}}}}}\n")
        out.write("}\n\nset eco2_d_pins {\n")
        for key, cell in network["d_pins"].items():
            out.write(f"  {tcl_word(registers[key]['instance'])} {cell}\n")
        out.write("}\n\nset eco2_ports {\n")
        for port, cell in network["ports"].items():
            out.write(f"  {tcl_word(port)} {cell}\n")
        out.write(f"}}\n\nset eco2_flop read_id_n\nset eco2_register {tcl_word(register_name)}\n")

    with open(args.report, "w") as report:
        report.write(f"ECO 2 network on {args.netlist}\n\nDesign: {design}\n\n")
        report.write("Leaves\n")
        for leaf in LEAVES:
            report.write(f"  {leaf:8s} {leaf_nets[leaf]}\n")
        report.write("\nTerms found by function\n")
        for source, nets in found.items():
            report.write(f"  {source[5:]:10s} {expression_of(source[5:])}\n")
            for net in nets:
                report.write(f"    {net}\n")
        report.write("\nRegisters whose D changes\n")
        for register in registers.values():
            report.write(f"  {register['instance']} (D {register['old_d']})\n")
        report.write(f"\nCells: {len(cells)}\n")
        for name, kind, pins, function in cells:
            pin_text = ", ".join(f"{pin} {source}" for pin, source in pins.items())
            report.write(f"  {name:14s} {kind:9s} {function} ({pin_text})\n")
    print(f"eco2_patch: design {design}, {len(cells)} cells")


if __name__ == "__main__":
    main()
