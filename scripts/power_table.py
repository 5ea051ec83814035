#!/usr/bin/env python3
"""Sums a per-instance power table by class, by unit and by clock-gate group.

Usage: power_table.py INSTANCES.tsv [--netlist FINAL.v] [--label NAME] [--out TABLE.rst]

INSTANCES.tsv is the sign-off power run's table (instance, cell, internal,
switching, leakage and total power in W). With the netlist, every flop is
also given to the clock gate that clocks it, found by walking the clock
network back from its clock pin.
"""

import argparse
import collections
import re
import sys

CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clk_core_col_root\d*$|\w+_root\d*$)")
LANE_UNIT = re.compile(r"^u_lane\[(\d+)\]\.u_slice\.(u_\w+)")
CONFIG_UNIT = re.compile(r"^u_config\.(u_\w+)")
COUNTER_BIT = re.compile(r"u_offset_gen\.(?:counter\[(\d+)\]|g_gated\[(\d)\]\.)")
LOOSE_KINDS = [("hold", "hold buffers"), ("input", "port buffers"), ("output", "port buffers"),
               ("rebuffer", "repair buffers"), ("load_slew", "repair buffers"), ("split", "repair buffers"),
               ("wire", "repair buffers"), ("remap", "repair cells"), ("spare_", "spare cells")]


def cell_class(name, cell):
    if cell.startswith("fakeregfile"):
        return "macro"
    if cell.startswith(("DFF", "SDF")):
        return "sequential"
    if cell.startswith("ICG") or CLOCK_NAME.match(name):
        return "clock"
    return "combinational"


def unit_of(name, cell_kind):
    if cell_kind == "clock" and not cell_kind.startswith("ICG"):
        if CLOCK_NAME.match(name):
            return "clock tree"
    match = LANE_UNIT.match(name)
    if match:
        unit = "lanes " + match.group(2)
        bit = COUNTER_BIT.search(name)
        if bit:
            level = int(bit.group(1)) // 32 + 1 if bit.group(1) else int(bit.group(2))
            unit += f" C[{level}]"
        return unit
    match = CONFIG_UNIT.match(name)
    if match:
        return "u_config." + match.group(1)
    for prefix, kind in LOOSE_KINDS:
        if name.startswith(prefix):
            return kind
    return name.split(".")[0] if "." in name else "top level"


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            sys.exit(f"power_table: {path} has columns {header}, expected {expected}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_table: {path} line {number} has {len(fields)} fields")
            name, cell = fields[0], fields[1]
            values = [float(value) * 1e3 for value in fields[2:]]
            rows.append((name, cell, values))
    if not rows:
        sys.exit(f"power_table: {path} has no instances")
    return rows


def read_netlist(path):
    """Instances as name -> (cell, {pin: net})."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body))
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        sys.exit(f"power_table: no instances in {path}")
    return instances


def gate_groups(instances):
    """Each flop's clock gate (instance name), or the clock port for ungated flops."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "QN", "Q") and net:
                drivers[net] = (name, cell, pins)
    groups = {}
    for name, (cell, pins) in instances.items():
        if not cell.startswith(("DFF", "SDF")):
            continue
        net = pins.get("CLK", "")
        for _ in range(64):
            if net not in drivers:
                groups[name] = "ungated " + net.split("_tree")[0]
                break
            driver, driver_cell, driver_pins = drivers[net]
            if driver_cell.startswith("ICG"):
                groups[name] = driver
                break
            net = driver_pins.get("A", "")
        else:
            sys.exit(f"power_table: no clock source found for {name}")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--netlist")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    rows = read_table(args.table)
    by_class = collections.defaultdict(lambda: [0.0] * 4)
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for name, cell, values in rows:
        kind = cell_class(name, cell)
        for index, value in enumerate(values):
            by_class[kind][index] += value
        unit = "clock tree" if kind == "clock" and not cell.startswith("ICG") else unit_of(name, kind)
        entry = by_unit[unit]
        entry[0] += values[3] if kind == "sequential" else 0.0
        entry[1] += values[3] if kind != "sequential" else 0.0
        entry[2] += values[3]
        entry[3] += 1 if kind == "sequential" else 0

    total = sum(values[3] for values in by_class.values())
    title = f"Power by class{': ' + args.label if args.label else ''} (mW)"
    print(title)
    print(f"{'class':<16} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
    for kind in ("clock", "sequential", "combinational", "macro"):
        values = by_class.get(kind, [0.0] * 4)
        print(f"{kind:<16} {values[0]:9.3f} {values[1]:9.3f} {values[2]:9.4f} {values[3]:9.3f}")
    print(f"{'total':<16} {'':9} {'':9} {'':9} {total:9.3f}")
    print()
    print(f"{'unit':<34} {'flops':>6} {'flops mW':>9} {'other mW':>9} {'total mW':>9}")
    for unit, (flop_power, other, unit_total, flops) in sorted(by_unit.items(), key=lambda item: -item[1][2]):
        if unit_total < 0.005:
            continue
        print(f"{unit:<34} {flops:6d} {flop_power:9.3f} {other:9.3f} {unit_total:9.3f}")

    if args.netlist:
        instances = read_netlist(args.netlist)
        groups = gate_groups(instances)
        power = {name: values for name, cell, values in rows}
        missing = [name for name in groups if name not in power]
        if missing:
            sys.exit(f"power_table: {len(missing)} flops of the netlist are not in the table, such as {missing[0]}")
        summary = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for flop, gate in groups.items():
            unit = re.sub(r"\[\d+\]", "[*]", gate)
            unit = re.sub(r"\.u_icg$", "", unit)
            entry = summary[unit]
            entry[0] += 1
            entry[1] += power[flop][3]
        for gate in set(groups.values()):
            if gate in power:
                unit = re.sub(r"\.u_icg$", "", re.sub(r"\[\d+\]", "[*]", gate))
                summary[unit][2] += power[gate][3]
        print()
        print(f"{'clock-gate group':<48} {'flops':>6} {'flops mW':>9} {'gates mW':>9}")
        for unit, (flops, flop_power, gate_power) in sorted(summary.items(), key=lambda item: -item[1][1]):
            print(f"{unit:<48} {flops:6d} {flop_power:9.3f} {gate_power:9.3f}")


if __name__ == "__main__":
    main()
