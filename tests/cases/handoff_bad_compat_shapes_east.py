"""Moves the shape of the east pin apb_paddr[0] 0.096 um north in a copy of the LEF."""

import sys

out = open(sys.argv[2], "w")
pin = None
for line in open(sys.argv[1]):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif pin == "apb_paddr[0]" and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = map(float, words[1:5])
        line = f"        RECT  {x0:g} {y0 + 0.096:g} {x1:g} {y1 + 0.096:g} ;\n"
    out.write(line)
