#!/usr/bin/env python3
"""Scan chain order after the clock tree.

Reads the runs of flops that flow/scan_reorder.tcl writes (each run lies between a chain's
head, its lockup latches and its tail) with each flop's location, its clock arrival at FF and
the clock nets from its leaf up to its root, and writes a new order for every run.

Each run keeps its first and last flop. From the first, the next flop is the nearest one left
within REACH_UM whose hop keeps an estimated hold slack of at least NEED_PS; where none does,
it is the nearest one left. The estimate is BASE_PS less the hop's skew: the capture flop's late
arrival less the launch flop's early arrival, both counted from the deepest clock net that the
two paths share, which is what the timer's reconvergence credit leaves.

BASE_PS is clock-to-QN of SDFHx1 at FF (about 31 ps) less its SI hold time (about 6 ps) and the
8 ps hold uncertainty. Over the chains of cts-19, the estimate put 8,836 hops below 5 ps where
the hold repair padded 8,085 scan-data pins.
"""

import collections
import sys

BASE_PS = 17.0
NEED_PS = 7.0
REACH_UM = 14.0
GRID_UM = 4.0


def read(path):
    nets = {}
    flops = {}
    runs = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "NET":
                nets[fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "RUN":
                runs.append((fields[1], []))
            elif kind == "FLOP":
                name = fields[1]
                x, y, late, early = (float(value) for value in fields[2:6])
                flops[name] = (x, y, late, early, list(reversed(fields[6:])))
                runs[-1][1].append(name)
            else:
                raise SystemExit(f"scan_order: unknown line kind {kind!r} in {path}")
    return nets, flops, runs


def hold_slack(nets, flops, launch, capture):
    launch_path = flops[launch][4]
    capture_path = flops[capture][4]
    shared = None
    for a, b in zip(launch_path, capture_path):
        if a != b:
            break
        shared = a
    shared_late, shared_early = nets[shared] if shared is not None else (0.0, 0.0)
    skew = (flops[capture][2] - shared_late) - (flops[launch][3] - shared_early)
    return BASE_PS - skew


def order_run(nets, flops, names):
    if len(names) < 4:
        return list(names)
    first, last = names[0], names[-1]
    inner = names[1:-1]
    grid = collections.defaultdict(set)

    def cell(name):
        return (int(flops[name][0] // GRID_UM), int(flops[name][1] // GRID_UM))

    for name in inner:
        grid[cell(name)].add(name)
    left = len(inner)
    order = [first]
    current = first
    while left:
        cx, cy = cell(current)
        x0, y0 = flops[current][0], flops[current][1]
        best = nearest = None
        best_distance = nearest_distance = float("inf")
        ring = 0
        while True:
            for gx in range(cx - ring, cx + ring + 1):
                for gy in range(cy - ring, cy + ring + 1):
                    if max(abs(gx - cx), abs(gy - cy)) != ring:
                        continue
                    for name in grid.get((gx, gy), ()):
                        distance = abs(flops[name][0] - x0) + abs(flops[name][1] - y0)
                        if distance < nearest_distance or (distance == nearest_distance and name < nearest):
                            nearest, nearest_distance = name, distance
                        if distance <= REACH_UM and (distance < best_distance or (
                                distance == best_distance and name < best)) and \
                                hold_slack(nets, flops, current, name) >= NEED_PS:
                            best, best_distance = name, distance
            # A ring r holds every flop closer than r cells, so stop once the pick is settled.
            if nearest is not None and (ring * GRID_UM > REACH_UM + GRID_UM or
                                        (best is not None and best_distance <= ring * GRID_UM)):
                break
            ring += 1
        pick = best if best is not None else nearest
        grid[cell(pick)].discard(pick)
        left -= 1
        order.append(pick)
        current = pick
    order.append(last)
    return order


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: scan_order.py RUNS_IN ORDER_OUT")
    nets, flops, runs = read(sys.argv[1])
    below_before = below_after = 0
    with open(sys.argv[2], "w") as out:
        for key, names in runs:
            order = order_run(nets, flops, names)
            if sorted(order) != sorted(names) or order[:1] != names[:1] or order[-1:] != names[-1:]:
                raise SystemExit(f"scan_order: run {key} lost or moved its end flops")
            for a, b in zip(names, names[1:]):
                below_before += hold_slack(nets, flops, a, b) < 5
            for a, b in zip(order, order[1:]):
                below_after += hold_slack(nets, flops, a, b) < 5
            out.write("RUN\t" + key + "\n")
            for name in order:
                out.write("FLOP\t" + name + "\n")
    print(f"scan_order: {len(runs)} runs, {len(flops)} flops, hops estimated under 5 ps of hold "
          f"slack: {below_before} before, {below_after} after")


if __name__ == "__main__":
    main()
