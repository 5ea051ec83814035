"""Swaps the names of lanes 0 and 1 in a copy of the pin order."""

import re
import sys

out = open(sys.argv[2], "w")
for line in open(sys.argv[1]):
    words = line.split()
    if len(words) == 6 and words[0] == "west":
        match = re.fullmatch(r"(\w+)\[(\d+)\]", words[2])
        if match:
            port, bit = match.group(1), int(match.group(2))
            width = {"in_lvl_data": 16, "in_val_data": 64, "out_value": 64, "out_offset": 32,
                     "out_validity": 2, "out_level": 8}.get(port, 1)
            lane = bit // width
            if lane in (0, 1):
                words[2] = f"{port}[{bit + (1 - 2 * lane) * width}]"
        line = " ".join(words) + "\n"
    out.write(line)
