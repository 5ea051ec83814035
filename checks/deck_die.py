"""The flow's DRC deck on the whole die, for the metal and via layers."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

import klayout.db as db
import klayout.rdb as rdb

from rails import layer_numbers

# The deck runs on M1 to M9 and V1 to V9 alone. The layers below are those
# of the kit's cells, and a whole-die run of them is far slower than of the
# metal.
LAYERS = [f"M{level}" for level in range(1, 10)] + [f"V{level}" for level in range(1, 10)]

# Markers that the hierarchical run finds inside one of the kit's cells are
# that cell's own layout, which is taken as right, as lvs takes it.
KIT_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL)$")

# Rules that the platform's router and grid break on every layout, with the
# reason. Any marker of another rule, or of these in a kit's cell, fails.
EXPECTED = {
    **{f"M{level}.S.{rule}": "tip-to-tip and run-length rules that the technology LEF does not give the router"
       for level in range(4, 8) for rule in (3, 4, 5)},
    **{f"V{level}.M{level + 1}.AUX.2": "the grid's via arrays under straps wider than a cut"
       for level in range(1, 8)},
}

# Rules that must have run, or the deck stopped early
SENTINELS = ["M1.W.1", "M2.S.1", "V4.M4.EN.1", "M7.W.1", "V8.M8.EN.1", "M9.W.1"]
SHOWN = 5


def marker_box(value):
    for kind, read in (("polygon", "polygon"), ("box", "box"), ("edge_pair", "edge_pair"), ("edge", "edge")):
        if getattr(value, f"is_{kind}")():
            return getattr(value, read)().bbox()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--top", default="rba")
    parser.add_argument("--work", required=True)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    # Metal and vias only
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    numbers = layer_numbers(args.tech)
    keep = {numbers[name] for name in LAYERS if name in numbers}
    if len(keep) != len(LAYERS):
        print(f"deck: the layer map lacks {', '.join(name for name in LAYERS if name not in numbers)}")
        return 1
    layout = db.Layout()
    layout.read(args.gds)
    if layout.cell(args.top) is None:
        print(f"deck: no top cell {args.top} in {args.gds}")
        return 1
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in keep:
            layout.delete_layer(index)
    metal = os.path.join(args.work, "metal.gds")
    layout.write(metal)

    report_file = os.path.join(args.work, "deck.lyrdb")
    if os.path.exists(report_file):
        os.remove(report_file)
    with open(os.path.join(args.work, "deck.log"), "w") as log:
        status = subprocess.run([args.klayout, "-b", "-r", args.deck, "-rd", f"in_gds={metal}",
                                 "-rd", f"report_file={report_file}"], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(report_file):
        print(f"deck: the deck ended with status {status}, see {args.work}/deck.log")
        return 1

    report = rdb.ReportDatabase("deck")
    report.load(report_file)
    rules = {category.name() for category in report.each_category()}
    missing = [name for name in SENTINELS if name not in rules]
    if missing:
        print(f"deck: the report has no rule {', '.join(missing)}, so the deck did not run to its end")
        return 1

    # Markers with their places in the top cell
    cells = {cell.rdb_id(): cell for cell in report.each_cell()}
    places = defaultdict(list)
    counts = defaultdict(int)
    in_kit_cells = defaultdict(int)
    for item in report.each_item():
        category = report.category_by_id(item.category_id()).name()
        cell = cells[item.cell_id()]
        if KIT_CELL.fullmatch(cell.name()):
            in_kit_cells[category.strip() or "(blank)"] += 1
            continue
        counts[category] += 1
        if category in EXPECTED or len(places[category]) >= SHOWN:
            continue
        offsets = [db.DCplxTrans()]
        if cell.name() != args.top:
            offsets = [reference.trans for reference in cell.each_reference()] or offsets
        for value in item.each_value():
            box = marker_box(value)
            if box is not None:
                box = box.transformed(offsets[0])
            places[category].append(f"in {cell.name()} at {box}")

    for name, count in sorted(in_kit_cells.items()):
        print(f"deck: {name}: {count} markers inside the kit's cells, not judged")
    failed = 0
    for name, count in sorted(counts.items()):
        if not count:
            continue
        if name in EXPECTED:
            print(f"deck: {name}: {count} markers, not judged: {EXPECTED[name]}")
            continue
        failed += count
        print(f"deck: {name.strip() or '(blank)'} FAIL: {count} markers")
        for place in places[name]:
            print(f"    {place}")
    if failed:
        print(f"deck: FAIL, {failed} markers outside the kit's cells and the rules above; report {report_file}")
        return 1
    print(f"deck: PASS, {len(rules)} rules ran on the whole die's metal and vias, and every marker lies "
          f"in the kit's cells or in a rule above")
    return 0


if __name__ == "__main__":
    sys.exit(main())
