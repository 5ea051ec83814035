"""Enclosure of every V2 to V8 cut by the metal below and above it, measured on each side."""

import argparse
import sys

import klayout.db as db

from rails import layer_numbers

# Kit rules on at least two opposite sides of a cut, in nm. A rule of V1 to
# V3 holds for V2 and V3 unless given for them, and one of V4 or V6 holds for
# V5 or V7 (ASAP7 design rule manual, sections 3.13, 3.15 and 3.17). By
# V2.M3.EN.2, as by V1.M2.EN.2, one pair of opposite sides has the enclosure
# on both, or on one and none on the other (an end cap).
RULES = [
    ("V2.M2.EN.1", "V2", "M2", 5, False),
    ("V2.M3.EN.2", "V2", "M3", 5, True),
    ("V3.M3.EN.1", "V3", "M3", 5, False),
    ("V3.M4.EN.2", "V3", "M4", 11, False),
    ("V4.M4.EN.1", "V4", "M4", 11, False),
    ("V4.M5.EN.2", "V4", "M5", 11, False),
    ("V5.M5.EN.1", "V5", "M5", 11, False),
    ("V5.M6.EN.2", "V5", "M6", 11, False),
    ("V6.M6.EN.1", "V6", "M6", 11, False),
    ("V6.M7.EN.2", "V6", "M7", 11, False),
    ("V7.M7.EN.1", "V7", "M7", 11, False),
    ("V7.M8.EN.2", "V7", "M8", 11, False),
    ("V8.M8.EN.1", "V8", "M8", 20, False),
    ("V8.M9.EN.2", "V8", "M9", 20, False),
]
SIDES = ("west", "east", "south", "north")
SHOWN = 10


def strip(box, side, depth):
    """Band of the given depth outside one side of a cut, reaching one unit into it."""
    if side == "west":
        return db.Box(box.left - depth, box.bottom, box.left + 1, box.top)
    if side == "east":
        return db.Box(box.right - 1, box.bottom, box.right + depth, box.top)
    if side == "south":
        return db.Box(box.left, box.bottom - depth, box.right, box.bottom + 1)
    return db.Box(box.left, box.top - 1, box.right, box.top + depth)


def short_sides(cuts, metal, depth):
    """For each side, the cuts whose band of that depth the metal does not cover."""
    found = {}
    for side in SIDES:
        bands = db.Region()
        bands.merged_semantics = False
        for cut in cuts:
            bands.insert(strip(cut, side, depth))
        uncovered = bands.not_inside(metal)
        uncovered.merged_semantics = False
        found[side] = {key(polygon.bbox()) for polygon in cuts_region(cuts).overlapping(uncovered).each()}
    return found


def capped(first, second, first_bare, second_bare):
    """An opposite pair with the enclosure on both sides, or on one with the other flush."""
    return (first and (second or second_bare)) or (second and first_bare)


def key(box):
    return (box.left, box.bottom, box.right, box.top)


def cuts_region(cuts):
    region = db.Region()
    region.merged_semantics = False
    for cut in cuts:
        region.insert(cut)
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--top", default="rba")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    numbers = layer_numbers(args.tech)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"enclosure: no top cell {args.top} in {args.gds}")
        return 1
    units = round(1e-3 / layout.dbu)

    def region(name):
        number = numbers.get(name)
        if number is None:
            raise SystemExit(f"enclosure: the layer map has no {name}")
        index = layout.find_layer(*number)
        shapes = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        return shapes

    failed = 0
    lines = []
    metals = {}
    for rule, cut_layer, metal_layer, nanometres, end_cap in RULES:
        merged = region(cut_layer).merged()
        cuts = [polygon.bbox() for polygon in merged.each()]
        odd = [polygon.bbox() for polygon in merged.each() if not polygon.is_box()]
        if not cuts:
            print(f"enclosure: {rule}: no {cut_layer} cut in the layout, which every level's grid has")
            return 1
        if metal_layer not in metals:
            metals[metal_layer] = region(metal_layer).merged()
        metal = metals[metal_layer]
        depth = nanometres * units
        short = short_sides(cuts, metal, depth)
        bare = short_sides(cuts, metal, 1) if end_cap else None
        faults = []
        for cut in cuts:
            west, east, south, north = (key(cut) not in short[side] for side in SIDES)
            ok = (west and east) or (south and north)
            if end_cap:
                west_bare, east_bare, south_bare, north_bare = (key(cut) in bare[side] for side in SIDES)
                ok = (capped(west, east, west_bare, east_bare)
                      or capped(south, north, south_bare, north_bare))
            if not ok:
                sides = ", ".join(side for side in SIDES if key(cut) in short[side])
                faults.append((cut, sides))
        for cut in odd:
            faults.append((cut, "not a rectangle"))
        failed += len(faults)
        status = "fail" if faults else "pass"
        where = "on two opposite sides, or on one with the other flush" if end_cap else "on two opposite sides"
        print(f"enclosure: {rule} {status}: {len(faults)} of {len(cuts)} {cut_layer} cuts lack {nanometres} nm "
              f"of {metal_layer} {where}")
        for cut, sides in faults:
            box = cut.to_dtype(layout.dbu)
            lines.append(f"{rule} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} short on {sides}\n")
        for cut, sides in faults[:SHOWN]:
            box = cut.to_dtype(layout.dbu)
            print(f"    cut at ({box.left:.3f}, {box.bottom:.3f}) - ({box.right:.3f}, {box.top:.3f}), short on {sides}")

    with open(args.report, "w") as report:
        report.writelines(lines)
    print("enclosure: V1 is not judged: its cuts lie in the kit's cells and in the rails' via arrays")
    if failed:
        print(f"enclosure: FAIL, {failed} cuts without their enclosure, listed in {args.report}")
        return 1
    print("enclosure: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
