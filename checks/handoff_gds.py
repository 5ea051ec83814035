"""Reads back the hand-off GDS of rba: top cell, die against the LEF, cells and layers."""

import argparse
import os
import re
import sys

import klayout.db as db

failures = []


def fail(kind, text):
    failures.append(f"handoff gds: FAIL {kind}: {text}")


def lef_size(path, macro):
    inside = False
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    return None


def layer_names(path):
    """GDS layer and datatype to the kit's layer name, from its layer properties."""
    names = {}
    for name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]+?)\s*</name>", open(path).read()):
        names[(int(name[0]), int(name[1]))] = name[2]
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the hand-off LEF, for the die size")
    parser.add_argument("--top", default="rba")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--allow-empty", default="fakeregfile_.*",
                        help="cells that may stay empty: the kit has no layout of them (regular expression)")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"handoff gds: {args.gds}: top cells {', '.join(tops) or 'none'}, database unit {layout.dbu} um")
    top = layout.cell(args.top) if layout.has_cell(args.top) else None
    if top is None or tops != [args.top]:
        fail("top", f"expected the one top cell {args.top}, found {', '.join(tops) or 'none'}")
        for line in failures:
            print(line)
        sys.exit(1)

    # Die against the abstract
    box = top.dbbox()
    size = lef_size(args.lef, args.top)
    print(f"handoff gds: extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
          f"LEF size {size[0]:.3f} x {size[1]:.3f} um" if size else f"handoff gds: no SIZE of {args.top} in {args.lef}")
    if size is None:
        fail("die", f"{args.lef} gives no SIZE for {args.top}")
    elif max(abs(box.left), abs(box.bottom), abs(box.right - size[0]), abs(box.top - size[1])) > layout.dbu:
        fail("die", f"extent {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}) "
                    f"against the LEF's {size[0]:.3f} x {size[1]:.3f} um")

    # Cells
    allowed = re.compile(args.allow_empty)
    used = sorted(layout.cell(index).name for index in top.each_child_cell())
    instances = sum(1 for _ in top.each_inst())
    empty = sorted(layout.cell(index).name for index in top.each_child_cell()
                   if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()
                   or layout.cell(index).bbox().empty())
    print(f"handoff gds: {instances} instances of {len(used)} cells, empty: {', '.join(empty) or 'none'}")
    for name in empty:
        if not allowed.fullmatch(name):
            fail("empty", f"cell {name} has no layout")

    # Layers
    names = layer_names(os.path.join(args.platform, "KLayout", "asap7.lyp"))
    present = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox_per_layer(index).empty():
            present[(info.layer, info.datatype)] = names.get((info.layer, info.datatype), "unnamed")
    drawn = sorted(name.split()[0] for key, name in present.items() if name.endswith("drawing"))
    print(f"handoff gds: {len(present)} layers, drawn: {' '.join(drawn)}")
    for metal in [f"M{level}" for level in range(1, 10)]:
        if metal not in drawn:
            fail("layers", f"no shapes on {metal}")

    for line in failures:
        print(line)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
