#!/usr/bin/env python3
"""Hold endpoints that an ECO's edits take under the margin, from three timings of one corner.

Reads the dumps of flow/eco_whatif.tcl ("pin hold setup" in ps): the database before the edits
on sign-off's SPEF (--signoff), and before and after the edits on placement wires (--before,
--after). An endpoint's predicted slack is its sign-off slack plus the change between the two
placement-wire timings. Endpoints whose predicted hold slack is under --margin and whose hold
the edits made worse by more than --moved ps are written as "pin hold" lines (--out), leaving
out those that the lists named by --planned already buffer. Setup is reported the same way.
An untimed check reads INF: an endpoint whose hold or setup is INF in all three timings is left
out of that check and counted.
Exits 1 on a missing or unreadable dump, when the timings share no endpoint, or when a check is
INF in some of the three timings and not in the others.
"""

import argparse
import math
import sys


def load(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected 'pin hold setup', got {line.strip()!r}")
            try:
                table[fields[0]] = (float(fields[1]), float(fields[2]))
            except ValueError:
                raise ValueError(f"{path}:{number}: slack is not a number: {line.strip()!r}")
    if not table:
        raise ValueError(f"{path}: no endpoint")
    return table


def planned_pins(paths):
    pins = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2 and fields[1] == "hold" and not line.startswith("#"):
                    pins.add(fields[0])
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--margin", type=float, default=3.0)
    parser.add_argument("--moved", type=float, default=1.0)
    parser.add_argument("--planned", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--tag", default="eco what-if")
    args = parser.parse_args()
    try:
        signoff, before, after = load(args.signoff), load(args.before), load(args.after)
        planned = planned_pins(args.planned)
    except (OSError, ValueError) as error:
        print(f"{args.tag}: {error}", file=sys.stderr)
        return 1
    common = [pin for pin in after if pin in before and pin in signoff]
    if not common:
        print(f"{args.tag}: the three timings share no endpoint", file=sys.stderr)
        return 1
    rows, untimed, mixed = {0: [], 1: []}, {0: 0, 1: 0}, []
    for pin in common:
        for check in (0, 1):
            values = (signoff[pin][check], before[pin][check], after[pin][check])
            infinite = [math.isinf(value) for value in values]
            if all(infinite):
                untimed[check] += 1
            elif any(infinite):
                mixed.append(f"{pin} {('hold', 'setup')[check]} {values}")
            else:
                change = values[2] - values[1]
                rows[check].append((values[0] + change, change, pin))
    if mixed:
        print(f"{args.tag}: {len(mixed)} checks are INF in some timings only, first: {mixed[0]}",
              file=sys.stderr)
        return 1
    listed = [row for row in rows[0]
              if row[0] < args.margin and row[1] < -args.moved and row[2] not in planned]
    listed.sort()
    with open(args.out, "w") as handle:
        handle.write(f"# {args.tag}: hold under {args.margin} ps after the edits, moved by more "
                     f"than {args.moved} ps (scripts/eco_whatif.py)\n")
        for row in listed:
            handle.write(f"{row[2]} hold\n")
    print(f"{args.tag}: {len(common)} endpoints in all three timings; untimed (INF) in all "
          f"three: {untimed[0]} for hold, {untimed[1]} for setup")
    for check, name, count in ((0, "hold", 10), (1, "setup", 5)):
        print(f"{args.tag}: worst predicted {name} (ps), with the edits' change:")
        for row in sorted(rows[check])[:count]:
            print(f"  {row[0]:8.2f}  {row[1]:+7.2f}  {row[2]}")
    print(f"{args.tag}: {len(listed)} endpoints listed for a hold buffer in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
