#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# utilization at first placement may stray this many points from the target
UTILIZATION_TOLERANCE = 3.0

# DEF orientation of each orientation name used in the settings
DEF_ORIENTATION = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


class Lef:
    def __init__(self):
        self.routing_layers = []
        self.macros = {}
        self.sites = {}

    def read(self, path):
        with open(path) as handle:
            lines = [line.split("#")[0].split() for line in handle]
        layer = None
        layer_type = None
        site = None
        macro = None
        pin = None
        in_obs = False
        in_properties = False
        for words in lines:
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or in_properties:
                in_properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif key == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
                layer_type = None
            elif key == "TYPE" and layer is not None and macro is None:
                layer_type = words[1]
                if layer_type == "ROUTING" and layer not in self.routing_layers:
                    self.routing_layers.append(layer)
            elif key == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif key == "SITE" and macro is None:
                site = words[1]
            elif key == "SIZE" and macro is None and site is not None:
                self.sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif key == "MACRO":
                macro = {"name": words[1], "class": None, "size": (0.0, 0.0), "pins": {}}
                self.macros[words[1]] = macro
            elif macro is not None and key == "CLASS" and pin is None and not in_obs:
                macro["class"] = words[1]
            elif macro is not None and key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "LAYER":
                pin_layer = words[1]
            elif pin is not None and key == "RECT":
                pin["rects"].append((pin_layer, *map(float, words[1:5])))
            elif pin is not None and key == "END" and len(words) == 2 and words[1] == pin_name:
                pin = None
            elif macro is not None and key == "OBS":
                in_obs = True
            elif macro is not None and key == "END" and len(words) == 2 and words[1] == macro["name"]:
                macro = None
                in_obs = False
            elif in_obs and key == "END":
                in_obs = False

    def direction(self, master, pin):
        return self.macros[master]["pins"][pin]["direction"]


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.regions = {}
        self.groups = {}
        self.special_layers = []
        self.rows = []
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"#[^\n]*", "", text)
        self.design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M).group(1)
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                               r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, columns, lines, step_x, step_y = row.groups()
            self.rows.append((site, self.um(x), self.um(y), int(columns) * self.um(step_x)))
        for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS"):
            section = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END %s" % (name, name), text, re.M | re.S)
            if section:
                statements = [s.split() for s in section.group(1).split(";") if s.strip()]
                getattr(self, "_" + name.lower())(statements)

    def um(self, value):
        return int(value) / self.units

    def _components(self, statements):
        for words in statements:
            name, master = words[1], words[2]
            status, x, y, orientation = None, 0.0, 0.0, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    x, y = self.um(words[index + 2]), self.um(words[index + 3])
                    orientation = words[index + 5]
            self.components[name] = {"master": master, "status": status, "x": x, "y": y,
                                     "orientation": orientation}

    def _pins(self, statements):
        for words in statements:
            name = words[1]
            pin = {"net": None, "layers": [], "x": None, "y": None, "use": "SIGNAL", "boxes": []}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED"):
                    pin["x"], pin["y"] = self.um(words[index + 2]), self.um(words[index + 3])
            self.pins[name] = pin

    def _nets(self, statements):
        for words in statements:
            name = words[1]
            connections = []
            layers = set()
            plus = words.index("+") if "+" in words else len(words)
            index = 2
            while index < plus:
                if words[index] == "(":
                    connections.append((words[index + 1], words[index + 2]))
                    index += 4
                else:
                    index += 1
            for index in range(plus, len(words) - 1):
                if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                    layers.add(words[index + 1])
            self.nets[name] = {"connections": connections, "layers": layers}

    def _specialnets(self, statements):
        for words in statements:
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 3 < len(words):
                    layer, width = words[index + 1], words[index + 2]
                    points = []
                    position = index + 3
                    while position < len(words) and words[position] not in ("NEW", "ROUTED", "FIXED"):
                        if words[position] == "(":
                            points.append(words[position + 1:position + 3])
                            position += 4
                        else:
                            position += 1
                    self.special_layers.append((layer, int(width) / self.units, points))

    def _blockages(self, statements):
        for words in statements:
            kind = words[1]
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            numbers = [self.um(word) for word in words if re.fullmatch(r"-?\d+", word)]
            for start in range(0, len(numbers) - 3, 4):
                self.blockages.append({"kind": kind, "layer": layer, "box": tuple(numbers[start:start + 4])})

    def _regions(self, statements):
        for words in statements:
            numbers = [self.um(word) for word in words if re.fullmatch(r"-?\d+", word)]
            boxes = [tuple(numbers[start:start + 4]) for start in range(0, len(numbers) - 3, 4)]
            self.regions[words[1]] = boxes

    def _groups(self, statements):
        for words in statements:
            members = []
            region = None
            for index, word in enumerate(words[2:], start=2):
                if word == "+":
                    break
                members.append(word)
            if "REGION" in words:
                region = words[words.index("REGION") + 1]
            self.groups[words[1]] = {"members": members, "region": region}


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                if "=" in line:
                    name, value = line.rstrip("\n").split("=", 1)
                    settings[name.strip()] = value.strip()
    return settings


def box_of(layout, lef, name):
    component = layout.components[name]
    width, height = lef.macros[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(0.0, width) * max(0.0, height)


class Checker:
    def __init__(self, layout, lef, settings):
        self.layout = layout
        self.lef = lef
        self.settings = settings
        self.failures = 0

    def report(self, name, passed, detail):
        print("%-12s %s  %s" % (name, "PASS" if passed else "FAIL", detail))
        if not passed:
            self.failures += 1

    def master(self, name):
        return self.lef.macros[self.layout.components[name]["master"]]

    def macros(self, master_class="BLOCK"):
        return [name for name, component in self.layout.components.items()
                if self.lef.macros[component["master"]]["class"] == master_class]

    # cell area over the core less macros and halos
    def utilization(self, layout):
        target = float(self.settings["CORE_UTILIZATION"])
        height = {row[0]: self.lef.sites[row[0]][1] for row in layout.rows}
        core = (min(row[1] for row in layout.rows), min(row[2] for row in layout.rows),
                max(row[1] + row[3] for row in layout.rows), max(row[2] + height[row[0]] for row in layout.rows))
        blocked = [box_of(layout, self.lef, name) for name in layout.components
                   if self.lef.macros[layout.components[name]["master"]]["class"] == "BLOCK"]
        blocked += [blockage["box"] for blockage in layout.blockages if blockage["kind"] == "PLACEMENT"]
        free = covered_area(core, blocked, uncovered=True)
        cells = 0.0
        for component in layout.components.values():
            macro = self.lef.macros[component["master"]]
            if macro["class"] == "CORE":
                cells += macro["size"][0] * macro["size"][1]
        percent = 100.0 * cells / free
        self.report("utilization", abs(percent - target) <= UTILIZATION_TOLERANCE,
                    "%.1f %% of the free core (target %.0f %%, within %.0f points)"
                    % (percent, target, UTILIZATION_TOLERANCE))

    # centred a third in from the west and north edges
    def keepout(self):
        if "KEEPOUT_SIZE" not in self.settings:
            return
        left, bottom, right, top = self.layout.die
        size = float(self.settings["KEEPOUT_SIZE"])
        x = left + (right - left) / 3
        y = top - (top - bottom) / 3
        x1, y1, x2, y2 = x - size / 2, y - size / 2, x + size / 2, y + size / 2
        keepout = (x1, y1, x2, y2)
        inside = [name for name in self.layout.components
                  if overlap(box_of(self.layout, self.lef, name), keepout) > 0]
        self.report("keepout", not inside,
                    "no cell inside (%.0f %.0f %.0f %.0f)" % keepout if not inside
                    else "%d cells inside, such as %s" % (len(inside), inside[0]))
        allowed = self.settings.get("KEEPOUT_LAYERS", "TopMetal1 TopMetal2").split()
        wires = []
        for layer, width, points in self.layout.special_layers:
            if layer in allowed or not points:
                continue
            xs = [self.layout.um(point[0]) for point in points if point[0] != "*"]
            ys = [self.layout.um(point[1]) for point in points if point[1] != "*"]
            box = (min(xs) - width / 2, min(ys) - width / 2, max(xs) + width / 2, max(ys) + width / 2)
            if overlap(box, keepout) > 0:
                wires.append(layer)
        blocked_layers = {blockage["layer"] for blockage in self.layout.blockages
                          if blockage["kind"] == "LAYER" and overlap(blockage["box"], keepout) > 0}
        needed = [layer for layer in self.lef.routing_layers if layer not in allowed]
        missing = [layer for layer in needed if layer not in blocked_layers]
        placement = any(blockage["kind"] == "PLACEMENT" and covered_area(keepout, [blockage["box"]]) >=
                        (x2 - x1) * (y2 - y1) - 1.0 for blockage in self.layout.blockages)
        self.report("keepout", not wires and not missing and placement,
                    "routing blocked below %s, placement blocked" % allowed[0] if not wires and not missing
                    and placement else "supply wires on %s, no routing blockage on %s, placement blockage %s"
                    % (sorted(set(wires)), missing, "present" if placement else "missing"))

    def pin_sides(self):
        left, bottom, right, top = self.layout.die
        sides = {}
        for name, pin in self.layout.pins.items():
            if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
                continue
            distance = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom,
                        "north": top - pin["y"]}
            sides[name] = (min(distance, key=distance.get), pin)
        if "PIN_SIDES" not in self.settings:
            self.report("pin sides", False, "no PIN_SIDES setting")
            return
        wanted = {}
        side = None
        for word in self.settings["PIN_SIDES"].split():
            if word.endswith(":"):
                side = word[:-1]
            else:
                wanted[word] = side

        # each edge's pins within their span of the north-west corner
        corner = float(self.settings.get("PIN_CORNER_AVOIDANCE", 0))
        reach = {}
        if "PIN_WEST_SPAN" in self.settings:
            reach["west"] = lambda pin: top - pin["y"] - corner - float(self.settings["PIN_WEST_SPAN"])
        if "PIN_NORTH_SPAN" in self.settings:
            reach["north"] = lambda pin: pin["x"] - left - corner - float(self.settings["PIN_NORTH_SPAN"])
        # one clock pin layer for all, or one for each clock pin
        clocks = self.settings.get("CLOCK_PINS", "").split()
        layers = self.settings.get("CLOCK_PIN_LAYER", "").split()
        clock_layer = dict(zip(clocks, layers if len(layers) > 1 else layers * len(clocks)))
        channels = self.vertical_channels()

        wrong = []
        for name, (side, pin) in sorted(sides.items()):
            base = name.split("[")[0]
            rule = next((value for pattern, value in wanted.items()
                         if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern)), None)
            if rule != side:
                wrong.append("%s on %s, wanted %s" % (name, side, rule))
            elif side in reach and reach[side](pin) > 0:
                wrong.append("%s %.0f um beyond its span from the north-west corner" % (name, reach[side](pin)))
            elif name in clock_layer and pin["layers"] != [clock_layer[name]]:
                wrong.append("clock pin %s on %s, wanted %s" % (name, " ".join(pin["layers"]), clock_layer[name]))
            elif side in ("south", "north") and any(x1 < pin["x"] < x2 for x1, x2 in channels):
                wrong.append("%s faces a channel between partitions" % name)
        self.report("pin sides", not wrong, "%d pins on their edges" % len(sides) if not wrong
                    else "%d misplaced, such as %s" % (len(wrong), wrong[0]))

    # x ranges of the channels between partitions side by side
    def vertical_channels(self):
        master = self.settings.get("PARTITION_MASTER")
        if not master:
            return []
        boxes = [box_of(self.layout, self.lef, name) for name, component in self.layout.components.items()
                 if component["master"] == master]
        channels = []
        for first in boxes:
            for second in boxes:
                if first[2] < second[0] and min(first[3], second[3]) > max(first[1], second[1]):
                    channels.append((first[2], second[0]))
        return channels

    # SRAM orientations as set, and free room beyond each SRAM's pin edge
    def macro_orientation(self):
        partition = self.settings.get("PARTITION_MASTER")
        srams = [name for name in self.macros() if self.layout.components[name]["master"] != partition]
        if not srams:
            return
        faults = []
        words = self.settings.get("SRAM_COLUMN", "").split()
        for pattern, orientation in zip(words[0::2], words[1::2]):
            matches = [name for name in srams if fnmatch.fnmatchcase(name, pattern)]
            if len(matches) != 1:
                faults.append("%s matches %d macros" % (pattern, len(matches)))
                continue
            component = self.layout.components[matches[0]]
            if component["orientation"] != DEF_ORIENTATION[orientation]:
                faults.append("%s is %s, wanted %s" % (matches[0], component["orientation"], orientation))
        for name in srams:
            faults += self.pin_edge_faults(name)
        self.report("macros", not faults, "%d SRAMs with pins facing free room" % len(srams) if not faults
                    else "; ".join(faults))

    def pin_edge_faults(self, name):
        component = self.layout.components[name]
        macro = self.master(name)
        width, height = macro["size"]
        ys = [rect[2] for pin in macro["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
        ys += [rect[4] for pin in macro["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
        if not ys:
            return []
        on_bottom = max(ys) < height / 2
        flipped = component["orientation"] in ("FS", "S")
        facing_down = on_bottom != flipped
        box = box_of(self.layout, self.lef, name)
        room = float(self.settings.get("MIN_BAND_HEIGHT", 0))
        if facing_down:
            band = (box[0], box[1] - room, box[2], box[1])
        else:
            band = (box[0], box[3], box[2], box[3] + room)
        faults = []
        if band[1] < self.layout.die[1] or band[3] > self.layout.die[3]:
            faults.append("%s faces the die edge" % name)
        for other in self.macros():
            if other != name and overlap(box_of(self.layout, self.lef, other), band) > 0:
                faults.append("%s faces %s" % (name, other))
        return faults

    def routing_layers(self):
        top = self.settings.get("MAX_ROUTING_LAYER", "Metal5")
        allowed = self.lef.routing_layers[:self.lef.routing_layers.index(top) + 1]
        wrong = [(name, layer) for name, net in self.layout.nets.items()
                 for layer in net["layers"] if layer not in allowed and layer in self.lef.routing_layers]
        wrong += [(name, layer) for name, pin in self.layout.pins.items() if pin["use"] == "SIGNAL"
                  for layer in pin["layers"] if layer not in allowed]
        self.report("layers", not wrong, "signal wires and pins on %s to %s" % (allowed[0], top) if not wrong
                    else "%d above %s, such as %s on %s" % (len(wrong), top, wrong[0][0], wrong[0][1]))

    # gaps between facing partitions
    def channels(self):
        if "PARTITION_MASTER" not in self.settings:
            return
        limit = float(self.settings["MAX_CHANNEL"])
        master = self.settings["PARTITION_MASTER"]
        boxes = {name: box_of(self.layout, self.lef, name) for name, component in self.layout.components.items()
                 if component["master"] == master}
        faults = []
        widths = []
        for first in boxes:
            for second in boxes:
                if first >= second:
                    continue
                a, b = boxes[first], boxes[second]
                across = min(a[3], b[3]) - max(a[1], b[1])
                along = min(a[2], b[2]) - max(a[0], b[0])
                if across > 0 and along < 0:
                    gap = max(a[0], b[0]) - min(a[2], b[2])
                    between = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
                elif along > 0 and across < 0:
                    gap = max(a[1], b[1]) - min(a[3], b[3])
                    between = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
                else:
                    continue
                if any(overlap(boxes[other], between) > 0 for other in boxes if other not in (first, second)):
                    continue
                widths.append(gap)
                if gap > limit:
                    faults.append("%s and %s %.1f um apart" % (first, second, gap))
        self.report("channels", not faults and widths, "%d channels, widest %.1f um (at most %.0f)"
                    % (len(widths), max(widths or [0]), limit) if not faults else "; ".join(faults))

    def regions(self):
        if "FAULT_REGIONS" not in self.settings:
            return
        names = self.settings["FAULT_REGIONS"].split()
        spacing = float(self.settings["MIN_FAULT_REGION_SPACING"])
        faults = [name for name in names if name not in self.layout.regions]
        for first in names:
            for second in names:
                if first >= second or first in faults or second in faults:
                    continue
                gap = min(box_distance(a, b) for a in self.layout.regions[first]
                          for b in self.layout.regions[second])
                if gap < spacing:
                    faults.append("%s and %s %.1f um apart" % (first, second, gap))
        self.report("regions", not faults, "%d fault collector regions at least %.0f um apart"
                    % (len(names), spacing) if not faults else "; ".join(faults))

    # chains from scan_in to scan_out through the scan data pins
    def chains(self):
        if "SCAN_CHAINS" not in self.settings:
            return
        scan_in = self.settings.get("SCAN_IN_PORT", "scan_in")
        scan_out = self.settings.get("SCAN_OUT_PORT", "scan_out")
        limit = int(self.settings["SCAN_MAX_LENGTH"])
        loads = defaultdict(list)
        driver = {}
        net_of = {}
        for name, net in self.layout.nets.items():
            for instance, pin in net["connections"]:
                net_of[(instance, pin)] = name
                if instance == "PIN":
                    if self.layout.pins.get(pin, {}).get("net") == name and pin.startswith(scan_out):
                        loads[name].append(("PIN", pin))
                    else:
                        driver[name] = ("PIN", pin)
                    continue
                direction = self.lef.direction(self.layout.components[instance]["master"], pin)
                if direction == "OUTPUT":
                    driver[name] = (instance, pin)
                else:
                    loads[name].append((instance, pin))
        for name, pin in self.layout.pins.items():
            if pin["net"] and name.startswith(scan_out):
                loads[pin["net"]].append(("PIN", name))
        scan_flops = {name for name, component in self.layout.components.items()
                      if {"SCD", "SCE"} <= set(self.lef.macros[component["master"]]["pins"])}
        plain_flops = [name for name, component in self.layout.components.items()
                       if name not in scan_flops and {"CLK", "D", "Q"} <= set(self.lef.macros[component["master"]]["pins"])]
        clock_of = {name: self.clock_root(net_of.get((name, "CLK")), driver, net_of) for name in scan_flops}

        gate = self.settings.get("SCAN_OUTPUT_GATE")
        enable = self.settings.get("SCAN_ENABLE_PORT", "scan_en")
        expected = {}
        for entry in self.settings["SCAN_CHAINS"].split():
            clock, indexes = entry.split(":")
            for index in indexes.split(","):
                expected[int(index)] = clock
        faults = []
        lengths = []
        visited = set()
        for index, clock in sorted(expected.items()):
            port = "%s[%d]" % (scan_in, index)
            net = self.layout.pins.get(port, {}).get("net")
            chain = []
            end = None
            while net is not None:
                reached = self.through_buffers(net, loads, net_of)
                following = [load for load in reached if load[1] == "SCD"]
                ports = [load for load in reached if load[0] == "PIN"]
                if gate:
                    if ports:
                        faults.append("chain %d reaches %s without its gate" % (index, ports[0][1]))
                    ports = self.gated_ports(reached, gate, enable, loads, net_of, driver)
                if ports:
                    end = ports[0][1]
                if not following:
                    break
                if len(following) > 1:
                    faults.append("net %s feeds %d scan inputs" % (net, len(following)))
                    break
                flop = following[0][0]
                if flop in visited:
                    faults.append("%s is in two chains" % flop)
                    break
                visited.add(flop)
                chain.append(flop)
                net = net_of.get((flop, "Q"))
            lengths.append(len(chain))
            if end != "%s[%d]" % (scan_out, index):
                faults.append("chain %d ends at %s" % (index, end))
            if len(chain) > limit:
                faults.append("chain %d holds %d flops" % (index, len(chain)))
            clocks = {clock_of[flop] for flop in chain}
            if clocks != {clock}:
                faults.append("chain %d runs on %s, wanted %s" % (index, sorted(map(str, clocks)), clock))
            if chain and self.first_stage(chain[-1], net_of, driver, clock_of):
                faults.append("chain %d ends on the synchronizer stage %s" % (index, chain[-1]))
            if chain and not self.has_reset(chain[-1], net_of, driver):
                faults.append("chain %d ends on %s, which has no reset" % (index, chain[-1]))
        left_out = scan_flops - visited
        if left_out:
            faults.append("%d scan flops in no chain, such as %s" % (len(left_out), sorted(left_out)[0]))
        if plain_flops:
            faults.append("%d flops without scan, such as %s" % (len(plain_flops), plain_flops[0]))
        self.report("chains", not faults, "%d chains of %s flops" % (len(lengths), ", ".join(map(str, lengths)))
                    if not faults else "; ".join(faults[:5]))

        wrong = [flop for flop in sorted(scan_flops)
                 if self.enable_source(net_of.get((flop, "SCE")), driver, net_of) != (enable, 0)]
        self.report("scan enable", not wrong, "%d scan flops on %s" % (len(scan_flops), enable) if not wrong
                    else "%d scan flops not on %s, such as %s" % (len(wrong), enable, wrong[0]))

        # every scan output, the partitions' chains too, reads 0 while the enable is low
        if gate:
            ungated = []
            outputs = sorted(name for name, pin in self.layout.pins.items() if pin["net"] and name.startswith(scan_out))
            for name in outputs:
                source = self.gate_behind(self.layout.pins[name]["net"], driver, net_of)
                if source is None or not self.is_enable_gate(source, gate, enable, driver, net_of):
                    ungated.append(name)
            self.report("scan outputs", bool(outputs) and not ungated,
                        "%d scan outputs gated by %s" % (len(outputs), enable) if outputs and not ungated
                        else "%d of %d scan outputs not gated, such as %s"
                        % (len(ungated), len(outputs), ungated[0] if ungated else "none found"))

    # the ports behind the scan output gates that a chain's last flop feeds
    def gated_ports(self, reached, gate, enable, loads, net_of, driver):
        ports = []
        for instance, pin in reached:
            if instance == "PIN" or not self.is_enable_gate(instance, gate, enable, driver, net_of):
                continue
            output = net_of.get((instance, self.outputs(instance)[0]))
            ports += [load for load in self.through_buffers(output, loads, net_of) if load[0] == "PIN"]
        return ports

    # the gate named in the settings, or the same gate that repair gave another drive strength
    def is_enable_gate(self, instance, gate, enable, driver, net_of):
        if re.sub(r"_\d+$", "", self.layout.components[instance]["master"]) != re.sub(r"_\d+$", "", gate):
            return False
        sources = [self.enable_source(net_of.get((instance, pin)), driver, net_of) for pin in self.inputs(instance)]
        return len(sources) == 2 and sources.count((enable, 0)) == 1

    # the cell that drives a net, back through buffers and pairs of inverters that repair
    # put on it; behind an odd number of inverters the port reads the cell's complement
    def gate_behind(self, net, driver, net_of):
        inversions = 0
        for _ in range(64):
            if net not in driver or driver[net][0] == "PIN":
                return None
            instance = driver[net][0]
            inputs = self.inputs(instance)
            if len(inputs) != 1:
                return instance if inversions % 2 == 0 else None
            if self.is_inverter(instance):
                inversions += 1
            net = net_of.get((instance, inputs[0]))
        return None

    # the port behind a net through buffers and inverters, and the inversions on the way
    def enable_source(self, net, driver, net_of):
        inversions = 0
        for _ in range(64):
            if net not in driver:
                return None
            instance, pin = driver[net]
            if instance == "PIN":
                return pin, inversions % 2
            inputs = self.inputs(instance)
            if len(inputs) != 1 or len(self.outputs(instance)) != 1:
                return None
            if self.is_inverter(instance):
                inversions += 1
            net = net_of.get((instance, inputs[0]))
        return None

    def is_inverter(self, instance):
        return re.match(r"sg13g2_inv_", self.layout.components[instance]["master"]) is not None

    # loads of a net, and of the buffers that repair put on it
    def through_buffers(self, net, loads, net_of):
        reached = []
        pending = [net]
        while pending:
            for instance, pin in loads[pending.pop()]:
                outputs = [] if instance == "PIN" else self.outputs(instance)
                inputs = [] if instance == "PIN" else self.inputs(instance)
                if len(inputs) == 1 and len(outputs) == 1 and net_of.get((instance, outputs[0])):
                    pending.append(net_of[(instance, outputs[0])])
                else:
                    reached.append((instance, pin))
        return reached

    def inputs(self, instance):
        return [name for name, entry in self.master(instance)["pins"].items()
                if entry["direction"] == "INPUT" and entry["use"] == "SIGNAL"]

    def outputs(self, instance):
        return [name for name, entry in self.master(instance)["pins"].items()
                if entry["direction"] == "OUTPUT" and entry["use"] == "SIGNAL"]

    def clock_root(self, net, driver, net_of):
        for _ in range(64):
            if net not in driver:
                return None
            instance, pin = driver[net]
            if instance == "PIN":
                return pin
            inputs = self.inputs(instance)
            if "CLK" in inputs:
                net = net_of.get((instance, "CLK"))
            elif len(inputs) == 1:
                net = net_of.get((instance, inputs[0]))
            else:
                return None
        return None

    # a reset pin traced back to a port or a gate, not to a tie cell or nothing
    def has_reset(self, flop, net_of, driver):
        net = net_of.get((flop, "RESET_B"))
        for _ in range(64):
            if net not in driver:
                return False
            instance, pin = driver[net]
            if instance == "PIN":
                return True
            inputs = self.inputs(instance)
            if len(inputs) != 1:
                return len(inputs) > 1
            net = net_of.get((instance, inputs[0]))
        return False

    def first_stage(self, flop, net_of, driver, clock_of):
        source = driver.get(net_of.get((flop, "D")))
        if source is None or source[0] == "PIN":
            return False
        if source[0] in clock_of:
            return clock_of[source[0]] != clock_of[flop]
        return not self.inputs(source[0])


def box_distance(first, second):
    dx = max(0.0, max(first[0], second[0]) - min(first[2], second[2]))
    dy = max(0.0, max(first[1], second[1]) - min(first[3], second[3]))
    return (dx * dx + dy * dy) ** 0.5


def covered_area(area, boxes, uncovered=False):
    """Area of the boxes within area, counting overlaps once, or the area left uncovered."""
    xs = sorted({area[0], area[2]} | {min(max(value, area[0]), area[2]) for box in boxes for value in (box[0], box[2])})
    ys = sorted({area[1], area[3]} | {min(max(value, area[1]), area[3]) for box in boxes for value in (box[1], box[3])})
    covered = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if any(box[0] < x < box[2] and box[1] < y < box[3] for box in boxes):
                covered += (right - left) * (top - bottom)
    total = (area[2] - area[0]) * (area[3] - area[1])
    return total - covered if uncovered else covered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="placed DEF with scan chains")
    parser.add_argument("--first-placement", help="DEF of the first global placement, for utilization")
    parser.add_argument("--settings", nargs="+", required=True, help="settings files of the flow, NAME=value")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    args = parser.parse_args()

    lef = Lef()
    for path in args.lef:
        lef.read(path)
    settings = read_settings(args.settings)
    layout = Def(args.placed)
    unknown = sorted({component["master"] for component in layout.components.values()} - set(lef.macros))
    if unknown:
        print("error: no LEF for %s" % ", ".join(unknown))
        return 2

    checker = Checker(layout, lef, settings)
    if "CORE_UTILIZATION" in settings:
        checker.utilization(Def(args.first_placement) if args.first_placement else layout)
    checker.keepout()
    checker.pin_sides()
    checker.macro_orientation()
    checker.chains()
    checker.routing_layers()
    checker.channels()
    checker.regions()
    print("%s: %s" % (layout.design, "floorplan and scan targets met" if not checker.failures
                      else "%d checks failed" % checker.failures))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
