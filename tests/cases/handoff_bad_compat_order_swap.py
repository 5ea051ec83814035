"""Swaps the first two lines of the west edge in a copy of the pin order."""

import sys

lines = open(sys.argv[1]).readlines()
west = [index for index, line in enumerate(lines) if line.startswith("west ")]
first, second = west[0], west[1]
lines[first], lines[second] = lines[second], lines[first]
open(sys.argv[2], "w").writelines(lines)
