#!/usr/bin/env python3
"""Worst path per mode, corner and check from a sign-off run's timing reports.

Usage: worst_paths.py SIGNOFF_DIR TITLE

Reads SIGNOFF_DIR/timing/MODE/CORNER/setup.rpt and hold.rpt, takes the path of least slack in
each (the reports list paths group by group, so the first path is not always the worst) and
prints its start, end, group and slack. A mode without a corner folder, a missing report, a
report without a path or a path without a slack line that parses is an error.
"""
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
CHECKS = ("setup", "hold")


def worst_path(report):
    worst, worst_slack, keep = None, None, []
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            if keep:
                raise SystemExit(f"worst_paths: a path without a slack line in {report}")
            keep = [line]
        elif line.startswith(("Endpoint:", "Path Group:")) and keep:
            keep.append(line)
        elif line.rstrip().endswith(("slack (MET)", "slack (VIOLATED)")):
            if not keep:
                raise SystemExit(f"worst_paths: a slack line outside a path in {report}")
            try:
                slack = float(line.split()[0])
            except ValueError:
                raise SystemExit(f"worst_paths: slack does not parse in {report}: {line}")
            keep.append(line)
            if worst_slack is None or slack < worst_slack:
                worst, worst_slack = keep, slack
            keep = []
    if keep:
        raise SystemExit(f"worst_paths: a path without a slack line in {report}")
    if worst is None:
        raise SystemExit(f"worst_paths: no path in {report}")
    return worst


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    root = Path(sys.argv[1]) / "timing"
    modes = sorted(p.name for p in root.iterdir() if p.is_dir()) if root.is_dir() else []
    if not modes:
        raise SystemExit(f"worst_paths: no mode folders under {root}")
    print(sys.argv[2])
    print("(written by scripts/worst_paths.py: the path of least slack in each setup.rpt and"
          " hold.rpt that sign-off wrote, with its start, end, group and slack in ns)")
    for mode in modes:
        for corner in CORNERS:
            for check in CHECKS:
                report = root / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    raise SystemExit(f"worst_paths: missing {report}")
                print(f"\n== {mode} {corner} {check}")
                print("\n".join(worst_path(report)))


if __name__ == "__main__":
    main()
