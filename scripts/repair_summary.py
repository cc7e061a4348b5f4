#!/usr/bin/env python3
"""Tables of the repair buffers and hold cells of a final layout.

Reads what scripts/repair_report.tcl wrote into a report folder
(repair_nets.txt, repair_placed.txt, hold_cells.txt) and prints the buffered
nets by their load count and by the setup slack of their driver at placement
and on the final layout, and the hold cells by endpoint class and cause.
Every line must be read, and every net of the final report must have its
placement slack: else the script fails.
"""
import argparse
import sys
from collections import defaultdict


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def rows(path, width):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != width:
            fail(f"{path}:{number}: {len(fields)} fields, not {width}")
        found.append(fields)
    if not found:
        fail(f"{path}: no rows")
    return found


def slack_bin(value):
    if value in ("none", "gone"):
        return value
    slack = float(value)
    for bound, name in ((0.0, "below 0"), (0.3, "0 to 0.3"), (0.6, "0.3 to 0.6"), (1.0, "0.6 to 1.0")):
        if slack < bound:
            return name
    return "1.0 and more"


BINS = ["below 0", "0 to 0.3", "0.3 to 0.6", "0.6 to 1.0", "1.0 and more", "none", "gone"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--reports", required=True)
    parser.add_argument("--fanout", type=int, default=8, help="Liberty fan-out limit")
    args = parser.parse_args()

    nets = rows(f"{args.reports}/repair_nets.txt", 5)
    placed = {pin: slack for pin, slack in rows(f"{args.reports}/repair_placed.txt", 2)}
    holds = rows(f"{args.reports}/hold_cells.txt", 6)

    table = defaultdict(lambda: [0, 0, 0.0])
    final = defaultdict(lambda: [0, 0, 0.0])
    for pin, buffers, area, loads, slack in nets:
        if pin not in placed:
            fail(f"{pin} has no slack at placement")
        kind = "up to the fan-out limit" if int(loads) <= args.fanout else "over the fan-out limit"
        for target, key in ((table, (kind, slack_bin(placed[pin]))), (final, (kind, slack_bin(slack)))):
            target[key][0] += 1
            target[key][1] += int(buffers)
            target[key][2] += float(area)

    for title, target in (("setup slack at the driver at placement", table), ("setup slack at the driver on the final layout", final)):
        print(f"buffered nets by load count and {title} (ns)")
        print(f"{'loads':26s} {'slack':14s} {'nets':>6s} {'buffers':>8s} {'um2':>10s}")
        for kind in ("up to the fan-out limit", "over the fan-out limit"):
            for name in BINS:
                if (kind, name) in target:
                    count, buffers, area = target[(kind, name)]
                    print(f"{kind:26s} {name:14s} {count:6d} {buffers:8d} {area:10.1f}")
        total = [sum(v[i] for v in target.values()) for i in range(3)]
        print(f"{'all':26s} {'':14s} {total[0]:6d} {total[1]:8d} {total[2]:10.1f}")
        print()

    cells = defaultdict(lambda: [0, 0.0])
    for name, area, kind, pin, slack, cause in holds:
        cells[(kind, cause)][0] += 1
        cells[(kind, cause)][1] += float(area)
    print("hold cells by endpoint class and cause")
    print(f"{'endpoint class':16s} {'cause':16s} {'cells':>6s} {'um2':>10s}")
    for (kind, cause), (count, area) in sorted(cells.items(), key=lambda item: -item[1][1]):
        print(f"{kind:16s} {cause:16s} {count:6d} {area:10.1f}")
    print(f"{'all':16s} {'':16s} {sum(v[0] for v in cells.values()):6d} {sum(v[1] for v in cells.values()):10.1f}")


if __name__ == "__main__":
    main()
