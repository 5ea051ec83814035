#!/usr/bin/env python3
"""Gives the spare flop that holds read_id its RTL name in a copy of ECO 2's
netlist, as the equivalence checker pairs registers by name. The layout keeps
the spare's own name, since a renamed cell counts as removed and added."""

import argparse
import re
import sys


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("names", help="eco2_registers.txt: spare cell and RTL register, one pair a line")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()
    pairs = [line.split() for line in open(args.names) if line.strip()]
    if not pairs or any(len(pair) != 2 for pair in pairs):
        sys.exit(f"eco2_names: {args.names} holds no pairs of names")
    for spare, register in pairs:
        pattern = re.compile(r"(\n\s*\w+\s+)" + re.escape(escaped(spare)) + r"(\s*\()")
        text, count = pattern.subn(lambda m: m.group(1) + escaped(register) + m.group(2), text)
        if count != 1:
            sys.exit(f"eco2_names: {count} cells named {spare} in {args.netlist}")
        cells = re.findall(r"\n\s*\w+\s+" + re.escape(escaped(register)) + r"\s*\(", text)
        if len(cells) != 1:
            sys.exit(f"eco2_names: {register} was already a cell of {args.netlist}")
        print(f"eco2_names: {spare} renamed {register}")
    with open(args.out, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
