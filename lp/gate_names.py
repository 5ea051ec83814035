#!/usr/bin/env python3
"""Copies a netlist with the gated offset counters under release 4.1's names.

Usage: gate_names.py NETLIST.v COPY.v

Release 5.0 clocks the counters C[2] to C[4] of each lane from their own
gates, so their flops are named u_offset_gen.g_gated[k].count[i], where 4.1
has one register u_offset_gen.counter[32 * (k - 1) + i]. The equivalence
checker pairs registers by name.
"""
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
pattern = re.compile(r"u_offset_gen\.g_gated\[(\d)\]\.count\[(\d+)\]")
text, count = pattern.subn(
    lambda match: f"u_offset_gen.counter[{32 * (int(match.group(1)) - 1) + int(match.group(2))}]", text)
if count == 0:
    sys.exit(f"gate_names: no gated counter in {source}")
open(target, "w").write(text)
print(f"gate_names: {count} names of gated counter flops changed")
