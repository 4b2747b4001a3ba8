#!/usr/bin/env python3
"""Worst path per mode, corner and check from a sign-off run's timing reports.

Usage: worst_paths.py SIGNOFF_DIR TITLE

Reads SIGNOFF_DIR/timing/MODE/CORNER/setup.rpt and hold.rpt, takes the first path of each
(the reports list paths by slack, least first) and prints its start, end, group and slack.
A mode without a corner folder, a missing report or a path without a slack line is an error.
"""
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
CHECKS = ("setup", "hold")


def first_path(report):
    keep = []
    for line in report.read_text().splitlines():
        if line.startswith(("Startpoint:", "Endpoint:", "Path Group:")):
            keep.append(line)
        elif line.rstrip().endswith(("slack (MET)", "slack (VIOLATED)")):
            keep.append(line)
            return keep
    raise SystemExit(f"worst_paths: no slack line in {report}")


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    root = Path(sys.argv[1]) / "timing"
    modes = sorted(p.name for p in root.iterdir() if p.is_dir()) if root.is_dir() else []
    if not modes:
        raise SystemExit(f"worst_paths: no mode folders under {root}")
    print(sys.argv[2])
    print("(written by scripts/worst_paths.py: the first path of each setup.rpt and hold.rpt"
          " that sign-off wrote, with its start, end, group and slack in ns)")
    for mode in modes:
        for corner in CORNERS:
            for check in CHECKS:
                report = root / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    raise SystemExit(f"worst_paths: missing {report}")
                print(f"\n== {mode} {corner} {check}")
                print("\n".join(first_path(report)))


if __name__ == "__main__":
    main()
