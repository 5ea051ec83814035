"""Reads back the hand-off pin order of rba against the netlist, the LEF and the decoder's order."""

import argparse
import re
import sys
from collections import Counter

# Lane ports in the decoder's order within a lane, with their width per lane
LANE_PORTS = [("in_lvl_data", 16), ("in_lvl_valid", 1), ("in_lvl_ready", 1),
              ("in_val_data", 64), ("in_val_valid", 1), ("in_val_ready", 1),
              ("out_value", 64), ("out_offset", 32), ("out_validity", 2), ("out_level", 8)]
COMMON_PORTS = ["out_valid", "out_ready", "out_end"]
FIRST_SWITCHED_LANE = 3

failures = []


def fail(kind, text):
    failures.append(f"handoff pins: FAIL {kind}: {text}")


def netlist_ports(path):
    ports = []
    for line in open(path):
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
        if match:
            _, high, low, name = match.groups()
            if high is None:
                ports.append(name)
            else:
                low, high = sorted((int(high), int(low)))
                ports.extend(f"{name}[{bit}]" for bit in range(low, high + 1))
        elif re.match(r"\s*(wire|endmodule)\b", line):
            break
    return ports


def lef_pins(path):
    """Signal pin shapes of the macro: name to [(layer, x0, y0, x1, y1)]."""
    pins = {}
    name = layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            name, layer = words[1], None
            pins[name] = []
        elif words[:2] == ["END", name]:
            name = None
        elif name and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            del pins[name]
            name = None
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and words[:1] == ["RECT"]:
            pins[name].append((layer, *map(float, words[1:5])))
    return pins


def expected_west(lanes):
    order = []
    for lane in range(lanes):
        if lane == FIRST_SWITCHED_LANE:
            order.extend(COMMON_PORTS)
        for port, width in LANE_PORTS:
            order.extend(f"{port}[{lane * width + bit}]" for bit in range(width))
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True, help="pin order file")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    rows = []
    for number, line in enumerate(open(args.pins), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        try:
            edge, order, name, layer, x, y = words
            rows.append((edge, int(order), name, layer, float(x), float(y)))
        except ValueError:
            fail("format", f"{args.pins} line {number}: unparsed '{line.strip()}'")

    ports = netlist_ports(args.netlist)
    if not ports:
        fail("format", f"no port declarations in {args.netlist}")
    counts = Counter(row[2] for row in rows)
    duplicates = sorted(name for name, count in counts.items() if count > 1)
    missing = [port for port in ports if port not in counts]
    extra = sorted(name for name in counts if name not in set(ports))
    if duplicates:
        fail("duplicate", f"{len(duplicates)} ports listed more than once: {', '.join(duplicates[:5])}")
    if missing:
        fail("missing", f"{len(missing)} ports not listed: {', '.join(missing[:5])}")
    if extra:
        fail("extra", f"{len(extra)} listed pins are no port: {', '.join(extra[:5])}")

    # Sides, and each edge counted from south to north
    edges = {}
    for row in rows:
        edges.setdefault(row[0], []).append(row)
    for edge, members in edges.items():
        members.sort(key=lambda row: row[1])
        if [row[1] for row in members] != list(range(len(members))):
            fail("order", f"the {edge} edge is not numbered 0 to {len(members) - 1}")
        if edge in ("west", "east") and any(b[5] <= a[5] for a, b in zip(members, members[1:])):
            fail("order", f"the {edge} edge does not run from south to north")
    for edge, order, name, layer, x, y in rows:
        lane_port = name.split("[")[0] in dict(LANE_PORTS) or name in COMMON_PORTS
        if lane_port != (edge == "west") or edge not in ("west", "east"):
            fail("side", f"{name} is on the {edge} edge")

    # The decoder's column-major order on the west edge
    lanes = sum(1 for port in ports if port.startswith("in_lvl_valid["))
    west = [row[2] for row in edges.get("west", [])]
    expected = expected_west(lanes)
    if west != expected:
        first = next((index for index, (found, wanted) in enumerate(zip(west, expected)) if found != wanted),
                     min(len(west), len(expected)))
        fail("order", f"west position {first} holds {west[first] if first < len(west) else 'nothing'}, "
                      f"the decoder expects {expected[first] if first < len(expected) else 'nothing'}")

    # Layer and place against the abstract
    shapes = lef_pins(args.lef)
    mismatched = []
    for edge, order, name, layer, x, y in rows:
        if not any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
                   for shape in shapes.get(name, [])):
            mismatched.append(f"{name} {layer} ({x:.3f}, {y:.3f})")
    if mismatched:
        fail("lef", f"{len(mismatched)} pins are not on their LEF shape, such as {', '.join(mismatched[:3])}")

    layers = Counter((row[0], row[3]) for row in rows)
    print(f"handoff pins: {len(rows)} pins of {len(ports)} netlist ports, {lanes} lanes, "
          + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(layers.items())))
    print(f"handoff pins: west edge from the south: {', '.join(west[:3])} ... {', '.join(west[-3:])}")
    for line in failures:
        print(line)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
