#!/usr/bin/env python3
"""Merge the path class tables of flow/timing_classes.tcl into one summary."""

import argparse
import sys

CLASSES = ["scan", "rf_input", "rf_output", "crossing", "port_input", "port_output", "reg_to_reg"]
CHECKS = ["setup", "hold"]


class TableError(Exception):
    pass


def slack_value(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{where}: slack {text!r} is neither a number nor none")


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")

    table = {"mode": None, "corner": None, "classes": {}, "endpoints": {}}
    section = None
    expect_header = False
    ended = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        fields = line.split()
        if ended:
            raise TableError(f"{where}: text after the end line")
        if not fields or line.startswith("#"):
            continue
        if fields[0] in ("mode", "corner") and len(fields) == 2 and section is None:
            table[fields[0]] = fields[1]
        elif fields[0] == "section" and len(fields) == 3 and fields[1] in CHECKS \
                and fields[2] in ("classes", "endpoints"):
            section = (fields[1], fields[2])
            if section[0] in table[section[1]]:
                raise TableError(f"{where}: section {fields[1]} {fields[2]} given twice")
            table[section[1]][section[0]] = {} if section[1] == "classes" else []
            expect_header = True
        elif expect_header:
            header = "class" if section[1] == "classes" else "rank"
            if fields[0] != header:
                raise TableError(f"{where}: expected the column heads of section {' '.join(section)}")
            expect_header = False
        elif fields == ["end"]:
            ended = True
        elif section and section[1] == "classes" and len(fields) == 5 and fields[0] in CLASSES:
            name, slack, count, start, end = fields
            rows = table["classes"][section[0]]
            if name in rows:
                raise TableError(f"{where}: class {name} given twice")
            if not count.isdigit():
                raise TableError(f"{where}: endpoint count {count!r} is not a number")
            value = slack_value(slack, where)
            if value is None and count != "0":
                raise TableError(f"{where}: class {name} has {count} endpoints but no slack")
            if value is not None and count == "0":
                raise TableError(f"{where}: class {name} has slack {slack} without endpoints, "
                                 f"where it must read none")
            rows[name] = (value, int(count), start, end)
        elif section and section[1] == "endpoints" and fields == ["none"]:
            pass
        elif section and section[1] == "endpoints" and len(fields) == 7 and fields[0].isdigit():
            rank, slack, mode, corner, name, start, end = fields
            if (mode, corner) != (table["mode"], table["corner"]):
                raise TableError(f"{where}: row of mode {mode} corner {corner} in the table of "
                                 f"mode {table['mode']} corner {table['corner']}")
            if name not in CLASSES:
                raise TableError(f"{where}: unknown class {name}")
            value = slack_value(slack, where)
            if value is None:
                raise TableError(f"{where}: endpoint without a slack")
            table["endpoints"][section[0]].append((value, corner, name, start, end))
        else:
            raise TableError(f"{where}: unparsed line: {line.strip()}")

    if not ended:
        raise TableError(f"{path}: no end line, the table is cut short")
    for key in ("mode", "corner"):
        if table[key] is None:
            raise TableError(f"{path}: no {key} line")
    for check in CHECKS:
        for kind in ("classes", "endpoints"):
            if check not in table[kind]:
                raise TableError(f"{path}: section {check} {kind} is missing")
        missing = [name for name in CLASSES if name not in table["classes"][check]]
        if missing:
            raise TableError(f"{path}: section {check} classes lacks {', '.join(missing)}")
    return table


def show(value):
    return "none" if value is None else f"{value:.1f}"


def list_table(title, heads, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [heads] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines


def text_table(title, heads, rows):
    widths = [max(len(str(row[column])) for row in [heads] + rows) for column in range(len(heads))]
    lines = [title, ""]
    for row in [heads] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--modes", required=True, help="modes that must be present")
    parser.add_argument("--corners", required=True, help="corners that must be present")
    parser.add_argument("--text", required=True, help="plain text summary to write")
    parser.add_argument("--rst", required=True, help="list-table summary to write")
    parser.add_argument("--endpoints", type=int, default=10, help="endpoints per mode and check")
    parser.add_argument("tables", nargs="+")
    arguments = parser.parse_args()
    modes = arguments.modes.replace(",", " ").split()
    corners = arguments.corners.replace(",", " ").split()

    tables = {}
    try:
        for path in arguments.tables:
            table = read_table(path)
            key = (table["mode"], table["corner"])
            if key in tables:
                raise TableError(f"{path}: mode {key[0]} corner {key[1]} given twice")
            tables[key] = table
        for mode in modes:
            for corner in corners:
                if (mode, corner) not in tables:
                    raise TableError(f"no table of mode {mode} corner {corner}")
        extra = sorted(set(tables) - {(mode, corner) for mode in modes for corner in corners})
        if extra:
            raise TableError(f"table of mode {extra[0][0]} corner {extra[0][1]} was not asked for")
    except TableError as error:
        print(f"timing_summary: error: {error}")
        return 1

    # Worst slack by class
    class_heads = ["Class", "Mode"] + [f"{check.capitalize()} {corner}" for check in CHECKS for corner in corners]
    class_rows = []
    for name in CLASSES:
        for mode in modes:
            row = [name, mode]
            for check in CHECKS:
                for corner in corners:
                    row.append(show(tables[(mode, corner)]["classes"][check][name][0]))
            class_rows.append(row)

    # Worst endpoints by mode, each endpoint at its worse corner
    endpoint_heads = ["Check", "Mode", "Rank", "Slack", "Corner", "Class", "Startpoint", "Endpoint"]
    endpoint_rows = []
    for check in CHECKS:
        for mode in modes:
            worst = {}
            for corner in corners:
                for slack, row_corner, name, start, end in tables[(mode, corner)]["endpoints"][check]:
                    if end not in worst or slack < worst[end][0]:
                        worst[end] = (slack, row_corner, name, start, end)
            ranked = sorted(worst.values(), key=lambda entry: entry[0])[:arguments.endpoints]
            for rank, (slack, corner, name, start, end) in enumerate(ranked, 1):
                endpoint_rows.append([check, mode, rank, show(slack), corner, name, start, end])
            if not ranked:
                endpoint_rows.append([check, mode, "", "none", "", "", "", ""])

    class_title = "Worst slack by path class (ps)"
    endpoint_title = f"Worst {arguments.endpoints} endpoints by mode (ps)"
    count = f"{len(tables)} table" + ("s" if len(tables) > 1 else "")
    header = f"Generated by checks/timing_summary.py from {count} of flow/timing_classes.tcl"
    text = [header, ""] + text_table(class_title, class_heads, class_rows) + [""] \
        + text_table(endpoint_title, endpoint_heads, endpoint_rows)
    rst = [f".. {header}", ""] + list_table(class_title, class_heads, class_rows) + [""] \
        + list_table(endpoint_title, endpoint_heads, [[f"``{cell}``" if column >= 6 and cell else cell
                                                       for column, cell in enumerate(row)]
                                                      for row in endpoint_rows])
    with open(arguments.text, "w") as handle:
        handle.write("\n".join(text) + "\n")
    with open(arguments.rst, "w") as handle:
        handle.write("\n".join(rst) + "\n")
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
