#!/usr/bin/env python3
"""Splices the wiring of ECO 2's changed nets from the scratch route into the
patched DEF, and counts against the tape-out base's DEF the nets whose text
differs. Components, pins and special nets must come out as in the base."""

import argparse
import re
import sys


def sections(path):
    """Text of each top-level section, and the entries of NETS by name"""
    parts = {}
    nets = {}
    order = []
    current = None
    name = None
    with open(path) as file:
        for line in file:
            if current is None:
                match = re.match(r"(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES) \d+ ;", line)
                if match:
                    current = match.group(1)
                    parts[current] = [line]
                continue
            parts[current].append(line)
            if line.startswith(f"END {current}"):
                current = None
                continue
            if current == "NETS":
                if line.startswith("    - "):
                    name = line.split()[1]
                    if name in nets:
                        sys.exit(f"eco2_splice: net {name} twice in {path}")
                    nets[name] = [line]
                    order.append(name)
                elif name is None:
                    sys.exit(f"eco2_splice: {path}: unexpected line in NETS: {line.strip()}")
                else:
                    nets[name].append(line)
    if current is not None:
        sys.exit(f"eco2_splice: {path} ends inside {current}")
    if "NETS" not in parts:
        sys.exit(f"eco2_splice: no NETS in {path}")
    return {key: "".join(lines) for key, lines in parts.items()}, {k: "".join(v) for k, v in nets.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF with the changed nets unrouted")
    parser.add_argument("--scratch", required=True, help="DEF of the scratch route")
    parser.add_argument("--changed", required=True, help="names of the changed nets")
    parser.add_argument("--base", required=True, help="final DEF of the tape-out base")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True, help="ECO report to append to")
    parser.add_argument("--drc", required=True, help="router DRC report of the scratch route")
    args = parser.parse_args()

    changed = set(open(args.changed).read().split())
    _, routed = sections(args.scratch)
    missing = sorted(changed - set(routed))
    if missing:
        sys.exit(f"eco2_splice: {len(missing)} changed nets are not regular nets of {args.scratch}: {missing[:5]}")

    spliced = set()
    with open(args.patched) as source, open(args.out, "w") as out:
        inside = False
        skip = False
        for line in source:
            if re.match(r"NETS \d+ ;", line):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
                skip = False
            elif inside and line.startswith("    - "):
                name = line.split()[1]
                skip = name in changed
                if skip:
                    out.write(routed[name])
                    spliced.add(name)
            if not skip:
                out.write(line)
    if spliced != changed:
        sys.exit(f"eco2_splice: {sorted(changed - spliced)[:5]} are not in {args.patched}")

    base_parts, base_nets = sections(args.base)
    new_parts, new_nets = sections(args.out)
    for key in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES"):
        if base_parts.get(key) != new_parts.get(key):
            sys.exit(f"eco2_splice: {key} of {args.out} differs from the tape-out base")
    added = sorted(set(new_nets) - set(base_nets))
    removed = sorted(set(base_nets) - set(new_nets))
    different = sorted(name for name in set(new_nets) & set(base_nets) if new_nets[name] != base_nets[name])
    neighbours = [name for name in different if name not in changed]
    unrouted = [name for name in changed if name in new_nets and "ROUTED" not in new_nets[name]
                and len(re.findall(r"\( ", new_nets[name].split("+")[0])) > 1]

    with open(args.drc) as file:
        drc_text = file.read()
    drc_count = len(re.findall(r"^violation type:", drc_text, flags=re.M))
    if drc_count == 0 and drc_text.strip():
        sys.exit(f"eco2_splice: no violations read from {args.drc}, which is not empty")

    with open(args.report, "a") as report:
        report.write(f"Nets spliced from the scratch route: {len(spliced)}\n")
        report.write(f"Nets of the DEF that differ from the tape-out base: {len(different) + len(added)} "
                     f"({len(added)} new, {len(different)} changed), {len(removed)} removed\n")
        report.write(f"Nets rerouted that the ECO did not change: {len(neighbours)}\n")
        for name in neighbours:
            report.write(f"  {name}\n")
        report.write(f"Changed nets left without wires: {len(unrouted)}\n")
        for name in unrouted:
            report.write(f"  {name}\n")
        report.write(f"Router DRC violations in the scratch route: {drc_count}\n")
    print(f"eco2_splice: {len(spliced)} nets spliced, {len(different) + len(added)} nets differ from the base, "
          f"{len(neighbours)} of them unchanged by the ECO, {len(removed)} removed, {drc_count} router DRC violations")


if __name__ == "__main__":
    main()
