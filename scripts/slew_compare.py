#!/usr/bin/env python3
"""Compare pin slews at SS from global routing with the routed extraction of the same placement.

Reads two files written by scripts/slew_compare.tcl (MODE=gr and MODE=rt) and prints the ratio of routed to
global-route slew over data pins, the routed misses by their global-route figure, and register clock pins by limit.
Fails on a line it cannot read or on an empty file.
"""
import argparse
import collections
import sys


def load(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or fields[0] not in ("C", "D"):
                sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
            try:
                slew = float(fields[3])
            except ValueError:
                sys.exit(f"{path}:{number}: unreadable slew: {line.rstrip()}")
            pins[fields[1]] = (fields[0], fields[2], slew)
    if not pins:
        sys.exit(f"{path}: no pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("global_route")
    parser.add_argument("routed")
    parser.add_argument("--limit", type=float, default=320.0, help="data slew limit at SS, ps")
    parser.add_argument("--clock-limit", type=float, default=40.0, help="register clock pin slew to count, ps")
    args = parser.parse_args()
    gr = load(args.global_route)
    rt = load(args.routed)

    ratios = sorted(rt[p][2] / gr[p][2] for p in rt if rt[p][0] == "D" and p in gr)
    if not ratios:
        sys.exit("no data pin is in both files")
    print(f"data pins in both files: {len(ratios)}")
    for q in (0.5, 0.9, 0.95, 0.99):
        print(f"routed / global-route slew, {int(q * 100)}th percentile: {ratios[int(q * (len(ratios) - 1))]:.2f}")
    misses = [p for p in rt if rt[p][0] == "D" and rt[p][2] > args.limit]
    print(f"routed data pins over {args.limit:.0f} ps: {len(misses)}")
    for floor in (0.8, 0.65):
        caught = sum(1 for p in misses if p in gr and gr[p][2] > floor * args.limit)
        print(f"  of which over {floor * args.limit:.0f} ps at global route: {caught}")
    nets = collections.Counter(rt[p][1] for p in misses)
    print("  by net: " + ", ".join(f"{net} {count}" for net, count in nets.most_common(8)))
    for name, pins in (("global route", gr), ("routed", rt)):
        slow = [p for p in pins if pins[p][0] == "C" and p.endswith("/CLK") and pins[p][2] > args.clock_limit]
        worst = max((pins[p][2] for p in slow), default=0.0)
        print(f"{name}: {len(slow)} register clock pins over {args.clock_limit:.0f} ps on "
              f"{len(set(pins[p][1] for p in slow))} nets, worst {worst:.1f} ps")


if __name__ == "__main__":
    main()
