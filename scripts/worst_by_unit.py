#!/usr/bin/env python3
import argparse
import collections
import sys


def unit_of(pin):
    parts = pin.split("/")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    return parts[0] if len(parts) > 1 else "ports"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv", help="timing/func/slow_1p08V_125C/sta.tsv of a sign-off run")
    parser.add_argument("--count", type=int, default=100)
    args = parser.parse_args()

    rows = []
    with open(args.tsv) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "max" and fields[2] in ("setup", "output setup"):
                rows.append((float(fields[4]), fields[5], fields[6] if len(fields) > 6 else ""))
    if len(rows) < args.count:
        print("only %d setup endpoints in %s" % (len(rows), args.tsv))
        return 1

    rows.sort()
    worst = rows[:args.count]
    units = collections.defaultdict(list)
    for slack, endpoint, _ in worst:
        units[unit_of(endpoint)].append(slack)

    print("%-18s %9s %10s %10s" % ("unit", "endpoints", "worst ns", "median ns"))
    for unit, slacks in sorted(units.items(), key=lambda item: min(item[1])):
        slacks.sort()
        print("%-18s %9d %10.3f %10.3f" % (unit, len(slacks), slacks[0], slacks[len(slacks) // 2]))
    print("%d worst setup endpoints of %d, from %.3f to %.3f ns" % (args.count, len(rows), worst[0][0], worst[-1][0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
