"""Writes the design description of a level built from release 1.1's sources.

Usage: level_design.py BASE.json LIMITS.toml SDC OUT.json

A speed grade or another part keeps the sources and bench of release 1.1,
so BASE.json is 1.1's description. Each clock takes its functional period
from the level's limits, and the flow's SDC is the level's functional mode.
"""
import json
import os
import sys
import tomllib

base, limits_path, sdc, target = sys.argv[1:]
design = json.load(open(base))
with open(limits_path, "rb") as source:
    limits = tomllib.load(source)

periods = {}
for clock in limits.get("timing", {}).get("clock", []):
    if "func" in clock.get("modes", []):
        periods[clock["name"]] = clock["period_ns"]

for clock in design["clocks"]:
    if clock["port"] not in periods:
        sys.exit(f"design_json: {limits_path} gives {clock['port']} no period in mode func")
    clock["period_ns"] = periods[clock["port"]]
    clock["target_ns"] = periods[clock["port"]]

if not os.path.exists(sdc):
    sys.exit(f"design_json: {sdc} does not exist")
design["flow"]["sdc"] = [sdc]

with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
