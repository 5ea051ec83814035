"""Compares the LEF abstract and pin order of a release of rba with those of the release it replaces."""

import argparse
import sys

failures = []


def fail(kind, text):
    failures.append(f"handoff compat: FAIL {kind}: {text}")


class LefError(Exception):
    pass


def tokens(path):
    for number, line in enumerate(open(path), 1):
        for word in line.split("#", 1)[0].replace(";", " ; ").split():
            yield number, word


def statement(stream, first):
    """The words of one statement up to its semicolon."""
    words = [first]
    for number, word in stream:
        if word == ";":
            return words
        words.append(word)
    raise LefError(f"statement {' '.join(words[:3])} has no ';'")


def geometry(stream, dbu, section):
    """Shapes of a PORT or OBS as (layer, kind, values), coordinates in database units."""
    shapes = []
    layer = None
    for number, word in stream:
        if word == "END":
            return shapes
        words = statement(stream, word)
        if word == "LAYER":
            layer = words[1]
            if len(words) > 2:
                shapes.append((layer, "LAYER", tuple(words[2:])))
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"line {number}: {word} before any LAYER")
            values = words[1:]
            mask = ()
            if values[:1] == ["MASK"]:
                mask, values = tuple(values[:2]), values[2:]
            try:
                points = tuple(round(float(value) * dbu) for value in values)
            except ValueError:
                raise LefError(f"line {number}: unparsed {' '.join(words)}")
            if (word == "RECT" and len(points) != 4) or len(points) % 2:
                raise LefError(f"line {number}: unparsed {' '.join(words)}")
            shapes.append((layer, word, mask + points))
        elif word in ("VIA", "WIDTH", "PATH", "CLASS"):
            shapes.append((layer, word, tuple(words[1:])))
        else:
            raise LefError(f"line {number}: unknown statement {word} in {section}")
    raise LefError(f"file ends inside {section}")


def read_lef(path, macro_name):
    """Macro attributes, pins and OBS of one macro."""
    stream = tokens(path)
    dbu = None
    macro = None
    for number, word in stream:
        if word == "UNITS":
            for number, word in stream:
                if word == "END":
                    next(stream)
                    break
                words = statement(stream, word)
                if words[:2] == ["DATABASE", "MICRONS"]:
                    dbu = int(words[2])
        elif word == "MACRO":
            name = next(stream)[1]
            if name != macro_name:
                raise LefError(f"line {number}: macro {name}, expected only {macro_name}")
            if dbu is None:
                raise LefError("no DATABASE MICRONS before the macro")
            macro = read_macro(stream, name, dbu)
        elif word == "END":
            if next(stream, (number, None))[1] != "LIBRARY":
                raise LefError(f"line {number}: END outside a section")
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement(stream, word)
        else:
            raise LefError(f"line {number}: unknown statement {word}")
    if macro is None:
        raise LefError(f"no macro {macro_name}")
    macro["dbu"] = dbu
    return macro


def read_macro(stream, name, dbu):
    attributes = {}
    pins = {}
    obs = []
    for number, word in stream:
        if word == "END":
            if next(stream, (number, None))[1] != name:
                raise LefError(f"line {number}: END inside macro {name} closes nothing")
            return {"attributes": attributes, "pins": pins, "obs": obs}
        if word == "PIN":
            pin = next(stream)[1]
            if pin in pins:
                raise LefError(f"line {number}: pin {pin} given twice")
            pins[pin] = read_pin(stream, pin, dbu)
        elif word == "OBS":
            obs.extend(geometry(stream, dbu, "OBS"))
        else:
            words = statement(stream, word)
            attributes[word] = tuple(words[1:])
    raise LefError(f"file ends inside macro {name}")


def read_pin(stream, name, dbu):
    attributes = {}
    ports = []
    for number, word in stream:
        if word == "END":
            if next(stream, (number, None))[1] != name:
                raise LefError(f"line {number}: END inside pin {name} closes nothing")
            ports.sort()
            return {"attributes": attributes, "ports": ports}
        if word == "PORT":
            ports.append(tuple(sorted(geometry(stream, dbu, f"a PORT of {name}"))))
        else:
            words = statement(stream, word)
            attributes[word] = tuple(words[1:])
    raise LefError(f"file ends inside pin {name}")


def shape_text(shape, dbu):
    layer, kind, values = shape
    if kind in ("RECT", "POLYGON"):
        values = [f"{value / dbu:g}" if isinstance(value, int) else value for value in values]
    return f"{layer} {kind} {' '.join(values)}"


def first_shape_difference(base, new, dbu):
    """The first shape that only one side has, in sorted order."""
    base_shapes = sorted(shape for port in base for shape in port)
    new_shapes = sorted(shape for port in new for shape in port)
    only_base = sorted(set(base_shapes) - set(new_shapes))
    only_new = sorted(set(new_shapes) - set(base_shapes))
    if only_base or only_new:
        parts = []
        if only_base:
            parts.append(f"base has {shape_text(only_base[0], dbu)}")
        if only_new:
            parts.append(f"new has {shape_text(only_new[0], dbu)}")
        return ", ".join(parts)
    return f"same shapes in other ports ({len(base)} ports against {len(new)})"


def layer_counts(ports):
    """Rectangles and polygons of a pin by layer, as text."""
    counts = {}
    for port in ports:
        for layer, kind, values in port:
            if kind in ("RECT", "POLYGON"):
                counts[layer] = counts.get(layer, 0) + 1
    total = sum(counts.values())
    layers = ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items()))
    return f"{total} shapes ({layers or 'none'})"


def coordinates(values):
    """The numbers of a RECT or POLYGON, without its MASK."""
    return values[2:] if values[:1] == ("MASK",) else values


def move_x(shape, change):
    """The shape with change applied to each of its x coordinates."""
    layer, kind, values = shape
    if kind not in ("RECT", "POLYGON"):
        return shape
    mask = values[:len(values) - len(coordinates(values))]
    points = list(coordinates(values))
    points[0::2] = [change(x) for x in points[0::2]]
    return layer, kind, mask + tuple(points)


def move_ports(ports, change):
    return sorted(tuple(sorted(move_x(shape, change) for shape in port)) for port in ports)


def size(macro):
    """Width and height of the macro in database units, or None."""
    words = macro["attributes"].get("SIZE", ())
    try:
        if len(words) == 3 and words[1] == "BY":
            return round(float(words[0]) * macro["dbu"]), round(float(words[2]) * macro["dbu"])
    except ValueError:
        pass
    return None


def inside(shape, width, height):
    layer, kind, values = shape
    if kind not in ("RECT", "POLYGON"):
        return True
    points = coordinates(values)
    return all(0 <= x <= width for x in points[0::2]) and all(0 <= y <= height for y in points[1::2])


def shape_layers(ports):
    return sorted({layer for port in ports for layer, kind, values in port if kind in ("RECT", "POLYGON")})


def compare_lef(base, new, supply_shapes="check", outline=None):
    dbu = base["dbu"]
    if new["dbu"] != dbu:
        fail("macro", f"DATABASE MICRONS {new['dbu']}, base {dbu}")
        return

    # Macro
    keys = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
    keys += tuple(sorted((set(base["attributes"]) | set(new["attributes"])) - set(keys)))
    if outline:
        keys = tuple(key for key in keys if key != "SIZE")
    differing = [key for key in keys if base["attributes"].get(key) != new["attributes"].get(key)]
    described = ", ".join(f"{key} {' '.join(base['attributes'][key]) if key in base['attributes'] else 'none'}"
                          for key in keys)
    print(f"handoff compat: macro {len(keys) - len(differing)} of {len(keys)} attributes equal: {described}")
    if differing:
        key = differing[0]
        fail("macro", f"{key} is {' '.join(new['attributes'].get(key, ('none',)))}, "
                      f"base {' '.join(base['attributes'].get(key, ('none',)))}")

    # Stated outline
    # The west edge stays where it is, so the new block must be exactly as
    # high as the base and only its east edge may move.
    east_pins = set()
    move = 0
    width = height = base_width = None
    if outline:
        width, height = (round(value * dbu) for value in outline)
        base_size, new_size = size(base), size(new)
        stated = f"{outline[0]:g} BY {outline[1]:g}"
        new_text = " ".join(new["attributes"].get("SIZE", ("none",)))
        base_text = " ".join(base["attributes"].get("SIZE", ("none",)))
        print(f"handoff compat: outline SIZE {new_text}, stated {stated}, base {base_text}")
        if base_size is None:
            fail("macro", f"base SIZE {base_text} is unparsed")
            return
        if height != base_size[1]:
            fail("macro", f"the stated outline {stated} is not as high as the base's {base_text}")
        if new_size != (width, height):
            fail("macro", f"SIZE is {new_text}, stated {stated}")
        base_width = base_size[0]
        move = width - base_width
        for pin, entry in base["pins"].items():
            points = [x for port in entry["ports"] for layer, kind, values in port
                      if kind in ("RECT", "POLYGON") for x in coordinates(values)[0::2]]
            if entry["attributes"].get("USE", ("SIGNAL",))[0] not in ("POWER", "GROUND") \
                    and points and max(points) == base_width:
                east_pins.add(pin)
        print(f"handoff compat: {len(east_pins)} east pins of the base moved {move / dbu:+g} um with the east edge, "
              f"every other pin held in place")

    # Pin names, direction, use and other attributes
    base_pins, new_pins = base["pins"], new["pins"]
    missing = sorted(set(base_pins) - set(new_pins))
    extra = sorted(set(new_pins) - set(base_pins))
    if missing:
        fail("pins", f"{len(missing)} pins of the base are missing, first {missing[0]}")
    if extra:
        fail("pins", f"{len(extra)} pins are not in the base, first {extra[0]}")
    common = sorted(set(base_pins) & set(new_pins))
    differing = [pin for pin in common if base_pins[pin]["attributes"] != new_pins[pin]["attributes"]]
    if differing:
        pin = differing[0]
        old, now = base_pins[pin]["attributes"], new_pins[pin]["attributes"]
        key = next(key for key in ("DIRECTION", "USE") + tuple(sorted(set(old) | set(now)))
                   if old.get(key) != now.get(key))
        kind = key.lower() if key in ("DIRECTION", "USE") else "pins"
        fail(kind, f"pin {pin} {key} {' '.join(now.get(key, ('none',)))}, "
                   f"base {' '.join(old.get(key, ('none',)))}")
    attributes_equal = len(common) - len(differing)
    print(f"handoff compat: pins {attributes_equal} of {len(base_pins)} equal in name, direction, use "
          f"and other attributes ({len(new_pins)} in the new LEF)")

    # Port shapes, signal and supply pins apart
    # A release with a grid of its own reports its supply shapes instead, or
    # holds them only to the base's layers and its own die.
    counts = {}
    first = None
    for pin in common:
        old, now = base_pins[pin]["ports"], new_pins[pin]["ports"]
        if pin in east_pins:
            old = move_ports(old, lambda x: x + move)
        use = base_pins[pin]["attributes"].get("USE", ("SIGNAL",))[0]
        group = "supply" if use in ("POWER", "GROUND") else "signal"
        shapes = sum(len(port) for port in old)
        equal = shapes if old == now else 0
        total, same = counts.get(group, (0, 0))
        counts[group] = (total + shapes, same + equal)
        if group == "supply" and supply_shapes == "report":
            verdict = "equal" if old == now else "differ, reported only"
            print(f"handoff compat: supply {pin} {layer_counts(now)}, base {layer_counts(old)}: {verdict}")
            continue
        if group == "supply" and supply_shapes == "layers":
            old_layers, new_layers = shape_layers(old), shape_layers(now)
            limit = (width, height) if outline else size(new) or size(base)
            outside = [shape for port in now for shape in port if limit and not inside(shape, *limit)]
            verdict = "equal" if old == now else "layers equal, shapes reported only"
            if old_layers != new_layers:
                verdict = "layers differ"
                fail("shapes", f"supply pin {pin} is drawn on {', '.join(new_layers) or 'no layer'}, "
                               f"base on {', '.join(old_layers) or 'no layer'}")
            if outside:
                verdict += f", {len(outside)} outside the die"
                fail("shapes", f"supply pin {pin} has {shape_text(outside[0], dbu)} outside the die")
            print(f"handoff compat: supply {pin} {layer_counts(now)}, base {layer_counts(old)}: {verdict}")
            continue
        if old != now and first is None:
            first = f"pin {pin}: {first_shape_difference(old, now, dbu)}"
    if first:
        fail("shapes", first)
    print("handoff compat: shapes " + ", ".join(f"{group} {same} of {total} equal"
                                              for group, (total, same) in sorted(counts.items())))

    # Blockages
    # On a stated outline the base's blockages reach the new east edge.
    old, now = sorted(base["obs"]), sorted(new["obs"])
    if outline:
        old = sorted(move_x(shape, lambda x: width if x == base_width else x) for shape in old)
    layers = sorted({shape[0] for shape in old})
    same = sum(1 for shape in old if shape in set(now))
    print(f"handoff compat: OBS {same} of {len(old)} shapes equal on {len(layers)} layers "
          f"({len(now)} in the new LEF)")
    if old != now:
        only_base = [shape for shape in old if shape not in set(now)]
        only_new = [shape for shape in now if shape not in set(old)]
        shape = only_base[0] if only_base else only_new[0]
        fail("obs", f"only the {'base' if only_base else 'new LEF'} has {shape_text(shape, dbu)}")
    return move / dbu


def move_east(line, move):
    """A line of the pin order with an east pin's x moved by move, in nanometres."""
    words = line.split()
    if words[:1] != ["east"]:
        return line
    if len(words) != 6:
        fail("format", f"unparsed pin order line '{line}'")
        return line
    try:
        x = round(float(words[4]) * 1000) + move
    except ValueError:
        fail("format", f"unparsed pin order line '{line}'")
        return line
    words[4] = f"{x / 1000:.3f}"
    return " ".join(words)


def compare_order(base_path, new_path, east_move=None):
    base = [line.rstrip("\n") for line in open(base_path)]
    new = [line.rstrip("\n") for line in open(new_path)]
    rows = [line for line in base if line.strip() and not line.startswith("#")]
    if not rows:
        fail("format", f"{base_path} lists no pins")
        return
    if east_move is not None:
        base = [move_east(line, east_move) for line in base]
    same = sum(1 for old, now in zip(base, new) if old == now)
    print(f"handoff compat: pin order {same} of {len(base)} lines equal ({len(new)} in the new file)")
    if base != new:
        line = next((index for index, (old, now) in enumerate(zip(base, new)) if old != now),
                    min(len(base), len(new)))
        old = base[line] if line < len(base) else "nothing"
        now = new[line] if line < len(new) else "nothing"
        fail("order", f"line {line + 1} is '{now}', base '{old}'")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-lef", required=True, help="LEF of the released block")
    parser.add_argument("--lef", required=True, help="LEF of the new release")
    parser.add_argument("--base-pins", required=True, help="pin order of the released block")
    parser.add_argument("--pins", required=True, help="pin order of the new release")
    parser.add_argument("--macro", default="rba")
    parser.add_argument("--supply-shapes", choices=("check", "report", "layers"), default="check",
                        help="hold the supply pins' shapes to the base, only report how they differ, "
                             "or hold them to the base's layers and the die")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="outline of the new release in um, which keeps the base's west edge and height; "
                             "the east pins move with the east edge")
    args = parser.parse_args()

    for path in (args.base_lef, args.lef, args.base_pins, args.pins):
        try:
            open(path).close()
        except OSError as error:
            print(f"handoff compat: FAIL format: {error}")
            sys.exit(1)
    print(f"handoff compat: {args.lef} and {args.pins} against {args.base_lef} and {args.base_pins}")

    lefs = []
    for path in (args.base_lef, args.lef):
        try:
            lefs.append(read_lef(path, args.macro))
        except (LefError, StopIteration, ValueError, IndexError) as error:
            fail("format", f"{path}: {error or 'unexpected end of file'}")
    east_move = None
    if len(lefs) == 2:
        east_move = compare_lef(*lefs, supply_shapes=args.supply_shapes, outline=args.outline)
    if args.outline and east_move is not None:
        compare_order(args.base_pins, args.pins, round(east_move * 1000))
    else:
        compare_order(args.base_pins, args.pins)

    for line in failures:
        print(line)
    if not failures:
        verdict = "the abstract and pin order equal the base"
        if args.outline:
            verdict += (f" on the outline {args.outline[0]:g} x {args.outline[1]:g} um, "
                        f"with the east pins moved {east_move:+g} um")
        if args.supply_shapes == "report":
            verdict += ", with the supply shapes reported only"
        elif args.supply_shapes == "layers":
            verdict += ", with the supply pins held to their layers and the die"
        print(f"handoff compat: {verdict}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
