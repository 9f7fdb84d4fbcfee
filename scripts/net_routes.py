#!/usr/bin/env python3
# ============================================================================
# net_routes.py   Routed length and course of named nets
# ============================================================================
"""Usage: net_routes.py [--top-def DEF] [--tile-def DEF] [--flat-def DEF]
       [--lef LEF..] {--report NETS | --total}

With --report, every net of a nets report of crosstalk_timing.tcl is traced
through the routed DEF of its level (a name under u_tile_N/ in the tile's
unless --flat-def is given). With --total, the routed length of every
regular and special net of each DEF given is summed by layer. Via and cell
shapes come from --lef, by default $TECH_LEF and $CELL_LEFS as well."""

import argparse
import bisect
import heapq
import math
import os
import re
import sys

# Placement orientations as in the flat layout script
from flat_def import ORIENTS

# Net options and the number of words after each (None: name-value pairs)
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "ESTCAP": 1, "PATTERN": 1,
               "FIXEDBUMP": 0, "FREQUENCY": 1, "ORIGINAL": 1, "XTALK": 1, "SHIELDNET": 1, "VOLTAGE": 1,
               "PROPERTY": None}
WIRE_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SPECIAL_STATUS = ("ROUTED", "FIXED", "COVER", "SHIELD")

# A pin further than this from every wire of its own layers is attached on
# any layer, and one further than the far limit is left out of the tree.
NEAR_UM = 0.5
FAR_UM = 5.0


class RouteError(Exception):
    pass


def fail(message):
    raise RouteError(message)


def normal(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------
class Library:
    def __init__(self):
        self.routing = []
        self.vias = {}
        self.macros = {}

    def read(self, path):
        block = name = inner = layer = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if block is None:
                    if words[:2] == ["END", "LIBRARY"]:
                        break
                    if key in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                        block, name, inner, layer = key, words[1], None, None
                        if key == "VIA":
                            self.vias[name] = set()
                        elif key == "MACRO":
                            self.macros[name] = {"size": None, "origin": (0.0, 0.0), "pins": {}}
                    elif key in ("SPACING", "PROPERTYDEFINITIONS", "UNITS", "BEGINEXT"):
                        block, name = key, key
                    continue
                if key == "END" and inner is None and words[1:2] == [name]:
                    block = None
                    continue
                if block == "BEGINEXT":
                    if key == "ENDEXT":
                        block = None
                elif block == "LAYER":
                    if key == "TYPE" and words[1] == "ROUTING" and name not in self.routing:
                        self.routing.append(name)
                elif block == "VIA":
                    if key == "LAYER":
                        self.vias[name].add(words[1])
                elif block == "MACRO":
                    macro = self.macros[name]
                    if inner == "OBS":
                        if words == ["END"]:
                            inner = None
                    elif inner is not None:
                        if words[:2] == ["END", inner]:
                            inner = None
                        elif key == "DIRECTION":
                            pin["direction"] = words[1]
                        elif key == "LAYER":
                            layer = words[1]
                        elif key in ("RECT", "POLYGON"):
                            values = [w for w in words[1:] if w != ";"]
                            if values[:1] == ["MASK"]:
                                values = values[2:]
                            if values[:1] == ["ITERATE"] or layer is None:
                                fail("%s: unread shape of pin %s of %s: %s" % (path, inner, name, line.strip()))
                            xs = [float(v) for v in values[0::2]]
                            ys = [float(v) for v in values[1::2]]
                            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
                    elif key == "PIN":
                        inner = words[1]
                        pin = macro["pins"].setdefault(inner, {"direction": None, "shapes": []})
                    elif key == "OBS":
                        inner = "OBS"
                    elif key == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif key == "ORIGIN":
                        macro["origin"] = (float(words[1]), float(words[2]))

    def add_def_via(self, name, layers):
        self.vias[name] = set(layers)

    def via_layers(self, name):
        layers = [layer for layer in self.vias.get(name, ()) if layer in self.routing]
        if len(layers) != 2:
            return None
        return tuple(sorted(layers, key=self.routing.index))


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def tokens_of(lines, first):
    """Words of a record and the line number of each."""
    words, where = [], []
    for offset, line in enumerate(lines):
        if '"' in line:
            found = re.findall(r'"[^"]*"|[^\s;]+|;', line)
        else:
            found = line.replace(";", " ; ").split()
        words += found
        where += [first + offset] * len(found)
    return words, where


class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.segments = []
        self.points = []
        self.vias = []
        self.patches = []
        self.virtual = 0
        self.special = False


class Wiring:
    """Parser of regular and special wiring of one record."""

    def __init__(self, library, words, where, path, net):
        self.library = library
        self.words = words
        self.where = where
        self.path = path
        self.net = net

    def error(self, index, message):
        line = self.where[min(index, len(self.where) - 1)]
        with open(self.path) as handle:
            for count, text in enumerate(handle, 1):
                if count == line:
                    break
        fail("%s:%d: net %s: %s\n  %s" % (self.path, line, self.net.name, message, text.strip()[:200]))

    def word(self, index):
        if index >= len(self.words):
            self.error(len(self.words) - 1, "record ends inside its wiring")
        return self.words[index]

    def value(self, index):
        word = self.word(index)
        try:
            value = float(word)
        except ValueError:
            self.error(index, "number expected, found '%s'" % word)
        return int(value) if value == int(value) else value

    def layer(self, index):
        name = self.word(index)
        if name not in self.library.routing:
            self.error(index, "'%s' is not a routing layer" % name)
        return name

    def point(self, index, last):
        """A '( x y [ext] )' at index; returns the point and the next index."""
        if self.word(index) != "(":
            self.error(index, "'(' expected, found '%s'" % self.word(index))
        raw = [self.word(index + 1), self.word(index + 2)]
        if last is None and "*" in raw:
            self.error(index, "'*' in the first point of a wire")
        x = last[0] if raw[0] == "*" else self.value(index + 1)
        y = last[1] if raw[1] == "*" else self.value(index + 2)
        index += 3
        if self.word(index) != ")":
            self.value(index)
            index += 1
        if self.word(index) != ")":
            self.error(index, "')' expected, found '%s'" % self.word(index))
        return (x, y), index + 1

    def via(self, index, layer, at):
        name = self.word(index)
        layers = self.library.via_layers(name)
        if layers is None:
            self.error(index, "unknown word or via '%s'" % name)
        if layer not in layers:
            self.error(index, "via %s does not touch layer %s" % (name, layer))
        index += 1
        if self.word(index) in ORIENTS:
            index += 1
        if self.word(index) == "DO":
            if not self.net.special or self.word(index + 2) != "BY" or self.word(index + 4) != "STEP":
                self.error(index, "bad via array")
            columns, rows = self.value(index + 1), self.value(index + 3)
            step_x, step_y = self.value(index + 5), self.value(index + 6)
            for column in range(columns):
                for row in range(rows):
                    self.net.vias.append((name, at[0] + column * step_x, at[1] + row * step_y) + layers)
            index += 7
        else:
            self.net.vias.append((name, at[0], at[1]) + layers)
        other = layers[1] if layer == layers[0] else layers[0]
        return other, index

    def points(self, index, layer):
        """Routing points of one path from index; returns the next index."""
        last = None
        while index < len(self.words):
            word = self.words[index]
            if word == "MASK":
                self.word(index + 1)
                index += 2
                word = self.word(index)
                if word in ("VIRTUAL", "NEW", "+", ";", "MASK"):
                    self.error(index, "MASK before '%s'" % word)
                continue
            if word == "(":
                at, index = self.point(index, last)
                self.net.points.append((layer,) + at)
                if last is not None:
                    if at[0] != last[0] and at[1] != last[1]:
                        self.error(index - 1, "wire from %s to %s is not straight" % (last, at))
                    self.net.segments.append((layer,) + last + at)
                last = at
            elif word == "RECT" and not self.net.special:
                if last is None:
                    self.error(index, "RECT before any point")
                if self.word(index + 1) != "(" or self.word(index + 6) != ")":
                    self.error(index, "bad RECT")
                dx0, dy0, dx1, dy1 = (self.value(index + k) for k in range(2, 6))
                self.net.patches.append((layer, last[0] + min(dx0, dx1), last[1] + min(dy0, dy1),
                                         last[0] + max(dx0, dx1), last[1] + max(dy0, dy1)))
                index += 7
            elif word == "VIRTUAL" and not self.net.special:
                if last is None:
                    self.error(index, "VIRTUAL before any point")
                if self.word(index + 1) != "(" or self.word(index + 4) != ")":
                    self.error(index, "bad VIRTUAL point")
                at, index = self.point(index + 1, last)
                self.net.points.append((layer,) + at)
                self.net.virtual += 1
                last = at
            elif word in ("NEW", "+", ";"):
                break
            else:
                if last is None:
                    self.error(index, "'%s' before any point" % word)
                layer, index = self.via(index, layer, last)
                self.net.points.append((layer,) + last)
        if last is None:
            self.error(index, "path on %s without a point" % layer)
        return index

    def regular(self, index):
        """'+ ROUTED ...' from the status word at index; returns the next index."""
        index += 1
        while True:
            layer = self.layer(index)
            index += 1
            while self.word(index) in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if self.word(index) == "TAPER" else 2
            if self.word(index) == "+" and self.word(index + 1) == "SHAPE":
                index += 3
            index = self.points(index, layer)
            if self.word(index) != "NEW":
                return index
            index += 1

    def special_head(self, index):
        while self.word(index) == "+" and self.word(index + 1) in ("SHAPE", "STYLE", "MASK"):
            index += 3
        return index

    def special(self, index):
        """'+ ROUTED layer width ...' of a special net; returns the next index."""
        if self.word(index) == "SHIELD":
            index += 1
        index += 1
        while True:
            layer = self.layer(index)
            self.value(index + 1)
            index = self.special_head(index + 2)
            index = self.points(index, layer)
            if self.word(index) != "NEW":
                return index
            index += 1

    def special_shape(self, index):
        """'+ RECT', '+ POLYGON' or '+ VIA' of a special net from the keyword."""
        key = self.word(index)
        index += 1
        if key == "VIA":
            name = self.word(index)
            if self.library.via_layers(name) is None:
                self.error(index, "unknown via '%s'" % name)
            index += 1
            if self.word(index) in ORIENTS:
                index += 1
            while self.word(index) == "(":
                at, index = self.point(index, None)
                self.net.vias.append((name,) + at + self.library.via_layers(name))
            return index
        layer = self.layer(index)
        index += 1
        if self.word(index) == "+" and self.word(index + 1) == "MASK":
            index += 3
        corners = []
        last = None
        while self.word(index) == "(":
            last, index = self.point(index, last)
            corners.append(last)
        if len(corners) < 2:
            self.error(index, "%s with %d points" % (key, len(corners)))
        xs = [c[0] for c in corners]
        ys = [c[1] for c in corners]
        self.net.patches.append((layer, min(xs), min(ys), max(xs), max(ys)))
        return index


def read_connections(words, where_of, net):
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        inside = words[index + 1:end]
        if len(inside) < 2:
            where_of(index, "bad connection")
        if inside[0] == "*" and not net.special:
            where_of(index, "wildcard connections are not traced")
        net.connections.append((normal(inside[0]), inside[1]))
        index = end + 1
    if index < len(words) and words[index] == "MUSTJOIN":
        where_of(index, "MUSTJOIN is not traced")
    return index


def parse_net(library, path, lines, first, special):
    words, where = tokens_of(lines, first)
    net = Net(normal(words[1]))
    net.special = special
    wiring = Wiring(library, words, where, path, net)
    index = read_connections(words, wiring.error, net)
    while index < len(words) and words[index] != ";":
        if words[index] != "+":
            wiring.error(index, "unread word '%s'" % words[index])
        key = wiring.word(index + 1)
        if special and key in SPECIAL_STATUS:
            index = wiring.special(index + 1)
            continue
        if special and key in ("RECT", "POLYGON", "VIA"):
            index = wiring.special_shape(index + 1)
            continue
        if not special and key in WIRE_STATUS:
            index = wiring.regular(index + 1)
            continue
        if key not in NET_OPTIONS:
            wiring.error(index + 1, "option '%s' is not understood" % key)
        end = index + 2
        while end < len(words) and words[end] not in ("+", ";"):
            end += 1
        count = NET_OPTIONS[key]
        if count is None and (end - index) % 2 or count is not None and end - index - 2 != count:
            wiring.error(index + 1, "option %s takes %s words, found %d" % (
                key, "name-value" if count is None else count, end - index - 2))
        index = end
    if index >= len(words):
        wiring.error(len(words) - 1, "record without ';'")
    return net


class Layout:
    """The parts of one routed DEF that tracing needs."""

    def __init__(self, path, library, wanted=None, components=True, last=None):
        self.path = path
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = {}
        section = None
        record = []
        skipping = False
        first = 0
        with open(path) as handle:
            for count, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        values = [int(w) for w in words if re.match(r"^-?\d+$", w)]
                        self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                    elif words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                    elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                        break
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    if record or skipping:
                        fail("%s:%d: record without ';' in %s" % (path, first, section))
                    if section == last:
                        return
                    section = None
                    continue
                if section == "COMPONENTS" and not components:
                    continue
                if not record and not skipping:
                    if words[0] != "-":
                        fail("%s:%d: line outside a record in %s\n  %s" % (path, count, section, line.strip()))
                    first = count
                    skipping = section in ("NETS", "SPECIALNETS") and wanted is not None \
                        and normal(words[1]) not in wanted
                ended = line.rstrip().endswith(";")
                if skipping:
                    skipping = not ended
                    continue
                record.append(line)
                if ended:
                    self.take(section, record, first, library)
                    record = []
        if section is not None:
            fail("%s: section %s has no END" % (path, section))

    def take(self, section, lines, first, library):
        if section == "COMPONENTS":
            words = " ".join(lines).split()
            name, master = normal(words[1]), words[2]
            for key in ("PLACED", "FIXED", "COVER"):
                if key in words:
                    at = words.index(key)
                    self.components[name] = (master, int(words[at + 2]), int(words[at + 3]), words[at + 5])
                    break
        elif section == "PINS":
            words, _ = tokens_of(lines, first)
            pin = {"direction": None, "shapes": []}
            ports = [[[], None]]
            for index, word in enumerate(words):
                if words[index - 1] != "+":
                    continue
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "PORT":
                    if ports[-1][0] or ports[-1][1]:
                        ports.append([[], None])
                elif word == "LAYER":
                    at = index + 2
                    while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        at += 2
                    if [words[at], words[at + 3], words[at + 4], words[at + 7]] != ["(", ")", "(", ")"]:
                        fail("%s:%d: pin %s: bad LAYER shape" % (self.path, first, words[1]))
                    values = [int(words[at + k]) for k in (1, 2, 5, 6)]
                    ports[-1][0].append((words[index + 1],) + tuple(values))
                elif word in ("POLYGON", "VIA"):
                    fail("%s:%d: pin %s: %s shapes are not read" % (self.path, first, words[1], word))
                elif word in ("PLACED", "FIXED", "COVER"):
                    ports[-1][1] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            for boxes, placed in ports:
                if placed is None:
                    continue
                x, y, orient = placed
                a, b, c, d = ORIENTS[orient]
                for layer, x0, y0, x1, y1 in boxes:
                    corners = [(a * px + b * py + x, c * px + d * py + y) for px, py in ((x0, y0), (x1, y1))]
                    pin["shapes"].append((layer, min(p[0] for p in corners), min(p[1] for p in corners),
                                          max(p[0] for p in corners), max(p[1] for p in corners)))
            self.pins[normal(words[1])] = pin
        elif section == "VIAS":
            words, _ = tokens_of(lines, first)
            layers = set()
            for index, word in enumerate(words):
                if word == "LAYERS":
                    layers |= set(words[index + 1:index + 4])
                elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
                    layers.add(words[index + 1])
            library.add_def_via(words[1], layers)
        elif section == "NETS":
            net = parse_net(library, self.path, lines, first, False)
            self.nets[net.name] = net
        elif section == "SPECIALNETS":
            net = parse_net(library, self.path, lines, first, True)
            self.special[net.name] = net


def length_by_layer(net):
    result = {}
    for layer, x0, y0, x1, y1 in net.segments:
        result[layer] = result.get(layer, 0) + abs(x1 - x0) + abs(y1 - y0)
    return result


# ----------------------------------------------------------------------------
# Floorplan regions
# ----------------------------------------------------------------------------
def placed_box(library, units, master, x, y, orient):
    width, height = library.macros[master]["size"]
    width, height = round(width * units), round(height * units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Regions:
    """Named rectangles, first match wins, and a name for the rest."""

    def __init__(self, boxes, rest, note, extra_x, extra_y):
        self.boxes = boxes
        self.rest = rest
        self.note = note
        self.extra_x = extra_x
        self.extra_y = extra_y

    def name(self, x, y):
        for name, (x0, y0, x1, y1) in self.boxes:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return name
        return self.rest(x, y)

    def split(self, segment):
        layer, x0, y0, x1, y1 = segment
        if x0 == x1 and y0 == y1:
            return {}
        cuts = set()
        for _, box in self.boxes:
            cuts.update(box[0::2] if y0 == y1 else box[1::2])
        cuts.update(self.cuts(y0 == y1))
        low, high = (min(x0, x1), max(x0, x1)) if y0 == y1 else (min(y0, y1), max(y0, y1))
        marks = [low] + sorted(c for c in cuts if low < c < high) + [high]
        result = {}
        for start, end in zip(marks, marks[1:]):
            middle = (start + end) / 2.0
            name = self.name(middle, y0) if y0 == y1 else self.name(x0, middle)
            result[name] = result.get(name, 0) + end - start
        return result

    def cuts(self, horizontal):
        return self.extra_x if horizontal else self.extra_y


def top_regions(layout, library):
    units = layout.units
    tiles, banks, store = [], [], None
    for name, (master, x, y, orient) in layout.components.items():
        if master == "dss_tile":
            match = re.match(r"^u_tile_(\d+)$", name)
            if not match:
                fail("%s: tile instance %s is not named u_tile_N" % (layout.path, name))
            tiles.append((int(match.group(1)), placed_box(library, units, master, x, y, orient)))
        elif master.startswith("fakeram"):
            box = placed_box(library, units, master, x, y, orient)
            if name.startswith("u_header"):
                store = box
            else:
                banks.append(box)
    if len(tiles) != 8 or not banks:
        fail("%s: %d dss_tile and %d bank instances found; the floorplan names need 8 tiles and the banks "
             "(give the tile and SRAM LEFs with --lef)" % (layout.path, len(tiles), len(banks)))
    tiles.sort()
    bank_x0 = min(b[0] for b in banks)
    bank_x1 = max(b[2] for b in banks)
    bank_y0 = min(b[1] for b in banks)
    bank_y1 = max(b[3] for b in banks)
    west_x1 = max(box[2] for _, box in tiles if box[0] < bank_x0)
    east_x0 = min(box[0] for _, box in tiles if box[0] > bank_x1)
    rows = sorted({(box[1], box[3]) for _, box in tiles}, reverse=True)
    stack_y0, stack_y1 = rows[-1][0], rows[0][1]
    boxes = [("tile %d" % index, box) for index, box in tiles]
    if store is not None:
        boxes.append(("bank column", store))
    boxes.append(("bank column", (bank_x0, bank_y0, bank_x1, bank_y1)))

    def rest(x, y):
        if y > stack_y1:
            return "north strip"
        if y < stack_y0:
            return "south strip"
        if west_x1 <= x <= bank_x0:
            return "west strip"
        if bank_x1 <= x <= east_x0:
            return "east strip"
        for index, (upper, lower) in enumerate(zip(rows, rows[1:])):
            if lower[1] <= y <= upper[0]:
                return "channel %d" % index
        return "other"

    regions = Regions(boxes, rest, [
        "tile N: the box of u_tile_N.",
        "bank column: x %.3f to %.3f um from the lowest to the highest bank, and the header store."
        % (bank_x0 / units, bank_x1 / units),
        "west and east strip: between the tiles and the bank column, y %.3f to %.3f um."
        % (stack_y0 / units, stack_y1 / units),
        "north and south strip: above and below the tile rows.",
        "channel k: between tile rows k and k+1, row 0 being the north one."],
        {west_x1, bank_x0, bank_x1, east_x0}, {edge for row in rows for edge in row})
    return regions


def tile_regions(layout):
    x0, y0, x1, y1 = layout.die
    xs = (x0 + (x1 - x0) / 3.0, x0 + 2 * (x1 - x0) / 3.0)
    ys = (y0 + (y1 - y0) / 3.0, y0 + 2 * (y1 - y0) / 3.0)

    def rest(x, y):
        column = "W" if x < xs[0] else "E" if x > xs[1] else ""
        row = "S" if y < ys[0] else "N" if y > ys[1] else ""
        return row + column or "C"

    regions = Regions([], rest, [
        "the die cut in thirds each way, named N, NE, E, SE, S, SW, W, NW and C for the",
        "centre. The spine edge is east in the tile's own frame."], set(xs), set(ys))
    return regions


# ----------------------------------------------------------------------------
# Pins and the routed tree
# ----------------------------------------------------------------------------
def pin_shapes(layout, library, instance, pin):
    """Direction, master and shapes in DEF units of one connection."""
    if instance == "PIN":
        port = layout.pins.get(pin)
        if port is None:
            fail("%s: port %s is not in PINS" % (layout.path, pin))
        direction = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port["direction"], port["direction"])
        return direction, "port", port["shapes"]
    if instance not in layout.components:
        fail("%s: instance %s is not placed in COMPONENTS" % (layout.path, instance))
    master, x, y, orient = layout.components[instance]
    macro = library.macros.get(master)
    if macro is None or macro["size"] is None:
        fail("%s: master %s of %s is in no LEF given" % (layout.path, master, instance))
    if pin not in macro["pins"]:
        fail("%s: master %s has no pin %s" % (layout.path, master, pin))
    units = layout.units
    width, height = (round(v * units) for v in macro["size"])
    origin_x, origin_y = (round(v * units) for v in macro["origin"])
    a, b, c, d = ORIENTS[orient]
    corners = [(a * px + b * py, c * px + d * py) for px, py in ((0, 0), (width, height))]
    shift_x = x - min(p[0] for p in corners)
    shift_y = y - min(p[1] for p in corners)
    shapes = []
    for layer, x0, y0, x1, y1 in macro["pins"][pin]["shapes"]:
        points = [(a * (round(px * units) + origin_x) + b * (round(py * units) + origin_y) + shift_x,
                   c * (round(px * units) + origin_x) + d * (round(py * units) + origin_y) + shift_y)
                  for px, py in ((x0, y0), (x1, y1))]
        shapes.append((layer, min(p[0] for p in points), min(p[1] for p in points),
                       max(p[0] for p in points), max(p[1] for p in points)))
    return macro["pins"][pin]["direction"], master, shapes


def nearest(low, high, box_low, box_high):
    """Point of [low, high] nearest to [box_low, box_high], and the gap."""
    if high < box_low:
        return high, box_low - high
    if low > box_high:
        return low, low - box_high
    start, end = max(low, box_low), min(high, box_high)
    return (start + end) // 2, 0


def gap(segment, shape):
    """Distance between a straight segment and a box, and the segment's nearest point."""
    _, x0, y0, x1, y1 = segment
    _, a0, b0, a1, b1 = shape
    x, dx = nearest(min(x0, x1), max(x0, x1), a0, a1)
    y, dy = nearest(min(y0, y1), max(y0, y1), b0, b1)
    return math.hypot(dx, dy), (x, y)


class Tree:
    def __init__(self, layout, library, net):
        self.net = net
        units = layout.units
        wires = list(net.segments) + [(p[0], p[1], p[2], p[1], p[2]) for p in net.points]
        self.pins = []
        for instance, pin in net.connections:
            direction, master, shapes = pin_shapes(layout, library, instance, pin)
            best = None
            for shape in shapes:
                for wire in wires:
                    if wire[0] == shape[0]:
                        distance, at = gap(wire, shape)
                        if best is None or distance < best[0]:
                            best = (distance, wire[0], at, True)
            if best is None or best[0] > NEAR_UM * units:
                for shape in shapes:
                    for wire in wires:
                        distance, at = gap(wire, (wire[0],) + shape[1:])
                        if best is None or distance < best[0]:
                            best = (distance, wire[0], at, False)
            self.pins.append({"instance": instance, "pin": pin, "master": master, "direction": direction,
                              "distance": None if best is None else best[0] / units,
                              "node": None if best is None or best[0] > FAR_UM * units else (best[1],) + best[2],
                              "same_layer": best is not None and best[3]})
        self.build()

    def build(self):
        net = self.net
        nodes = {}
        for layer, x, y in net.points:
            nodes.setdefault(layer, set()).add((x, y))
        for name, x, y, low, high in net.vias:
            nodes.setdefault(low, set()).add((x, y))
            nodes.setdefault(high, set()).add((x, y))
        for pin in self.pins:
            if pin["node"] is not None:
                nodes.setdefault(pin["node"][0], set()).add(pin["node"][1:])
        by_x, by_y = {}, {}
        for layer, points in nodes.items():
            for x, y in points:
                by_x.setdefault((layer, x), []).append(y)
                by_y.setdefault((layer, y), []).append(x)
        for values in list(by_x.values()) + list(by_y.values()):
            values.sort()
        self.edges = []
        self.adjacent = {}
        for layer, x0, y0, x1, y1 in net.segments:
            if x0 == x1:
                low, high = sorted((y0, y1))
                row = by_x[(layer, x0)]
                marks = row[bisect.bisect_left(row, low):bisect.bisect_right(row, high)]
                points = [(x0, value) for value in marks]
            else:
                low, high = sorted((x0, x1))
                row = by_y[(layer, y0)]
                marks = row[bisect.bisect_left(row, low):bisect.bisect_right(row, high)]
                points = [(value, y0) for value in marks]
            for a, b in zip(points, points[1:]):
                self.edge((layer,) + a, (layer,) + b, abs(b[0] - a[0]) + abs(b[1] - a[1]))
        for name, x, y, low, high in net.vias:
            self.edge((low, x, y), (high, x, y), 0)

    def edge(self, a, b, length):
        index = len(self.edges)
        self.edges.append((a, b, length))
        self.adjacent.setdefault(a, []).append((b, index))
        self.adjacent.setdefault(b, []).append((a, index))

    def trace(self):
        """Driver, sinks and the wire split into functional, scan and unused."""
        drivers = [pin for pin in self.pins if pin["direction"] == "OUTPUT"] or \
                  [pin for pin in self.pins if pin["direction"] == "INOUT"]
        result = {"driver": drivers[0] if drivers else None, "drivers": len(drivers),
                  "sinks": [pin for pin in self.pins if not drivers or pin is not drivers[0]]}
        total = sum(edge[2] for edge in self.edges)
        result.update(functional=0, scan=0, unused=total, longest=None, unreached=[])
        if not drivers or drivers[0]["node"] is None:
            return result
        start = drivers[0]["node"]
        distance = {start: 0}
        before = {}
        queue = [(0, start)]
        while queue:
            length, node = heapq.heappop(queue)
            if length > distance[node]:
                continue
            for other, index in self.adjacent.get(node, ()):
                reach = length + self.edges[index][2]
                if reach < distance.get(other, reach + 1):
                    distance[other] = reach
                    before[other] = (node, index)
                    heapq.heappush(queue, (reach, other))
        marks = {}
        for sink in result["sinks"]:
            node = sink["node"]
            if node is None or node not in distance:
                result["unreached"].append(sink)
                continue
            kind = "scan" if sink["pin"] == "SI" else "functional"
            sink["path"] = distance[node]
            if result["longest"] is None or distance[node] > result["longest"]["path"]:
                result["longest"] = sink
            while node != start:
                node, index = before[node]
                if marks.get(index) in ("functional", kind):
                    break
                marks[index] = kind
        for index, kind in marks.items():
            result[kind] += self.edges[index][2]
        result["unused"] = total - result["functional"] - result["scan"]
        return result


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def microns(value, units):
    return "%.1f" % (value / float(units))


def describe(layout, library, regions, name, shown):
    net = layout.nets.get(name)
    if net is None or not net.points:
        fail("%s: no routed wire for net %s" % (layout.path, name))
    units = layout.units
    tree = Tree(layout, library, net)
    traced = tree.trace()
    layers = length_by_layer(net)
    total = sum(layers.values())
    over = {}
    for segment in net.segments:
        for region, length in regions.split(segment).items():
            over[region] = over.get(region, 0) + length
    driver = traced["driver"]
    longest = traced["longest"]
    row = {
        "net": shown,
        "driver": driver["master"] if driver else "none",
        "fanout": str(len(traced["sinks"])),
        "total": microns(total, units),
        "functional": microns(traced["functional"], units),
        "scan": microns(traced["scan"], units),
        "unused": microns(traced["unused"], units),
        "longest": microns(longest["path"], units) if longest else "-",
    }
    details = []
    if driver:
        details.append("driver  %s/%s" % (driver["instance"], driver["pin"]))
    if longest:
        details.append("longest %s/%s (%s)" % (longest["instance"], longest["pin"], longest["master"]))
    scan_sinks = [sink for sink in traced["sinks"] if sink["pin"] == "SI"]
    if scan_sinks:
        details.append("scan    %s" % ", ".join("%s/SI %s um" % (sink["instance"], microns(sink.get("path", 0), units))
                                                 for sink in scan_sinks))
    details.append("layers  %s" % "  ".join("%s %s" % (layer, microns(layers[layer], units))
                                            for layer in sorted(layers, key=library.routing.index)))
    details.append("over    %s" % ", ".join("%s %s" % (region, microns(over[region], units))
                                            for region in sorted(over, key=over.get, reverse=True)
                                            if over[region] >= units / 20.0))
    notes = []
    if traced["drivers"] != 1:
        notes.append("%d drivers" % traced["drivers"])
    loose = [pin for pin in tree.pins if pin["distance"] is None or pin["distance"] > 0.05 or not pin["same_layer"]]
    for pin in loose:
        notes.append("%s/%s attached %s" % (pin["instance"], pin["pin"],
                                            "nowhere" if pin["node"] is None else "%.2f um away%s" % (
                                                pin["distance"], "" if pin["same_layer"] else " on another layer")))
    if traced["unreached"]:
        notes.append("%d sinks not reached by wire" % len(traced["unreached"]))
    if net.virtual:
        notes.append("%d virtual points" % net.virtual)
    if notes:
        details.append("note    %s" % "; ".join(notes))
    return row, details


COLUMNS = (("net", "net", "<"), ("delta", "delta ps", ">"), ("driver", "driver cell", "<"),
           ("fanout", "fo", ">"), ("total", "total", ">"), ("functional", "function", ">"),
           ("scan", "scan", ">"), ("unused", "unused", ">"), ("longest", "longest", ">"))


def table(rows):
    widths = {key: max([len(title)] + [len(row[key]) for row, _ in rows]) for key, title, _ in COLUMNS}
    lines = ["  ".join(("%-*s" if side == "<" else "%*s") % (widths[key], title) for key, title, side in COLUMNS)]
    for row, details in rows:
        lines.append("  ".join(("%-*s" if side == "<" else "%*s") % (widths[key], row[key])
                               for key, _, side in COLUMNS).rstrip())
        lines += ["    " + line for line in details]
    return lines


HEADER = """\
# Generated by scripts/net_routes.py from {report}
# Wires: {defs}
# Lengths in um along the routed centre lines, by the layer each path lies on
# after its vias. RECT patches add area only and VIRTUAL points no wire;
# point extensions are not counted.
# A pin is attached to the nearest point of the net's wiring on the layer of
# one of its shapes (distance 0 when a wire end or via lies inside the shape),
# or on any layer when none is within {near} um; pins further than {far} um are
# left out of the tree and noted. The tree is the shortest path over the
# wiring and its vias from the driver (an output pin, or an input port).
# function: wire on the path to at least one sink that is not an SI pin.
# scan: wire used only on the paths to SI pins. unused: wire on no path.
# longest: path from the driver to the furthest sink. fo: sink count.
"""


def read_report(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("net ") or not line.strip():
                continue
            words = line.split()
            if len(words) < 5:
                fail("unread line in %s: %s" % (path, line.rstrip()))
            rows.append(words)
    return rows


def report(args, library):
    rows = read_report(args.report)
    plan = {}
    for words in rows:
        name = normal(words[0])
        match = re.match(r"^u_tile_[0-7]/(.*)$", name)
        if args.flat_def:
            level = "flat"
        elif match or not args.top_def:
            level, name = "tile", match.group(1) if match else name
        else:
            level = "top"
        plan.setdefault(level, set()).add(name)
        words.append((level, name))
    layouts, regions = {}, {}
    if "top" in plan or "flat" in plan:
        if not args.top_def:
            fail("top nets listed but no top DEF given")
        top = Layout(args.top_def, library, plan.get("top", set()), True, None if "top" in plan else "COMPONENTS")
        regions["top"] = regions["flat"] = top_regions(top, library)
        layouts["top"] = top
    if "flat" in plan:
        layouts["flat"] = Layout(args.flat_def, library, plan["flat"], True)
    if "tile" in plan:
        if not args.tile_def:
            fail("tile nets listed but no tile DEF given")
        layouts["tile"] = Layout(args.tile_def, library, plan["tile"], True)
        regions["tile"] = tile_regions(layouts["tile"])
    found = []
    for words in rows:
        level, name = words[-1]
        row, details = describe(layouts[level], library, regions[level], name, words[0])
        row["delta"] = words[1]
        found.append((row, details))
    defs = ", ".join("%s %s" % (level, layouts[level].path) for level in ("top", "tile", "flat") if level in plan)
    if "flat" in plan:
        defs += "; floorplan from %s" % args.top_def
    out = [HEADER.format(report=args.report, defs=defs, near=NEAR_UM, far=FAR_UM).rstrip()]
    for level in ("top", "flat", "tile"):
        if level in regions and level in plan:
            out.append("# Regions of %s nets:" % level)
            out += ["#   %s" % note for note in regions[level].note]
    out.append("#")
    out += table(found)
    print("\n".join(out))


def total(args, library):
    out = ["# Generated by scripts/net_routes.py: routed length of every net by layer (um)",
           "# regular: NETS, centre lines between routing points. special: SPECIALNETS paths.",
           "# patches: RECT patches of regular nets (um2). RECT, POLYGON and VIA shapes of",
           "# special nets are not counted as length."]
    for level, path in (("top", args.top_def), ("tile", args.tile_def), ("flat", args.flat_def)):
        if not path:
            continue
        layout = Layout(path, library, None, False)
        units = float(layout.units)
        regular, special, patches = {}, {}, {}
        vias = 0
        for net in layout.nets.values():
            for layer, length in length_by_layer(net).items():
                regular[layer] = regular.get(layer, 0) + length
            for layer, x0, y0, x1, y1 in net.patches:
                patches[layer] = patches.get(layer, 0) + (x1 - x0) * (y1 - y0)
            vias += len(net.vias)
        for net in layout.special.values():
            for layer, length in length_by_layer(net).items():
                special[layer] = special.get(layer, 0) + length
        routed = sum(1 for net in layout.nets.values() if net.segments or net.vias)
        out.append("")
        out.append("%s %s: %d nets, %d with wiring, %d vias" % (level, path, len(layout.nets), routed, vias))
        out.append("%-8s %14s %14s %14s" % ("layer", "regular", "special", "patches um2"))
        for layer in library.routing:
            if layer in regular or layer in special:
                out.append("%-8s %14.3f %14.3f %14.4f" % (layer, regular.get(layer, 0) / units,
                                                          special.get(layer, 0) / units,
                                                          patches.get(layer, 0) / units / units))
        out.append("%-8s %14.3f %14.3f %14.4f" % ("all", sum(regular.values()) / units,
                                                  sum(special.values()) / units,
                                                  sum(patches.values()) / units / units))
    print("\n".join(out))


def main(argv):
    parser = argparse.ArgumentParser(description="Routed length and course of named nets.")
    parser.add_argument("--top-def", help="routed DEF of the top")
    parser.add_argument("--tile-def", help="routed DEF of the tile")
    parser.add_argument("--flat-def", help="flat routed DEF; its nets are named as in the flat netlist")
    parser.add_argument("--lef", action="append", default=[], help="LEF with vias, cells or macros")
    parser.add_argument("--no-default-lefs", action="store_true", help="read no LEF from the environment")
    parser.add_argument("--report", help="nets report of crosstalk_timing.tcl")
    parser.add_argument("--total", action="store_true", help="sum the routed length of every net")
    args = parser.parse_args(argv[1:])
    if bool(args.report) == bool(args.total):
        parser.error("give exactly one of --report and --total")
    lefs = []
    if not args.no_default_lefs:
        if not os.environ.get("TECH_LEF"):
            parser.error("TECH_LEF is not set; source the platform environment or use --no-default-lefs")
        lefs = [os.environ["TECH_LEF"]] + os.environ.get("CELL_LEFS", "").split()
    library = Library()
    try:
        for path in lefs + args.lef:
            library.read(path)
        if not library.routing:
            fail("no routing layer in the LEFs given")
        if args.total:
            total(args, library)
        else:
            report(args, library)
    except RouteError as error:
        sys.exit("net_routes: %s" % error)


if __name__ == "__main__":
    main(sys.argv)
