#!/usr/bin/env python3
"""Lists the cells of an ECO's DEF that its start DEF lacks, fill cells aside."""

import argparse
import re
import sys

COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)")


def components(path):
    names = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside:
                found = COMPONENT.match(line)
                if found:
                    names[found.group(1)] = found.group(2)
    sys.exit(f"eco_new_cells: no COMPONENTS section in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    start = components(args.start)
    final = components(args.final)
    new = sorted(name for name, master in final.items() if name not in start and not master.startswith("sg13g2_fill"))
    if not new:
        sys.exit("eco_new_cells: the ECO's DEF has no cell that its start lacks")
    with open(args.output, "w") as out:
        out.write("\n".join(new) + "\n")
    print(f"eco_new_cells: {len(new)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
