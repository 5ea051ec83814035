"""Moves the first east pin 0.096 um north in a copy of the pin order, keeping its place in the order."""

import sys

lines = open(sys.argv[1]).readlines()
first = next(index for index, line in enumerate(lines) if line.startswith("east "))
words = lines[first].split()
words[5] = f"{float(words[5]) + 0.096:.3f}"
lines[first] = " ".join(words) + "\n"
open(sys.argv[2], "w").writelines(lines)
