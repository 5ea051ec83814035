"""Drops every timing arc of out_end from a copy of the timing model."""

import sys

text = open(sys.argv[1]).read()
start = text.index('pin("out_end")')
end = text.index("\n    pin(", start)
block = text[start:end]
while "timing()" in block:
    first = block.index("      timing()")
    depth = 0
    for index in range(block.index("{", first), len(block)):
        depth += {"{": 1, "}": -1}.get(block[index], 0)
        if depth == 0:
            break
    block = block[:first] + block[index + 2:]
open(sys.argv[2], "w").write(text[:start] + block + text[end:])
