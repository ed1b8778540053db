#!/usr/bin/env python3
"""Holds a level's cells after synthesis to the plan's budget."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("counts", help="cell_counts.tsv of the level")
    parser.add_argument("--planned", type=int, required=True, help="cells in the plan")
    parser.add_argument("--over", type=float, default=2.0, help="percent over the plan allowed")
    args = parser.parse_args()

    total = None
    try:
        with open(args.counts) as text:
            header = text.readline().rstrip("\n").split("\t")
            column = header.index("cells")
            for line in text:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "(all)":
                    total = int(fields[column])
    except (OSError, ValueError, IndexError) as error:
        print("cell budget FAIL: cannot read %s: %s" % (args.counts, error))
        return 1
    if total is None:
        print("cell budget FAIL: no (all) row in %s" % args.counts)
        return 1

    limit = args.planned * (1 + args.over / 100)
    passed = total <= limit
    print("cell budget %s: %d cells against %d planned (%+.1f %%, at most %+.1f %%)"
          % ("PASS" if passed else "FAIL", total, args.planned, 100.0 * (total / args.planned - 1), args.over))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
