#!/usr/bin/env python3
"""Plan the hold ECO from sign-off's timing of the routed database.

Usage: eco_plan.py TIMING_DIR PLAN

TIMING_DIR is the timing folder of a sign-off run on the routed database (a folder per mode,
and in it one per corner, each with the sta.tsv that sign-off writes). For every register or
macro data pin whose hold slack in some mode at some corner is below the margin, the plan gives
the number of delay buffers to put in front of that pin: enough to lift the worst hold slack at
each corner above the margin, at the least delay per buffer that the corner gives, and no more
than the pin's setup slack at SS and TT allows, at the most delay per buffer there. A pin whose
setup slack does not allow what its hold needs is planned to the setup bound and named in the
report as not fully repaired.

The plan file has one line per pin: pin, buffers, the worst hold slack at FF, TT and SS, and the
worst setup slack at SS and TT, all in ps. The script fails if a mode or corner folder, a
sta.tsv or its slack lines are missing, or if a slack line does not parse.
"""

import math
import os
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
# Delay of one BUFx2_ASAP7_75t_L in a chain of them with a short wire, in ps. The least is used
# for hold, the most for setup; read from sign-off's paths of route-27 (signoff-27), where the
# flow's hold buffers took 12 to 15 ps at FF and 20 to 45 ps at SS.
DELAY_LEAST = {"FF": 10.0, "TT": 13.0, "SS": 19.0}
DELAY_MOST = {"SS": 45.0, "TT": 28.0}
HOLD_MARGIN = float(os.environ.get("ECO_HOLD_MARGIN", "2"))
SETUP_MARGIN = float(os.environ.get("ECO_SETUP_MARGIN", "30"))
MAX_BUFFERS = 8


def read_slacks(path):
    """Worst hold and setup slack per end pin in one sta.tsv, in ps."""
    hold, setup = {}, {}
    lines = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                raise SystemExit(f"{path}:{number}: a slack line with {len(fields)} fields")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise SystemExit(f"{path}:{number}: slack '{fields[4]}' does not parse")
            kind, check, pin = fields[1], fields[2], fields[5]
            lines += 1
            # Only register and macro data pins take buffers: ports and the asynchronous
            # checks (removal, recovery) are left to the report.
            if check not in ("hold", "setup") or "/" not in pin:
                continue
            table = hold if kind == "min" else setup
            table[pin] = min(table.get(pin, math.inf), slack)
    if lines == 0:
        raise SystemExit(f"{path}: no slack lines")
    return hold, setup


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    timing, plan_path = sys.argv[1], sys.argv[2]
    hold = {corner: {} for corner in CORNERS}
    setup = {corner: {} for corner in CORNERS}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(timing, mode, corner, "sta.tsv")
            if not os.path.isfile(path):
                raise SystemExit(f"{path}: missing")
            mode_hold, mode_setup = read_slacks(path)
            for pin, slack in mode_hold.items():
                hold[corner][pin] = min(hold[corner].get(pin, math.inf), slack)
            for pin, slack in mode_setup.items():
                setup[corner][pin] = min(setup[corner].get(pin, math.inf), slack)

    pins = sorted({pin for corner in CORNERS for pin, slack in hold[corner].items() if slack < HOLD_MARGIN})
    lines, short, total = [], [], 0
    for pin in pins:
        wanted = 0
        for corner in CORNERS:
            slack = hold[corner].get(pin, math.inf)
            if slack < HOLD_MARGIN:
                wanted = max(wanted, math.ceil((HOLD_MARGIN - slack) / DELAY_LEAST[corner]))
        allowed = MAX_BUFFERS
        for corner in DELAY_MOST:
            slack = setup[corner].get(pin, math.inf)
            allowed = min(allowed, max(0, math.floor((slack - SETUP_MARGIN) / DELAY_MOST[corner])))
        buffers = min(wanted, allowed)
        figures = [hold[c].get(pin, math.inf) for c in ("FF", "TT", "SS")] + \
                  [setup[c].get(pin, math.inf) for c in ("SS", "TT")]
        text = " ".join("-" if math.isinf(f) else f"{f:.1f}" for f in figures)
        if buffers < wanted:
            short.append(f"{pin} wants {wanted}, setup allows {allowed} ({text})")
        if buffers > 0:
            lines.append(f"{pin} {buffers} {text}")
            total += buffers
    with open(plan_path, "w") as handle:
        handle.write("# pin buffers hold_FF hold_TT hold_SS setup_SS setup_TT (ps); written by flow/eco_plan.py\n")
        for line in lines:
            handle.write(line + "\n")
    print(f"eco plan: {len(pins)} pins below {HOLD_MARGIN:g} ps of hold slack, {len(lines)} planned, "
          f"{total} buffers, {len(short)} not fully repaired")
    for line in short:
        print(f"eco plan: not fully repaired: {line}")


if __name__ == "__main__":
    main()
