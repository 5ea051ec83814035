"""Makes the clock-to-output arcs of out_valid 50 ps early in a copy of the timing model."""

import re
import sys

lines = open(sys.argv[1]).read().split("\n")
start = lines.index('    pin("out_valid") {')
delay = False
for index in range(start, len(lines)):
    line = lines[index]
    if index > start and line.startswith("    pin("):
        break
    if re.match(r"\s*cell_(rise|fall)\(", line):
        delay = True
    elif delay and line.strip() == "}":
        delay = False
    elif delay:
        lines[index] = re.sub(r"-?\d+(\.\d+)?", lambda match: f"{float(match.group(0)) - 50:.2f}", line)
open(sys.argv[2], "w").write("\n".join(lines))
