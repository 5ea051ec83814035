#!/usr/bin/env python3
"""Checks the worst setup slack of one scene of a final timing report against a floor.

Usage: setup_margin.py REPORT SCENE FLOOR_PS

REPORT is the flow's 6_final_timing.rpt, whose table "Worst slack by scene"
gives setup and hold of each scene on the extracted final layout.
"""
import re
import sys

report, scene, floor = sys.argv[1], sys.argv[2], float(sys.argv[3])
try:
    text = open(report).read()
except OSError as error:
    sys.exit(f"setup margin: FAIL, {error}")
table = text.split("Worst slack by scene", 1)
if len(table) != 2:
    sys.exit(f"setup margin: FAIL, {report} has no table of worst slack by scene")
match = re.search(rf"^{re.escape(scene)}\s+setup\s+(-?[\d.]+) ps\s+hold\s+(-?[\d.]+) ps$", table[1], re.M)
if not match:
    sys.exit(f"setup margin: FAIL, no line for scene {scene} in {report}")
slack = float(match.group(1))
verdict = "PASS" if slack >= floor else "FAIL"
print(f"setup margin: {verdict}, {scene} setup {slack:.1f} ps against at least {floor:.1f} ps")
sys.exit(0 if verdict == "PASS" else 1)
