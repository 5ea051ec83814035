#!/usr/bin/env python3
"""LANE_CFG read without its CFG_VALID gate, so that it shows the walker's unreset registers.

Usage: apb_x_bad_lane_gate.py NETLIST OUT
"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Instances with their pin connections
cells = []
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells.append((master, name, pins, match.span(3)))

outputs = {"Y", "QN", "GCLK", "CON", "SN"}
driver = {}
for index, (master, name, pins, _) in enumerate(cells):
    for pin, net in pins.items():
        if pin in outputs:
            driver[net] = index


def sequential(index):
    return cells[index][0].startswith(("SDF", "DFF", "ICG"))


def find_cell(pattern):
    found = [index for index, cell in enumerate(cells) if re.match(pattern, cell[1])]
    if len(found) != 1:
        sys.exit(f"apb_x_bad_lane_gate: {len(found)} cells match {pattern}")
    return found[0]


# Sources of a net through logic alone: the synchronized valid flag and the address
valid_sync = find_cell(r"\\u_config\.u_cfg_xfer\.u_valid_sync\.q\$")
sources = {}


def net_sources(net):
    if net in sources:
        return sources[net]
    sources[net] = set()
    found = set()
    if re.match(r"apb_paddr\[", net):
        found.add("address")
    index = driver.get(net)
    if index == valid_sync:
        found.add("valid")
    elif index is not None and not sequential(index):
        for pin, source_net in cells[index][2].items():
            if pin not in outputs:
                found |= net_sources(source_net)
    sources[net] = found
    return found


sys.setrecursionlimit(20000)

# Bit 31 belongs to LANE_CFG alone, so the gate where the valid flag meets
# the address decode in its cone is the LANE_CFG gate.
read_top = find_cell(r"\\u_config\.u_apb\.read_top\$")
cone = set()
pending = [cells[read_top][2]["D"]]
while pending:
    net = pending.pop()
    index = driver.get(net)
    if index is None or index in cone or sequential(index):
        continue
    cone.add(index)
    pending.extend(net for pin, net in cells[index][2].items() if pin not in outputs)

edits = []
for index in cone:
    master, name, pins, (start, end) = cells[index]
    output_nets = [net for pin, net in pins.items() if pin in outputs]
    if not any("address" in net_sources(net) for net in output_nets):
        continue
    for pin, net in pins.items():
        if pin not in outputs and net_sources(net) == {"valid"}:
            edits.append((start, end, pin))
if not edits:
    sys.exit("apb_x_bad_lane_gate: found no gate that takes CFG_VALID into the LANE_CFG decode")

for start, end, pin in sorted(edits, reverse=True):
    body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}(1'b1)", text[start:end])
    text = text[:start] + body + text[end:]
open(target, "w").write(text)
