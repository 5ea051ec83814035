#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, by mode and corner, as an rst table."""
import argparse
import pathlib
import re
import sys

PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def read_paths(report):
    paths = []
    start = end = None
    for line in report.read_text().splitlines():
        match = PATH_START.match(line)
        if match:
            start, end = match.group(1), None
            continue
        match = PATH_END.match(line)
        if match:
            end = match.group(1)
            continue
        match = SLACK.match(line)
        if match:
            if start is None or end is None:
                sys.exit(f"signoff_paths: error: slack without a path in {report}")
            paths.append((float(match.group(1)) * 1000.0, start, end))
            start = end = None
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing_dir", type=pathlib.Path, help="the run's timing folder")
    parser.add_argument("--count", type=int, default=1, help="paths per mode, corner and check")
    args = parser.parse_args()

    rows = []
    for mode_dir in sorted(path for path in args.timing_dir.iterdir() if path.is_dir()):
        for corner_dir in sorted(path for path in mode_dir.iterdir() if path.is_dir()):
            for check in ("setup", "hold"):
                report = corner_dir / f"{check}.rpt"
                if not report.is_file():
                    if corner_dir.name == "TT":
                        continue
                    sys.exit(f"signoff_paths: error: {report} is missing")
                paths = sorted(read_paths(report))
                if not paths:
                    sys.exit(f"signoff_paths: error: no path in {report}")
                for slack, start, end in paths[: args.count]:
                    rows.append((check, mode_dir.name, corner_dir.name, slack, start, end))
    if not rows:
        sys.exit(f"signoff_paths: error: no reports under {args.timing_dir}")

    print(".. list-table::\n   :header-rows: 1\n")
    for cells in [("Check", "Mode", "Corner", "Slack (ps)", "Start", "End")] + [
        (check, mode, corner, f"{slack:+.1f}", f"``{start}``", f"``{end}``")
        for check, mode, corner, slack, start, end in rows
    ]:
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
