#!/usr/bin/env python3
"""Placed standard-cell instances of each level's routed DEF, by kind, beside the
synthesized netlist, and the total for the partition's copies and the top."""

import argparse
import re
import sys
from collections import Counter

from cell_counts import read_modules

KINDS = (
    ("fill", re.compile(r"^sg13g2_fill_")),
    ("decap", re.compile(r"^sg13g2_decap_")),
    ("antenna", re.compile(r"^sg13g2_antennanp")),
    ("buffer", re.compile(r"^sg13g2_(buf|inv|dlygate)")),
    ("logic", re.compile(r"^sg13g2_")),
)
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")


def kind_of(master):
    for kind, pattern in KINDS:
        if pattern.match(master):
            return kind
    return "macro"


def read_def(path):
    counts = Counter()
    with open(path) as text:
        lines = text.read().splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
        end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    except StopIteration:
        raise SystemExit(f"{path}: no COMPONENTS section")
    declared = int(lines[start].split()[1])
    for line in lines[start + 1:end]:
        line = line.strip()
        if not line.startswith("-"):
            continue
        found = COMPONENT.match(line)
        if not found:
            raise SystemExit(f"{path}: cannot read {line[:60]}")
        counts[kind_of(found.group(2))] += 1
    if sum(counts.values()) != declared:
        raise SystemExit(f"{path}: {sum(counts.values())} components read, {declared} declared")
    return counts


def flat_cells(modules, module, counts):
    for master, _ in modules[module]:
        if master in modules:
            flat_cells(modules, master, counts)
        else:
            counts[kind_of(master)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "DEF", "NETLIST", "COPIES"),
                        help="a level's routed DEF, its synthesized netlist and how often it is placed")
    parser.add_argument("--planned", type=int, required=True, help="placed instances that the requirements give")
    arguments = parser.parse_args()

    rows = []
    for name, def_path, netlist, copies in arguments.level:
        placed = read_def(def_path)
        modules = read_modules(netlist)
        if name not in modules:
            raise SystemExit(f"{netlist}: no module {name}")
        synthesized = flat_cells(modules, name, Counter())
        cells = placed["logic"] + placed["buffer"] + placed["antenna"] + placed["decap"] + placed["fill"]
        without_fill = cells - placed["fill"] - placed["decap"]
        added_buffers = placed["buffer"] - synthesized["buffer"]
        rows.append((name, int(copies), {
            "with fill, decap and antenna cells": cells,
            "without fill and decap": without_fill,
            "without fill, decap and antenna cells": without_fill - placed["antenna"],
            "buffers, inverters and delay cells added by the layout": added_buffers,
            "without fill, decap, antenna cells and added buffers": without_fill - placed["antenna"] - added_buffers,
            "after synthesis": sum(count for kind, count in synthesized.items() if kind != "macro"),
        }))

    names = list(rows[0][2])
    header = ["Count"] + [f"{name} (x{copies})" for name, copies, _ in rows] + ["Total"]
    print("\t".join(header))
    for key in names:
        total = sum(copies * figures[key] for _, copies, figures in rows)
        print("\t".join([key] + [str(figures[key]) for _, _, figures in rows] + [str(total)]))
    placed = sum(copies * figures["without fill and decap"] for _, copies, figures in rows)
    print(f"placed instances without fill and decap: {placed}, {placed / arguments.planned:.2f} times the "
          f"{arguments.planned} of the requirements")


if __name__ == "__main__":
    sys.exit(main())
