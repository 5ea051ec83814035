#!/usr/bin/env python3
"""Exhaustive check of ECO 2's spare-cell network against the APB unit's RTL.

The next-state functions of read_low[0], read_low[10], apb_pslverr and
read_id, and the ID bits of apb_prdata, are written out from rtl/rba_apb.sv as
release 1.1 has it and as the ECO's patch changes it. The network's cells take
their functions from Liberty, its terms the functions by which eco2_patch.py
found their nets, and the old D inputs release 1.1's next-state functions.
Every target is compared on all values of the inputs it depends on, for each
of the 1024 APB words.
"""

import argparse
import json
import sys

from eco1_patch import read_liberty
from eco2_patch import Bits, leaf_tables

LANES = 7
WORDS = 1 << 10

CONTROL = ["psel", "penable", "pwrite", "prst", "ready"]
TARGETS = {
    "read_low0": CONTROL + ["q_low0", "enable", "idle", "node_count0", "node_read0", "cfg_valid"]
    + [f"rmax{lane}" for lane in range(LANES)],
    "read_low10": CONTROL + ["q_low10", "err_cause2", "node_read10", "cfg_valid"]
    + [f"thr{lane}" for lane in range(LANES)],
    "error": CONTROL + ["q_error", "enable", "busy", "pwdata0"] + [f"pstrb{i}" for i in range(4)],
    "read_id": CONTROL + ["q_id"],
}


class Inputs(dict):
    """Inputs outside a target's set read 0"""

    def __missing__(self, key):
        return Bits(0)


def rtl(v, word, patched):
    """Next states and ID port bits of the APB unit for one word"""
    one = ~Bits(0)
    zero = Bits(0)
    hit_ctrl = word == 0
    hit_status = word == 1
    hit_commit = word == 2
    hit_nodes = word == 3
    hit_lane = word >> 4 == 1 and word & 15 < LANES
    hit_node = word >> 5 == 2
    hit_id = patched and word == 4
    known = hit_ctrl or hit_status or hit_commit or hit_nodes or hit_lane or hit_node or hit_id

    def const(flag):
        return one if flag else zero

    pwrite = v["pwrite"]
    all_strobes = v["pstrb0"] & v["pstrb1"] & v["pstrb2"] & v["pstrb3"]
    config_write = pwrite & const(hit_nodes or hit_node or hit_commit)
    error = (const(not known)
             | (pwrite & const(hit_status or hit_lane or hit_id))
             | (pwrite & ~all_strobes)
             | (config_write & (v["enable"] | v["busy"]))
             | (pwrite & const(hit_ctrl) & v["pwdata0"] & ~v["enable"] & v["busy"]))

    # Read mux, bits 0 and 10, in the RTL's order of assignment
    bit0 = zero
    bit10 = zero
    if hit_ctrl:
        bit0 = v["enable"]
    if hit_status:
        bit0 = v["idle"]
        bit10 = v["err_cause2"]
    if hit_nodes:
        bit0 = v["node_count0"]
    if hit_node:
        bit0 = v["node_read0"]
        bit10 = v["node_read10"]
    if hit_id:
        bit0 = one
        bit10 = one
    for lane in range(LANES):
        if hit_lane and word & 15 == lane:
            bit0 = (v["cfg_valid"] & v[f"rmax{lane}"]) | (~v["cfg_valid"] & bit0)
            bit10 = (v["cfg_valid"] & v[f"thr{lane}"]) | (~v["cfg_valid"] & bit10)

    prst = v["prst"]
    transfer = v["psel"] & v["penable"] & v["ready"] & ~prst
    decide = v["psel"] & ~transfer

    def next_state(load, hold):
        return ~prst & ((decide & load) | (~decide & ~transfer & hold))

    return {
        "read_low0": next_state(~pwrite & bit0, v["q_low0"]),
        "read_low10": next_state(~pwrite & bit10, v["q_low10"]),
        "error": next_state(error, v["q_error"]),
        "read_id": next_state(~pwrite & const(hit_id), v["q_id"]),
        "port": v["q_id"] if patched else zero,
    }


def network_values(network, functions, v, word, old):
    """Net values of the network: leaves, terms, old D inputs, then cells"""
    leaves = {"psel": v["psel"], "penable": v["penable"], "pwrite": v["pwrite"],
              "nprst": ~v["prst"], "nready": ~v["ready"]}
    for bit in range(2, 12):
        leaves[f"a{bit}"] = ~Bits(0) if word >> (bit - 2) & 1 else Bits(0)
    nets = {f"leaf:{name}": value for name, value in leaves.items()}
    for term, entry in network["terms"].items():
        nets[f"term:{term}"] = eval(entry["function"], {}, dict(leaves))
    for key in network["registers"]:
        nets[f"old:{key}"] = old[key]
    # The spare flop stores read_id, so its QN gives the complement
    nets[network["flop"]] = ~v["q_id"]

    pending = list(network["cells"])
    while pending:
        progress = []
        for cell in pending:
            if cell["kind"].startswith("DFF"):
                inputs = {"D": cell["pins"]["D"]}
            else:
                inputs = cell["pins"]
            if not all(source in nets for source in inputs.values()):
                continue
            master = functions[cell["kind"]]
            values = {pin: nets[source] for pin, source in inputs.items()}
            if cell["kind"].startswith("DFF"):
                # The flop's QN after the clock edge
                d = values["D"]
                state = d if master.data_positive else ~d
                nets[f"{cell['name']}.next"] = Bits(eval(master.code["QN"], {}, {
                    "v": {master.state[0]: state, master.state[1]: ~state}}))
            else:
                (pin, code), = master.code.items()
                nets[cell["name"]] = Bits(eval(code, {}, {"v": values}))
            progress.append(cell)
        if not progress:
            sys.exit(f"eco2_cells_check: cells {[c['name'] for c in pending]} read nets that no cell drives")
        pending = [cell for cell in pending if cell not in progress]
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--network", required=True, help="JSON of eco2_patch.py")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--mutate", action="append", default=[], metavar="CELL=KIND",
                        help="check a network with this cell's kind changed")
    args = parser.parse_args()

    with open(args.network) as file:
        network = json.load(file)
    for change in args.mutate:
        name, kind = change.split("=")
        cells = [cell for cell in network["cells"] if cell["name"] == name]
        if len(cells) != 1:
            sys.exit(f"eco2_cells_check: no cell {name} to change")
        print(f"eco2_cells_check: {name} changed from {cells[0]['kind']} to {kind}")
        cells[0]["kind"] = kind

    masters = read_liberty(args.lib_dir)
    functions = {}
    for cell in network["cells"]:
        master = masters.get(cell["kind"] + "_ASAP7_75t_R")
        if master is None or not master.code:
            sys.exit(f"eco2_cells_check: no Liberty function for {cell['kind']}")
        functions[cell["kind"]] = master

    flop = network["flop"]
    checks = [(key, network["d_pins"][key], "D") for key in network["registers"]]
    checks.append(("read_id", flop, "QN"))
    checks += [("port", cell, port) for port, cell in network["ports"].items()]

    failures = 0
    for target, cell, what in checks:
        names = TARGETS["read_id" if target == "port" else target]
        tables = dict(zip(names, leaf_tables(len(names))))
        v = Inputs(tables)
        net = f"{cell}.next" if what == "QN" else cell
        for word in range(WORDS):
            old = rtl(v, word, patched=False)
            new = rtl(v, word, patched=True)
            nets = network_values(network, functions, v, word, old)
            expected = ~new[target] if what == "QN" else new[target]
            difference = nets[net] ^ expected
            if difference:
                index = (difference & -difference).bit_length() - 1
                values = {name: index >> i & 1 for i, name in enumerate(names)}
                print(f"eco2_cells_check: FAIL {target} ({cell} {what}) at word {word} "
                      f"(address 0x{word << 2:03x}), {values}: network {nets[net] >> index & 1}, "
                      f"RTL {expected >> index & 1}")
                failures += 1
                break
        else:
            print(f"eco2_cells_check: {target:10s} {cell} {what}: equal on {WORDS} words x 2^{len(names)} values")

    count = len(network["cells"])
    if failures:
        print(f"eco2_cells_check: FAIL, {failures} of {len(checks)} targets differ ({count} cells)")
        sys.exit(1)
    print(f"eco2_cells_check: PASS, {len(checks)} targets, {count} cells, design {network['design']}")


if __name__ == "__main__":
    main()
