"""Widens the macro by one site of 0.432 um in a copy of the LEF."""

import sys

out = open(sys.argv[2], "w")
for line in open(sys.argv[1]):
    words = line.split()
    if words[:1] == ["SIZE"]:
        line = f"  SIZE {float(words[1]) + 0.432:g} BY {words[3]} ;\n"
    out.write(line)
