"""Small GDS cases for the via enclosure check: one cut on each of V2 to V8 between two wires."""

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from rails import layer_numbers  # noqa: E402

# Cut size and the enclosure of each metal along its wire, in nm. Every wire
# is exactly as wide as its cut, as the router draws them. The M3 wire over
# V2 ends flush with the cut, which V2.M3.EN.2 allows.
STACK = {
    "V2": (18, 5, 0), "V3": (18, 5, 11), "V4": (24, 11, 11), "V5": (24, 11, 11),
    "V6": (32, 11, 11), "V7": (32, 11, 11), "V8": (40, 20, 20),
}
TAIL = 200

# Faults: the cut's layer, the metal and its end cap, or no cut at all
CASES = {
    "good": None,
    # The compact part's fault: an M5 strap that ends flush with its V5 cut
    "bad_strap_end": ("V5", "lower", "end", 0),
    # A line end 5 nm past the cut, which the flow's deck lets pass
    "bad_short_end": ("V5", "lower", "end", 5),
    # The M6 strap above it, ended flush too
    "bad_upper_end": ("V5", "upper", "end", 0),
    # An M3 end cap of 2 nm on a V2 cut, where the rule asks for 5 nm or none
    "bad_short_cap": ("V2", "upper", "end", 2),
    "bad_top_end": ("V8", "upper", "end", 15),
    # A layout without V7 cuts cannot be judged
    "bad_missing_layer": ("V7", "cut", "none", 0),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    numbers = layer_numbers(args.tech)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rba")
    fault = CASES[args.case]

    for index, (cut_layer, (size, lower_end, upper_end)) in enumerate(sorted(STACK.items())):
        level = int(cut_layer[1:])
        x = 1000 * (index + 1)
        y = 1000
        cut = db.Box(x, y, x + size, y + size)
        drawn = {"lower": lower_end, "upper": upper_end}
        skip_cut = False
        if fault and fault[0] == cut_layer:
            _, metal, where, amount = fault
            if where == "end":
                drawn[metal] = amount
            else:
                skip_cut = True
        if not skip_cut:
            top.shapes(layout.layer(*numbers[cut_layer])).insert(cut)

        # Odd metals run north, even ones east, and each wire ends at the cut
        for metal, name in (("lower", f"M{level}"), ("upper", f"M{level + 1}")):
            end = drawn[metal]
            if (level + (metal == "upper")) % 2:
                wire = db.Box(cut.left, cut.bottom - TAIL, cut.right, cut.top + end)
            else:
                wire = db.Box(cut.left - TAIL, cut.bottom, cut.right + end, cut.top)
            top.shapes(layout.layer(*numbers[name])).insert(wire)

    layout.write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
