#!/usr/bin/env python3
"""Opens windows in the obstructions of a block's abstract.

The routing blockages of the routed DEF (the keep-out) are cut out of the
obstructions of their layers, and a band along the die's edges is cut out of
the obstructions of each layer named by --edge, so that the chip's grid can
reach the ends of the block's supply stripes there.
"""

import argparse
import re
import sys


class AbstractError(Exception):
    pass


def subtract(rect, cut):
    x1, y1, x2, y2 = rect
    cx1, cy1, cx2, cy2 = cut
    if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
        return [rect]
    pieces = []
    if cy1 > y1:
        pieces.append((x1, y1, x2, cy1))
    if cy2 < y2:
        pieces.append((x1, cy2, x2, y2))
    low, high = max(y1, cy1), min(y2, cy2)
    if cx1 > x1:
        pieces.append((x1, low, cx1, high))
    if cx2 < x2:
        pieces.append((cx2, low, x2, high))
    return pieces


def layer_blockages(def_text):
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
    if not found:
        raise AbstractError("no UNITS in the DEF")
    scale = float(found.group(1))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", def_text, re.M | re.S)
    blockages = []
    if not section:
        return blockages
    for line in section.group(1).splitlines():
        line = line.strip()
        if not line.startswith("- LAYER"):
            continue
        found = re.match(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", line)
        if not found:
            raise AbstractError("blockage not read: %s" % line)
        layer = found.group(1)
        box = tuple(int(value) / scale for value in found.group(2, 3, 4, 5))
        blockages.append((layer, box))
    return blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract, rewritten in place")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the routing blockages")
    parser.add_argument("--edge", nargs="*", default=[], metavar="LAYER=WIDTH",
                        help="layers whose obstructions leave a band of this width (um) along the edges")
    args = parser.parse_args()

    try:
        with open(args.lef) as text:
            lines = text.read().splitlines()
        with open(args.def_path) as text:
            blockages = layer_blockages(text.read())
    except (OSError, AbstractError) as error:
        print("abstract windows FAIL: %s" % error)
        return 1

    size = None
    for line in lines:
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
        if found:
            size = (float(found.group(1)), float(found.group(2)))
    if size is None:
        print("abstract windows FAIL: no SIZE in %s" % args.lef)
        return 1
    cuts = {}
    for layer, box in blockages:
        cuts.setdefault(layer, []).append(box)
    for entry in args.edge:
        layer, _, width = entry.partition("=")
        try:
            width = float(width)
        except ValueError:
            print("abstract windows FAIL: band %s not read" % entry)
            return 1
        width_x, height = size
        cuts.setdefault(layer, []).extend([(0, 0, width, height), (width_x - width, 0, width_x, height),
                                           (0, 0, width_x, width), (0, height - width, width_x, height)])

    try:
        start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
        end = next(index for index in range(start + 1, len(lines)) if lines[index].strip() == "END")
    except StopIteration:
        print("abstract windows FAIL: no OBS section in %s" % args.lef)
        return 1

    layers = {}
    order = []
    layer = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            order.append(layer)
            layers[layer] = []
        elif words[:1] == ["RECT"] and layer is not None and len(words) == 6:
            layers[layer].append(tuple(float(value) for value in words[1:5]))
        else:
            print("abstract windows FAIL: obstruction line not read: %s" % line.strip())
            return 1
    missing = sorted(set(cuts) - set(layers))
    if missing:
        print("abstract windows FAIL: no obstruction on %s" % ", ".join(missing))
        return 1

    opened = 0
    for name, boxes in cuts.items():
        for cut in boxes:
            pieces = []
            for rect in layers[name]:
                pieces.extend(subtract(rect, cut))
            layers[name] = pieces
            opened += 1

    body = []
    for name in order:
        body.append("    LAYER %s ;" % name)
        body.extend("     RECT  %.3f %.3f %.3f %.3f ;" % rect for rect in layers[name])
    with open(args.lef, "w") as text:
        text.write("\n".join(lines[:start + 1] + body + lines[end:]) + "\n")
    print("abstract windows: %d windows cut on %s" % (opened, ", ".join(sorted(cuts))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
