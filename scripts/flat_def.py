#!/usr/bin/env python3
# ============================================================================
# flat_def.py   Flat routed DEF of the top and its tiles
# ============================================================================
"""Usage: flat_def.py --top TOP.def --tile TILE.def --tile-lef TILE.lef
       --tile-master MASTER [--lef LEF..] -o FLAT.def

Tile objects are named INSTANCE/NAME with the DEF divider left unescaped.
Cell sizes and via shapes come from --lef, by default $TECH_LEF and
$CELL_LEFS."""

import argparse
import fnmatch
import os
import re
import sys

# x' = a x + b y, y' = c x + d y. FW swaps x and y and FE negates both,
# which is how the router places a cell in those orientations.
ORIENTS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}
ORIENT_OF = {matrix: name for name, matrix in ORIENTS.items()}

SECTION_ORDER = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
                 "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS",
                 "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS")
TILE_STATEMENTS = ("VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN",
                   "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID")
TOP_STATEMENTS = TILE_STATEMENTS + ("COMPONENTMASKSHIFT",)
TILE_SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
WIRE_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SPECIAL_STATUS = ("ROUTED", "FIXED", "COVER")


class DefError(Exception):
    pass


def fail(message):
    raise DefError(message)


def tokens_of(text):
    if '"' in text:
        return re.findall(r'"[^"]*"|[^\s;]+|;', text)
    return text.replace(";", " ; ").split()


def number(word, where):
    try:
        return int(word)
    except ValueError:
        try:
            value = float(word)
        except ValueError:
            fail("%s: number expected, found '%s'" % (where, word))
        if value != int(value):
            fail("%s: coordinate %s is not on the database grid" % (where, word))
        return int(value)


def multiply(first, second):
    a, b, c, d = first
    e, f, g, h = second
    return (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)


def orient_matrix(name, where):
    if name not in ORIENTS:
        fail("%s: unknown orientation '%s'" % (where, name))
    return ORIENTS[name]


# ----------------------------------------------------------------------------
# Placement of a tile copy
# ----------------------------------------------------------------------------
class Placement:
    def __init__(self, matrix, dx, dy):
        self.matrix = matrix
        self.dx = dx
        self.dy = dy
        self.turned = matrix != ORIENTS["N"]

    @classmethod
    def of_copy(cls, orient, x, y, die, where):
        matrix = orient_matrix(orient, where)
        x0, y0, x1, y1 = die
        bare = cls(matrix, 0, 0)
        low_x, low_y, _, _ = bare.box(x0, y0, x1, y1)
        return cls(matrix, x - low_x, y - low_y)

    def point(self, x, y):
        a, b, c, d = self.matrix
        return a * x + b * y + self.dx, c * x + d * y + self.dy

    def vector(self, x, y):
        a, b, c, d = self.matrix
        return a * x + b * y, c * x + d * y

    def box(self, x0, y0, x1, y1):
        ax, ay = self.point(x0, y0)
        bx, by = self.point(x1, y1)
        return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------
LEF_NAMED = ("MACRO", "VIA", "VIARULE", "LAYER", "SITE", "NONDEFAULTRULE", "ARRAY")
LEF_KEYWORD = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")


def lef_rect(words, units):
    values = [word for word in words[1:] if word != ";"]
    if values and values[0] == "MASK":
        values = values[2:]
    if len(values) != 4:
        return None
    x0, y0, x1, y1 = (round(float(value) * units) for value in values)
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def read_lef(path, units, sizes, origins, vias, pins=None, pin_macro=None):
    """Macro sizes and origins, via shapes and, for pin_macro, pin shapes."""
    block = name = layer = inner = None
    shapes = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if block is None:
                if words[:2] == ["END", "LIBRARY"]:
                    break
                if words[0] in LEF_NAMED and len(words) > 1:
                    block, name, layer, inner = words[0], words[1], None, None
                    shapes = [] if block == "VIA" else None
                elif words[0] in LEF_KEYWORD:
                    block, name = words[0], words[0]
                elif words[0] == "BEGINEXT":
                    block = "BEGINEXT"
                continue
            if block == "BEGINEXT":
                if words[0] == "ENDEXT":
                    block = None
                continue
            if words[0] == "END" and inner is None and len(words) > 1 and words[1] == name:
                if block == "VIA":
                    vias.setdefault(name, frozenset(shapes) if shapes is not None else None)
                block = None
            elif block == "VIA":
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and shapes is not None:
                    rect = lef_rect(words, units)
                    shapes = shapes + [(layer,) + rect] if rect and layer else None
                elif words[0] != "RESISTANCE":
                    shapes = None
            elif block == "MACRO":
                if inner == "OBS":
                    if words == ["END"]:
                        inner = None
                elif inner is not None:
                    if words[:2] == ["END", inner]:
                        inner = None
                    elif pins is not None and name == pin_macro:
                        if words[0] == "LAYER":
                            layer = words[1]
                        elif words[0] == "RECT":
                            rect = lef_rect(words, units)
                            if rect is None or layer is None:
                                fail("%s: unread shape of pin %s: %s" % (path, inner, line.strip()))
                            pins.setdefault(inner, set()).add((layer,) + rect)
                        elif words[0] in ("POLYGON", "VIA"):
                            fail("%s: pin %s of %s has a %s shape" % (path, inner, name, words[0]))
                elif words[0] == "PIN" and len(words) > 1:
                    inner = words[1]
                elif words[0] == "OBS":
                    inner = "OBS"
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    sizes.setdefault(name, (round(float(words[1]) * units), round(float(words[3]) * units)))
                elif words[0] == "ORIGIN" and len(words) >= 3:
                    origins[name] = (float(words[1]), float(words[2]))


# ----------------------------------------------------------------------------
# DEF file into statements and sections
# ----------------------------------------------------------------------------
class DefFile:
    def __init__(self, path, sections, statements):
        self.path = path
        self.parts = []
        self.sections = {}
        with open(path) as handle:
            lines = iter(handle)
            pending = []
            for line in lines:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if pending:
                    pending.append(line)
                    if line.rstrip().endswith(";"):
                        self.parts.append(("statement", pending[0].split()[0], pending))
                        pending = []
                    continue
                keyword = words[0]
                if keyword == "END" and len(words) > 1 and words[1] == "DESIGN":
                    break
                if keyword in SECTION_ORDER or keyword == "BEGINEXT":
                    if keyword not in sections:
                        fail("%s: section %s is not understood" % (path, keyword))
                    if keyword in self.sections:
                        fail("%s: section %s given twice" % (path, keyword))
                    body = []
                    for inner in lines:
                        inner_words = inner.split()
                        if inner_words[:2] == ["END", keyword]:
                            break
                        if inner_words and not inner_words[0].startswith("#"):
                            body.append(inner)
                    else:
                        fail("%s: section %s has no END" % (path, keyword))
                    self.sections[keyword] = (line, body)
                    self.parts.append(("section", keyword, line))
                    continue
                if keyword not in statements:
                    fail("%s: statement %s is not understood" % (path, keyword))
                pending = [line]
                if line.rstrip().endswith(";"):
                    self.parts.append(("statement", keyword, pending))
                    pending = []
            else:
                fail("%s: no END DESIGN" % path)
            if pending:
                fail("%s: statement without ';': %s" % (path, pending[0].strip()[:80]))

    def statement(self, keyword):
        for kind, name, lines in self.parts:
            if kind == "statement" and name == keyword:
                return tokens_of(" ".join(lines))
        return None

    def records(self, section):
        if section not in self.sections:
            return
        current = []
        for line in self.sections[section][1]:
            if not current and not line.lstrip().startswith("-"):
                fail("%s: %s: line outside a record: %s" % (self.path, section, line.strip()[:80]))
            current.append(line)
            if line.rstrip().endswith(";"):
                yield current
                current = []
        if current:
            fail("%s: %s: record without ';': %s" % (self.path, section, current[0].strip()[:80]))

    def declared(self, section):
        if section not in self.sections:
            return None
        words = self.sections[section][0].split()
        return number(words[1], "%s: %s header" % (self.path, section)) if len(words) > 1 else None


def split_connections(words, where):
    """Name, connections and the words after them of one net record."""
    if len(words) < 3 or words[0] != "-":
        fail("%s: bad record start" % where)
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = index + 1
        while end < len(words) and words[end] != ")":
            end += 1
        if end >= len(words) or end - index < 3:
            fail("%s: bad connection in net %s" % (where, name))
        connections.append(words[index + 1:end])
        index = end + 1
    if index < len(words) and words[index] == "MUSTJOIN":
        fail("%s: MUSTJOIN net %s cannot be mapped" % (where, name))
    return name, connections, words[index:]


# ----------------------------------------------------------------------------
# Via shapes and symmetry
# ----------------------------------------------------------------------------
def def_via(words, where):
    """Shapes of a DEF via as a set, or its VIARULE parameters as a dict."""
    shapes = []
    rule = {}
    index = 2
    while index < len(words) and words[index] != ";":
        if words[index] != "+" or index + 1 >= len(words):
            fail("%s: unread word '%s' in via %s" % (where, words[index], words[1]))
        key = words[index + 1]
        if key == "RECT":
            layer = words[index + 2]
            at = index + 3
            if words[at] == "+" and words[at + 1] == "MASK":
                return None
            if words[at] != "(" or words[at + 3] != ")" or words[at + 4] != "(" or words[at + 7] != ")":
                fail("%s: bad RECT in via %s" % (where, words[1]))
            x0, y0 = number(words[at + 1], where), number(words[at + 2], where)
            x1, y1 = number(words[at + 5], where), number(words[at + 6], where)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index = at + 8
        elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            end = index + 2
            while end < len(words) and words[end] not in ("+", ";"):
                end += 1
            rule[key] = words[index + 2:end]
            index = end
        else:
            return None
    if rule and shapes:
        fail("%s: via %s has both a VIARULE and shapes" % (where, words[1]))
    return rule or frozenset(shapes)


class ViaTable:
    """Via names in the flat DEF, with turned copies of asymmetric vias.

    The DEF reader refuses a rotated via in a special net, so a via that a
    copy turns into another shape gets a turned definition of its own,
    named VIA_ORIENT, for regular and special wires alike."""

    def __init__(self, def_vias, lef_vias):
        self.def_vias = def_vias
        self.lef_vias = lef_vias
        self.names = {}
        self.taken = set(def_vias) | set(lef_vias)
        self.variants = {}
        self.records = []
        self.frozen = False

    def symmetric(self, name, matrix):
        shapes = self.def_vias[name] if name in self.def_vias else self.lef_vias.get(name)
        if isinstance(shapes, dict):
            if matrix[1] != 0 or "PATTERN" in shapes:
                return False
            offsets = shapes.get("ORIGIN", []) + shapes.get("OFFSET", [])
            return all(number(value, "via %s" % name) == 0 for value in offsets)
        if not shapes:
            return False
        moved = Placement(matrix, 0, 0)
        return frozenset((layer,) + moved.box(x0, y0, x1, y1) for layer, x0, y0, x1, y1 in shapes) == shapes

    def name(self, name, matrix):
        key = (name, matrix)
        if key in self.variants:
            return self.variants[key]
        flat = self.names.get(name, name)
        if matrix != ORIENTS["N"] and not self.symmetric(name, matrix):
            if self.frozen:
                fail("via %s needs a turned copy after VIAS was written" % name)
            shapes = self.turned(name, matrix)
            if (flat, shapes) not in self.variants:
                turned = "%s_%s" % (flat, ORIENT_OF[matrix])
                while turned in self.taken:
                    turned += "_"
                self.taken.add(turned)
                self.records.append(["    - %s %s ;\n" % (turned, shapes)])
                self.variants[(flat, shapes)] = turned
            flat = self.variants[(flat, shapes)]
        self.variants[key] = flat
        return flat

    def turned(self, name, matrix):
        shapes = self.def_vias[name] if name in self.def_vias else self.lef_vias.get(name)
        if not shapes:
            fail("via %s has shapes that cannot be turned to %s" % (name, ORIENT_OF[matrix]))
        moved = Placement(matrix, 0, 0)
        if not isinstance(shapes, dict):
            turned = sorted((layer,) + moved.box(x0, y0, x1, y1) for layer, x0, y0, x1, y1 in shapes)
            return " ".join("+ RECT %s ( %d %d ) ( %d %d )" % shape for shape in turned)
        if "PATTERN" in shapes:
            fail("via %s has a PATTERN and cannot be turned to %s" % (name, ORIENT_OF[matrix]))
        rule = dict(shapes)
        if matrix[0] == 0:
            for key in ("CUTSIZE", "CUTSPACING", "ROWCOL"):
                if key in rule:
                    rule[key] = rule[key][::-1]
            if "ENCLOSURE" in rule:
                x_bottom, y_bottom, x_top, y_top = rule["ENCLOSURE"]
                rule["ENCLOSURE"] = [y_bottom, x_bottom, y_top, x_top]
        for key in ("ORIGIN", "OFFSET"):
            if key in rule:
                values = [number(value, "via %s" % name) for value in rule[key]]
                pairs = [moved.vector(values[at], values[at + 1]) for at in range(0, len(values), 2)]
                rule[key] = [str(value) for pair in pairs for value in pair]
        order = ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET")
        return " ".join("+ %s %s" % (key, " ".join(rule[key])) for key in order if key in rule)


# ----------------------------------------------------------------------------
# Wiring of regular and special nets
# ----------------------------------------------------------------------------
def parse_points(words, index, where, special, elements):
    """Routing points from words[index]; appends items to elements[-1]."""
    items = elements[-1][3]
    last = None
    mask = None
    while index < len(words):
        word = words[index]
        if word == "(":
            if words[index + 3] == ")":
                raw = words[index + 1:index + 3]
                extension = None
                index += 4
            elif index + 4 < len(words) and words[index + 4] == ")":
                raw = words[index + 1:index + 3]
                extension = words[index + 3]
                index += 5
            else:
                fail("%s: bad routing point" % where)
            if last is None and "*" in raw:
                fail("%s: '*' in the first point of a wire" % where)
            x = last[0] if raw[0] == "*" else number(raw[0], where)
            y = last[1] if raw[1] == "*" else number(raw[1], where)
            last = (x, y)
            items.append(("P", x, y, extension, mask))
            mask = None
        elif word == "MASK":
            mask = words[index + 1]
            index += 2
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                fail("%s: bad RECT in a wire" % where)
            values = [number(w, where) for w in words[index + 2:index + 6]]
            items.append(("R", values, mask))
            mask = None
            index += 7
        elif word == "VIRTUAL":
            if words[index + 1] != "(" or words[index + 4] != ")":
                fail("%s: bad VIRTUAL point" % where)
            raw = words[index + 2:index + 4]
            x = last[0] if raw[0] == "*" else number(raw[0], where)
            y = last[1] if raw[1] == "*" else number(raw[1], where)
            last = (x, y)
            items.append(("VIRTUAL", x, y))
            index += 5
        elif word in ("NEW", "+", ";"):
            break
        else:
            if last is None:
                fail("%s: via %s before any point" % (where, word))
            orient = None
            index += 1
            if index < len(words) and words[index] in ORIENTS:
                orient = words[index]
                index += 1
            array = None
            if index < len(words) and words[index] == "DO":
                if not special or words[index + 2] != "BY" or words[index + 4] != "STEP":
                    fail("%s: bad via array %s" % (where, word))
                array = tuple(number(w, where) for w in (words[index + 1], words[index + 3],
                                                         words[index + 5], words[index + 6]))
                index += 7
            items.append(("V", word, orient, mask, array, last))
            mask = None
    return index


def regular_head(words, index):
    layer = words[index]
    index += 1
    head = []
    while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
        if words[index] == "TAPER":
            head.append(("TAPER",))
            index += 1
        else:
            head.append((words[index], words[index + 1]))
            index += 2
    return layer, None, head, index


def special_head(words, index, where):
    layer, width = words[index], words[index + 1]
    number(width, where)
    index += 2
    head = []
    while index + 1 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
        head.append((words[index + 1], words[index + 2]))
        index += 3
    return layer, width, head, index


def parse_wiring(words, index, where, special):
    """One '+ ROUTED ...' statement starting at words[index] (the status)."""
    status = words[index]
    index += 1
    if special and status == "SHIELD":
        fail("%s: shield wiring cannot be mapped" % where)
    elements = []
    while True:
        if index >= len(words):
            fail("%s: wiring runs past the record" % where)
        if special:
            layer, width, head, index = special_head(words, index, where)
        else:
            layer, width, head, index = regular_head(words, index)
        elements.append((layer, head, width, []))
        index = parse_points(words, index, where, special, elements)
        if not elements[-1][3]:
            fail("%s: %s on %s has no point" % (where, "special wire" if special else "wire", layer))
        if index < len(words) and words[index] == "NEW":
            index += 1
            continue
        return (status, elements), index


def parse_regular_wiring(words, index, where):
    return parse_wiring(words, index, where, False)


def parse_special_wiring(words, index, where):
    return parse_wiring(words, index, where, True)


def parse_polygon_points(words, index, where):
    points = []
    last = None
    while index < len(words) and words[index] == "(":
        raw = words[index + 1:index + 3]
        if words[index + 3] != ")":
            fail("%s: bad polygon point" % where)
        x = last[0] if raw[0] == "*" else number(raw[0], where)
        y = last[1] if raw[1] == "*" else number(raw[1], where)
        last = (x, y)
        points.append(last)
        index += 4
    return points, index


class Writer:
    """Emits wiring moved by one placement, with renamed vias and rules."""

    def __init__(self, placement, vias, rule_names):
        self.placement = placement
        self.turn = Placement(placement.matrix, 0, 0)
        self.vias = vias
        self.rule_names = rule_names

    def via(self, name, orient):
        if self.vias is None:
            return name if orient is None else "%s %s" % (name, orient)
        matrix = self.placement.matrix
        if orient is not None:
            matrix = multiply(matrix, ORIENTS[orient])
        return self.vias.name(name, matrix)

    def items(self, items, out, extra=None, element=None):
        move = self.placement.point
        previous = None
        for item in items:
            kind = item[0]
            if kind == "P":
                x, y = move(item[1], item[2])
                if item[4] is not None:
                    out.append("MASK %s" % item[4])
                text_x = "*" if previous and previous[0] == x else str(x)
                text_y = "*" if previous and previous[1] == y else str(y)
                if item[3] is None:
                    out.append("( %s %s )" % (text_x, text_y))
                else:
                    out.append("( %s %s %s )" % (text_x, text_y, item[3]))
                previous = (x, y)
            elif kind == "V":
                if item[3] is not None:
                    out.append("MASK %s" % item[3])
                text = self.via(item[1], item[2])
                if item[4] is not None and not self.placement.turned:
                    text += " " + self.array(item[4])
                elif item[4] is not None:
                    self.spread(item, text, extra, element)
                out.append(text)
            elif kind == "R":
                x0, y0, x1, y1 = self.turn.box(*item[1])
                if item[2] is not None:
                    out.append("MASK %s" % item[2])
                out.append("RECT ( %d %d %d %d )" % (x0, y0, x1, y1))
            else:
                x, y = move(item[1], item[2])
                out.append("VIRTUAL ( %d %d )" % (x, y))
                previous = (x, y)

    @staticmethod
    def array(array):
        return "DO %d BY %d STEP %d %d" % array

    def spread(self, item, text, extra, element):
        # A turned via array would start at another corner, so every via but
        # the first is written as a wire element of its own.
        count_x, count_y, step_x, step_y = item[4]
        x0, y0 = item[5]
        for column in range(count_x):
            for row in range(count_y):
                if column or row:
                    x, y = self.placement.point(x0 + column * step_x, y0 + row * step_y)
                    extra.append("NEW %s ( %d %d ) %s" % (element, x, y, text))

    def regular(self, wiring, taper, out):
        """Lines of one regular wiring statement; taper is None or a head item."""
        status, elements = wiring
        lines = []
        for number_, (layer, head, _, items) in enumerate(elements):
            parts = ["+ %s %s" % (status, layer) if number_ == 0 else "NEW %s" % layer]
            has_taper = False
            for entry in head:
                if entry[0] == "TAPER":
                    parts.append("TAPER")
                    has_taper = True
                elif entry[0] == "TAPERRULE":
                    parts.append("TAPERRULE %s" % self.rule_names.get(entry[1], entry[1]))
                    has_taper = True
                else:
                    parts.append("%s %s" % entry)
            if taper is not None and not has_taper:
                parts.insert(1, taper)
            self.items(items, parts)
            lines.append(" ".join(parts))
        out.extend(lines)

    def special(self, wiring, out):
        status, elements = wiring
        for number_, (layer, head, width, items) in enumerate(elements):
            parts = ["+ %s %s %s" % (status, layer, width) if number_ == 0 else "NEW %s %s" % (layer, width)]
            for entry in head:
                parts.append("+ %s %s" % entry)
            extra = []
            self.items(items, parts, extra, " ".join(parts[0].split()[-2:] + parts[1:]))
            out.append(" ".join(parts))
            out.extend(extra)


# ----------------------------------------------------------------------------
# Tile contents
# ----------------------------------------------------------------------------
class Tile:
    def __init__(self, path, lef_path, master, lefs, units):
        self.path = path
        self.source = DefFile(path, TILE_SECTIONS, TILE_STATEMENTS)
        tile = self.source

        # Tile abstract
        sizes, origins, lef_vias, lef_pins = {}, {}, {}, {}
        read_lef(lef_path, units, sizes, origins, lef_vias, lef_pins, master)
        if master not in sizes:
            fail("%s: no MACRO %s with a SIZE" % (lef_path, master))
        if origins.get(master, (0.0, 0.0)) != (0.0, 0.0):
            fail("%s: MACRO %s has a non-zero ORIGIN" % (lef_path, master))
        self.lef_pins = lef_pins
        for lef in lefs:
            read_lef(lef, units, sizes, origins, lef_vias)
        self.sizes = sizes

        die = tile.statement("DIEAREA")
        if die is None or len(die) != 10 or die[1] != "(" or die[5] != "(":
            fail("%s: DIEAREA must be one rectangle" % path)
        self.die = (number(die[2], path), number(die[3], path), number(die[6], path), number(die[7], path))
        width, height = sizes[master]
        if (self.die[2] - self.die[0], self.die[3] - self.die[1]) != (width, height):
            fail("%s: DIEAREA %dx%d differs from the SIZE %dx%d of %s in %s"
                 % (path, self.die[2] - self.die[0], self.die[3] - self.die[1], width, height, master, lef_path))

        self.read_vias(lef_vias)
        self.read_rules()
        self.read_components()
        self.read_pins()
        self.read_special_nets()
        self.read_nets()
        self.check_vias(lef_vias)
        self.check_abstract(lef_path, master)
        for section, found in (("PINS", len(self.pins)), ("SPECIALNETS", len(self.special)),
                               ("NETS", len(self.nets)), ("VIAS", len(self.vias)),
                               ("NONDEFAULTRULES", len(self.rules))):
            if self.source.declared(section) not in (None, found):
                fail("%s: %s header says %d, found %d" % (path, section, self.source.declared(section), found))

    def read_vias(self, lef_vias):
        self.vias = {}
        self.via_text = {}
        shapes = {}
        for record in self.source.records("VIAS"):
            words = tokens_of(" ".join(record))
            self.vias[words[1]] = record
            self.via_text[words[1]] = " ".join(words)
            shapes[words[1]] = def_via(words, "%s: VIAS" % self.path)
        self.via_table = ViaTable(shapes, lef_vias)

    def read_rules(self):
        self.rules = {}
        self.rule_text = {}
        for record in self.source.records("NONDEFAULTRULES"):
            words = tokens_of(" ".join(record))
            self.rules[words[1]] = record
            self.rule_text[words[1]] = " ".join(words)

    def read_components(self):
        self.components = []
        where = "%s: COMPONENTS" % self.path
        for record in self.source.records("COMPONENTS"):
            words = tokens_of(" ".join(record))
            name, master = words[1], words[2]
            if master not in self.sizes:
                fail("%s: no size for master %s of %s (give its LEF with --lef)" % (where, master, name))
            options = []
            place = None
            index = 3
            while index < len(words) and words[index] != ";":
                if words[index] != "+":
                    fail("%s: unread word '%s' in %s" % (where, words[index], name))
                key = words[index + 1]
                if key in ("PLACED", "FIXED", "COVER"):
                    if words[index + 2] != "(" or words[index + 5] != ")":
                        fail("%s: bad placement of %s" % (where, name))
                    place = (key, number(words[index + 3], where), number(words[index + 4], where),
                             words[index + 6])
                    orient_matrix(words[index + 6], "%s: %s" % (where, name))
                    options.append(None)
                    index += 7
                    continue
                end = index + 2
                while end < len(words) and words[end] not in ("+", ";"):
                    end += 1
                if key not in ("SOURCE", "WEIGHT", "UNPLACED", "HALO", "ROUTEHALO", "PROPERTY",
                               "EEQMASTER", "MASKSHIFT"):
                    fail("%s: option %s of %s cannot be mapped" % (where, key, name))
                options.append(" ".join(words[index:end]))
                index = end
            self.components.append((name, master, options, place))
        if self.source.declared("COMPONENTS") not in (None, len(self.components)):
            fail("%s: header says %d, found %d" % (where, self.source.declared("COMPONENTS"), len(self.components)))

    def read_pins(self):
        """Pin name to (net, special, shapes in tile coordinates)."""
        self.pins = {}
        where = "%s: PINS" % self.path
        for record in self.source.records("PINS"):
            words = tokens_of(" ".join(record))
            name = words[1]
            net = None
            special = False
            ports = []
            shapes = []
            index = 2
            while index < len(words) and words[index] != ";":
                if words[index] != "+":
                    fail("%s: unread word '%s' in pin %s" % (where, words[index], name))
                key = words[index + 1]
                if key == "NET":
                    net = words[index + 2]
                    index += 3
                elif key == "SPECIAL":
                    special = True
                    index += 2
                elif key == "PORT":
                    if shapes:
                        fail("%s: pin %s has shapes without a placement" % (where, name))
                    index += 2
                elif key == "LAYER":
                    at = index + 3
                    mask = None
                    while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        if words[at] == "MASK":
                            mask = words[at + 1]
                        at += 2
                    if words[at] != "(" or words[at + 3] != ")" or words[at + 4] != "(" or words[at + 7] != ")":
                        fail("%s: bad LAYER shape in pin %s" % (where, name))
                    values = [number(w, where) for w in (words[at + 1], words[at + 2], words[at + 5], words[at + 6])]
                    shapes.append((words[index + 2], mask, values))
                    index = at + 8
                elif key in ("PLACED", "FIXED", "COVER"):
                    if words[index + 2] != "(" or words[index + 5] != ")":
                        fail("%s: bad placement of pin %s" % (where, name))
                    moved = Placement(orient_matrix(words[index + 6], "%s: pin %s" % (where, name)),
                                      number(words[index + 3], where), number(words[index + 4], where))
                    for layer, mask, (x0, y0, x1, y1) in shapes:
                        ports.append((layer, mask) + moved.box(x0, y0, x1, y1))
                    shapes = []
                    index += 7
                elif key in ("DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") \
                        or key.startswith("ANTENNA"):
                    index += 2
                    while index < len(words) and words[index] not in ("+", ";"):
                        index += 1
                else:
                    fail("%s: %s in pin %s cannot be mapped" % (where, key, name))
            if shapes:
                fail("%s: pin %s has shapes without a placement" % (where, name))
            if net is None:
                fail("%s: pin %s names no net" % (where, name))
            self.pins[name] = (net, special, ports)

    def read_special_nets(self):
        self.special = {}
        self.special_order = []
        where = "%s: SPECIALNETS" % self.path
        for record in self.source.records("SPECIALNETS"):
            words = tokens_of(" ".join(record))
            name, connections, rest = split_connections(words, where)
            wiring, options = self.read_special_options(rest, "%s: net %s" % (where, name))
            self.special[name] = (connections, wiring, options)
            self.special_order.append(name)

    @staticmethod
    def read_special_options(words, where):
        wiring = []
        options = []
        index = 0
        while index < len(words) and words[index] != ";":
            if words[index] != "+":
                fail("%s: unread word '%s'" % (where, words[index]))
            key = words[index + 1]
            if key in SPECIAL_STATUS or key == "SHIELD":
                entry, index = parse_special_wiring(words, index + 1, where)
                wiring.append(entry)
            elif key == "RECT":
                at = index + 2
                if words[at + 1] != "(" or words[at + 4] != ")" or words[at + 5] != "(" or words[at + 8] != ")":
                    fail("%s: bad RECT" % where)
                values = [number(w, where) for w in (words[at + 2], words[at + 3], words[at + 6], words[at + 7])]
                wiring.append(("RECT", words[at], values))
                index = at + 9
            elif key == "POLYGON":
                layer = words[index + 2]
                points, index = parse_polygon_points(words, index + 3, where)
                wiring.append(("POLYGON", layer, points))
            elif key in ("USE", "SOURCE", "VOLTAGE", "WEIGHT", "ESTCAP", "PATTERN", "FIXEDBUMP", "PROPERTY"):
                end = index + 2
                while end < len(words) and words[end] not in ("+", ";"):
                    end += 1
                options.append(words[index:end])
                index = end
            else:
                fail("%s: option %s cannot be mapped" % (where, key))
        return wiring, options

    def read_nets(self):
        self.nets = {}
        self.net_order = []
        self.pin_net = {}
        where = "%s: NETS" % self.path
        for record in self.source.records("NETS"):
            words = tokens_of(" ".join(record))
            name, connections, rest = split_connections(words, where)
            pins = []
            cells = []
            for connection in connections:
                if connection[0] == "PIN":
                    pins.append(connection[1])
                    self.pin_net[connection[1]] = name
                elif connection[0] == "*":
                    fail("%s: wildcard connection in net %s cannot be mapped" % (where, name))
                else:
                    cells.append(connection)
            wiring = []
            options = []
            rule = None
            index = 0
            net_where = "%s: net %s" % (where, name)
            while index < len(rest) and rest[index] != ";":
                if rest[index] != "+":
                    fail("%s: unread word '%s'" % (net_where, rest[index]))
                key = rest[index + 1]
                if key in WIRE_STATUS:
                    entry, index = parse_regular_wiring(rest, index + 1, net_where)
                    wiring.append(entry)
                    continue
                if key not in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ESTCAP", "PATTERN",
                               "FIXEDBUMP", "FREQUENCY", "PROPERTY"):
                    fail("%s: option %s cannot be mapped" % (net_where, key))
                end = index + 2
                while end < len(rest) and rest[end] not in ("+", ";"):
                    end += 1
                if key == "NONDEFAULTRULE":
                    rule = rest[index + 2]
                options.append(rest[index:end])
                index = end
            self.nets[name] = (cells, pins, wiring, options, rule)
            self.net_order.append(name)
        for pin, (net, special, _) in self.pins.items():
            if special:
                if net not in self.special:
                    fail("%s: special pin %s names net %s, which is not in SPECIALNETS" % (self.path, pin, net))
            elif self.pin_net.get(pin) != net:
                fail("%s: pin %s names net %s, but NETS connects it to %s"
                     % (self.path, pin, net, self.pin_net.get(pin, "no net")))

    def check_vias(self, lef_vias):
        wires = [entry for _, _, wiring, _, _ in self.nets.values() for entry in wiring]
        wires += [entry for _, wiring, _ in self.special.values() for entry in wiring if entry[0] in SPECIAL_STATUS]
        self.used_vias = {(item[1], item[2]) for _, elements in wires for element in elements
                          for item in element[3] if item[0] == "V"}
        unknown = sorted({name for name, _ in self.used_vias if name not in self.vias and name not in lef_vias})
        if unknown:
            fail("%s: vias %s are defined neither in VIAS nor in the LEFs (give the technology LEF with --lef)"
                 % (self.path, " ".join(unknown[:5])))
        rules = {option[2] for _, _, _, options, _ in self.nets.values() for option in options
                 if option[1] == "NONDEFAULTRULE"}
        rules |= {entry[1] for _, _, wiring, _, _ in self.nets.values() for _, elements in wiring
                  for element in elements for entry in element[1] if entry[0] == "TAPERRULE"}
        unknown = sorted(rules - set(self.rules))
        if unknown:
            fail("%s: rules %s are not in NONDEFAULTRULES" % (self.path, " ".join(unknown)))

    def check_abstract(self, lef_path, master):
        for pin, shapes in self.lef_pins.items():
            if pin not in self.pins:
                fail("%s: pin %s of %s is not in %s" % (lef_path, pin, master, self.path))
            x0, y0 = self.die[0], self.die[1]
            placed = {(layer, a - x0, b - y0, c - x0, d - y0) for layer, _, a, b, c, d in self.pins[pin][2]}
            if not shapes <= placed and not self.pins[pin][1]:
                fail("%s: shapes of pin %s differ from those in %s" % (lef_path, pin, self.path))


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------
class Groups:
    def __init__(self):
        self.parent = {}

    def find(self, key):
        parent = self.parent.setdefault(key, key)
        if parent != key:
            parent = self.find(parent)
            self.parent[key] = parent
        return parent

    def join(self, first, second):
        a, b = self.find(first), self.find(second)
        if a != b:
            self.parent[b] = a


def format_words(words, indent="      "):
    lines = []
    current = []
    for index, word in enumerate(words):
        if current and (word == "NEW" or (word == "+" and index + 1 < len(words)
                                          and words[index + 1] not in ("SHAPE", "STYLE", "MASK"))):
            lines.append(indent + " ".join(current))
            current = []
        current.append(word)
    if current:
        lines.append(indent + " ".join(current))
    return lines


def connection_text(connections):
    return " ".join("( %s )" % " ".join(words) for words in connections)


def last_wiring_status(words):
    status = None
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words):
            status = words[index + 1] if words[index + 1] in WIRE_STATUS else None
    return status


def merge(args):
    lefs = args.lef
    if not lefs:
        lefs = ([os.environ["TECH_LEF"]] if os.environ.get("TECH_LEF") else []) + \
            os.environ.get("CELL_LEFS", "").split()
    top = DefFile(args.top, SECTION_ORDER, TOP_STATEMENTS)
    units_words = top.statement("UNITS")
    if not units_words or len(units_words) < 4:
        fail("%s: no UNITS DISTANCE MICRONS" % args.top)
    units = number(units_words[3], args.top)
    tile = Tile(args.tile, args.tile_lef, args.tile_master, lefs, units)
    tile_units = tile.source.statement("UNITS")
    if tile_units is None or tile_units[3] != units_words[3]:
        fail("%s: UNITS differ from the top's" % args.tile)
    for keyword, default in (("DIVIDERCHAR", '"/"'), ("BUSBITCHARS", '"[]"')):
        tile_value = (tile.source.statement(keyword) or [keyword, default])[1]
        top_value = (top.statement(keyword) or [keyword, default])[1]
        if tile_value != top_value:
            fail("%s: %s %s differs from the top's %s" % (args.tile, keyword, tile_value, top_value))
    divider = (top.statement("DIVIDERCHAR") or ["DIVIDERCHAR", '"/"'])[1].strip('"')

    # Tile copies in the top
    copies = []
    top_components = []
    names = set()
    for record in top.records("COMPONENTS"):
        words = tokens_of(" ".join(record))
        names.add(words[1])
        if words[2] != args.tile_master:
            top_components.append(("keep", record))
            continue
        where = "%s: component %s" % (args.top, words[1])
        place = None
        for index, word in enumerate(words):
            if word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                place = (number(words[index + 3], where), number(words[index + 4], where), words[index + 6])
            elif word == "+" and words[index + 1] == "UNPLACED":
                fail("%s: tile copy is not placed" % where)
        if place is None:
            fail("%s: tile copy has no placement" % where)
        placement = Placement.of_copy(place[2], place[0], place[1], tile.die, where)
        copies.append((words[1], placement))
        top_components.append(("copy", len(copies) - 1))
    if not copies:
        fail("%s: no component of master %s" % (args.top, args.tile_master))
    copy_index = {name: index for index, (name, _) in enumerate(copies)}
    prefixes = [name + divider for name, _ in copies]

    # Sections that may name components
    for section in ("BLOCKAGES", "GROUPS", "SCANCHAINS", "PINPROPERTIES", "FILLS", "SLOTS", "REGIONS"):
        for record in top.records(section):
            for word in tokens_of(" ".join(record)):
                hits = [name for name in copy_index if word == name or
                        (("*" in word or "?" in word) and fnmatch.fnmatchcase(name, word))]
                if hits:
                    fail("%s: %s names tile copy %s, which cannot be mapped" % (args.top, section, hits[0]))

    # Vias and rules
    top_vias = {}
    for record in top.records("VIAS"):
        words = tokens_of(" ".join(record))
        top_vias[words[1]] = " ".join(words)
    taken = tile.via_table.taken
    taken |= set(top_vias)
    via_names = {}
    new_vias = []
    for name, record in tile.vias.items():
        if name in top_vias:
            if top_vias[name] == tile.via_text[name]:
                continue
            new_name = name + "_" + args.tile_master
            while new_name in taken:
                new_name += "_"
            taken.add(new_name)
            via_names[name] = new_name
            record = [re.sub(r"^(\s*-\s+)\S+", lambda m: m.group(1) + new_name, record[0], count=1)] + record[1:]
        new_vias.append(record)
    top_rules = {}
    for record in top.records("NONDEFAULTRULES"):
        words = tokens_of(" ".join(record))
        top_rules[words[1]] = " ".join(words)
    rule_names = {}
    new_rules = []
    for name, record in tile.rules.items():
        if name in top_rules:
            if top_rules[name] == tile.rule_text[name]:
                continue
            new_name = name + "_" + args.tile_master
            while new_name in top_rules or new_name in tile.rules:
                new_name += "_"
            rule_names[name] = new_name
            record = [re.sub(r"^(\s*-\s+)\S+", lambda m: m.group(1) + new_name, record[0], count=1)] + record[1:]
        new_rules.append(record)
    tile.via_table.names = via_names
    writers = [Writer(placement, tile.via_table, rule_names) for _, placement in copies]
    for writer in writers:
        for name, orient in sorted(tile.used_vias, key=str):
            writer.via(name, orient)
    new_vias += tile.via_table.records
    tile.via_table.frozen = True

    # Top nets on tile pins
    copy_pattern = re.compile(r"\(\s+(%s)\s+(\S+)\s+\)" % "|".join(re.escape(name) for name, _ in copies))
    groups = Groups()
    top_nets = []
    top_net_names = set()
    touched = {}
    for record in top.records("NETS"):
        text = " ".join(record)
        name = record[0].split()[1]
        top_net_names.add(name)
        if not copy_pattern.search(text):
            top_nets.append((name, record, None))
            continue
        words = tokens_of(text)
        name, connections, rest = split_connections(words, "%s: NETS" % args.top)
        kept = []
        for connection in connections:
            if connection[0] not in copy_index:
                kept.append(connection)
                continue
            index, pin = copy_index[connection[0]], connection[1]
            if pin not in tile.pins:
                fail("%s: net %s connects pin %s of %s, which tile %s lacks"
                     % (args.top, name, pin, connection[0], args.tile))
            if tile.pins[pin][1]:
                fail("%s: net %s connects special pin %s of %s" % (args.top, name, pin, connection[0]))
            groups.join(("top", name), ("tile", index, tile.pins[pin][0]))
        rule = None
        for index, word in enumerate(rest):
            if word == "+" and index + 1 < len(rest) and rest[index + 1] == "NONDEFAULTRULE":
                rule = rest[index + 2]
        touched[name] = (kept, rest, rule)
        top_nets.append((name, record, touched[name]))

    members = {}
    for name, _, entry in top_nets:
        if entry is not None:
            members.setdefault(groups.find(("top", name)), []).append(("top", name))
    merged_tile = set()
    for index in range(len(copies)):
        for net in tile.net_order:
            key = ("tile", index, net)
            if key in groups.parent:
                members[groups.find(key)].append(key)
                merged_tile.add(key)
    for name in tile.net_order:
        for prefix in prefixes:
            if prefix + name in top_net_names:
                fail("%s: net %s%s exists already" % (args.top, prefix, name))
    for name, _, _, _ in tile.components:
        for prefix in prefixes:
            if prefix + name in names:
                fail("%s: component %s%s exists already" % (args.top, prefix, name))

    # Special nets of the top that tile supply pins join
    top_special = []
    special_target = {}
    for record in top.records("SPECIALNETS"):
        text = " ".join(record)
        name = record[0].split()[1]
        head = text.split("+", 1)[0]
        connections = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", head)
        top_special.append((name, record, connections))
        for component, pin in connections:
            if component in copy_index and not tile.pins.get(pin, (None, False))[1]:
                fail("%s: special net %s connects pin %s of %s, which tile %s lacks as a supply pin"
                     % (args.top, name, pin, component, args.tile))
        for pin, (net, special, _) in tile.pins.items():
            if not special:
                continue
            for index, (copy_name, _) in enumerate(copies):
                if (copy_name, pin) in connections or ("*", pin) in connections:
                    previous = special_target.get((index, net))
                    if previous not in (None, name):
                        fail("%s: tile net %s of %s joins both %s and %s"
                             % (args.top, net, copy_name, previous, name))
                    special_target[(index, net)] = name
    for (index, net), name in special_target.items():
        tile_use = [o for o in tile.special[net][2] if o[1] == "USE"]
        for top_name, record, _ in top_special:
            if top_name == name:
                top_use = re.search(r"\+\s+USE\s+(\S+)", " ".join(record))
                if tile_use and top_use and tile_use[0][2] != top_use.group(1):
                    fail("%s: tile net %s (USE %s) would join %s (USE %s)"
                         % (args.top, net, tile_use[0][2], name, top_use.group(1)))

    with open(args.output, "w") as out:
        write_flat(out, top, tile, copies, prefixes, writers, top_components, top_nets, members,
                   merged_tile, touched, top_special, special_target, new_vias, new_rules)
    return len(copies)


def pin_elements(tile, pins):
    """Tile pin shapes as wiring elements in tile coordinates."""
    # The pin shapes are kept as RECT wiring, so that the top wire landing
    # on a pin and the tile wire leaving it stay joined for extraction.
    elements = []
    for pin in pins:
        for layer, mask, x0, y0, x1, y1 in tile.pins[pin][2]:
            x, y = (x0 + x1) // 2, (y0 + y1) // 2
            rect = ("R", [x0 - x, y0 - y, x1 - x, y1 - y], mask)
            elements.append((layer, [], None, [("P", x, y, None, None), rect]))
    return elements


def tile_net_lines(tile, writer, net, merged_rule, out):
    """Wiring lines of one tile net in a copy; merged_rule is the net's rule when merged."""
    cells, pins, wiring, options, rule = tile.nets[net]

    # A merged net takes the top net's rule, so tile wires of another rule
    # name theirs on every element.
    taper = None
    if merged_rule is not False and merged_rule != rule:
        taper = "TAPER" if rule is None else "TAPERRULE %s" % writer.rule_names.get(rule, rule)
    for entry in wiring:
        writer.regular(entry, taper, out)
    shapes = pin_elements(tile, pins)
    if shapes:
        writer.regular(("ROUTED", shapes), taper, out)


def join_wiring(lines, status):
    """Continues the previous ROUTED statement where it can."""
    result = []
    for line in lines:
        if line.startswith("+ ROUTED ") and status == "ROUTED":
            line = "NEW " + line[len("+ ROUTED "):]
        elif line.startswith("+ "):
            status = line.split()[1]
        result.append("      " + line)
    return result


def write_flat(out, top, tile, copies, prefixes, writers, top_components, top_nets, members,
               merged_tile, touched, top_special, special_target, new_vias, new_rules):
    emitted = set()

    def section(name, header_count, body_lines):
        out.write("%s %d ;\n" % (name, header_count))
        for line in body_lines:
            out.write(line if line.endswith("\n") else line + "\n")
        out.write("END %s\n" % name)
        emitted.add(name)

    def missing_before(name):
        for earlier in SECTION_ORDER[:SECTION_ORDER.index(name) + 1]:
            if earlier in emitted or earlier in top.sections:
                continue
            if earlier == "VIAS" and new_vias:
                section("VIAS", len(new_vias), [line for record in new_vias for line in record])
            elif earlier == "NONDEFAULTRULES" and new_rules:
                section("NONDEFAULTRULES", len(new_rules), [line for record in new_rules for line in record])

    for kind, name, lines in top.parts:
        if kind == "statement":
            for line in lines:
                out.write(line)
            continue
        missing_before(name)
        header, body = top.sections[name]
        if name == "VIAS":
            section(name, len(list(top.records(name))) + len(new_vias),
                    body + [line for record in new_vias for line in record])
        elif name == "NONDEFAULTRULES":
            section(name, len(list(top.records(name))) + len(new_rules),
                    body + [line for record in new_rules for line in record])
        elif name == "COMPONENTS":
            write_components(out, tile, copies, prefixes, top_components)
            emitted.add(name)
        elif name == "SPECIALNETS":
            write_special_nets(out, tile, copies, prefixes, writers, top_special, special_target)
            emitted.add(name)
        elif name == "NETS":
            write_nets(out, tile, copies, prefixes, writers, top_nets, members, merged_tile, touched)
            emitted.add(name)
        else:
            out.write(header)
            for line in body:
                out.write(line)
            out.write("END %s\n" % name)
            emitted.add(name)
    if "SPECIALNETS" not in emitted and tile.special:
        fail("%s: no SPECIALNETS section for the tile's supply wires" % top.path)
    if "NETS" not in emitted:
        fail("%s: no NETS section for the tile's nets" % top.path)
    out.write("END DESIGN\n")


def write_components(out, tile, copies, prefixes, top_components):
    count = sum(1 for kind, _ in top_components if kind == "keep") + len(copies) * len(tile.components)
    out.write("COMPONENTS %d ;\n" % count)
    for kind, entry in top_components:
        if kind == "keep":
            for line in entry:
                out.write(line)
            continue
        placement = copies[entry][1]
        prefix = prefixes[entry]
        for name, master, options, place in tile.components:
            parts = ["    -", prefix + name, master]
            for option in options:
                if option is not None:
                    parts.append(option)
                    continue
                status, x, y, orient = place
                cell = ORIENTS[orient]
                width, height = tile.sizes[master]
                if cell[0] == 0:
                    width, height = height, width
                x0, y0, _, _ = placement.box(x, y, x + width, y + height)
                flat = ORIENT_OF[multiply(placement.matrix, cell)]
                parts.append("+ %s ( %d %d ) %s" % (status, x0, y0, flat))
            out.write(" ".join(parts) + " ;\n")
    out.write("END COMPONENTS\n")


def write_special_nets(out, tile, copies, prefixes, writers, top_special, special_target):
    joining = {}
    for (index, net), name in special_target.items():
        joining.setdefault(name, []).append((index, net))
    standalone = [(index, net) for index in range(len(copies)) for net in tile.special_order
                  if (index, net) not in special_target]
    copy_names = {name for name, _ in copies}
    out.write("SPECIALNETS %d ;\n" % (len(top_special) + len(standalone)))
    for name, record, connections in top_special:
        explicit = any(component in copy_names for component, _ in connections)
        if name not in joining and not explicit:
            for line in record:
                out.write(line)
            continue
        words = tokens_of(" ".join(record))
        _, kept, rest = split_connections(words, "top SPECIALNETS")
        kept = [connection for connection in kept if connection[0] not in copy_names]
        extra = []
        for index, net in sorted(joining.get(name, [])):
            for connection in tile.special[net][0]:
                if connection[0] == "PIN":
                    continue
                if connection[0] == "*":
                    if connection not in kept and connection not in extra:
                        extra.append(connection)
                else:
                    extra.append([prefixes[index] + connection[0]] + connection[1:])
        if rest and rest[-1] == ";":
            rest = rest[:-1]
        out.write("    - %s %s\n" % (name, connection_text(kept + extra)))
        for line in format_words(rest):
            out.write(line + "\n")
        lines = []
        for index, net in sorted(joining.get(name, [])):
            special_lines(tile, writers[index], net, lines)
        for line in lines:
            out.write("      " + line + "\n")
        out.write("      ;\n")
    for index, net in standalone:
        connections, wiring, options = tile.special[net]
        cells = []
        for connection in connections:
            if connection[0] == "PIN":
                continue
            if connection[0] == "*":
                fail("%s: special net %s of %s joins no top net, and its wildcard connection cannot be mapped"
                     % (tile.path, net, copies[index][0]))
            cells.append([prefixes[index] + connection[0]] + connection[1:])
        out.write("    - %s %s\n" % (prefixes[index] + net, connection_text(cells)))
        for option in options:
            out.write("      " + " ".join(option) + "\n")
        lines = []
        special_lines(tile, writers[index], net, lines)
        for line in lines:
            out.write("      " + line + "\n")
        out.write("      ;\n")
    out.write("END SPECIALNETS\n")


def special_lines(tile, writer, net, lines):
    _, wiring, _ = tile.special[net]
    for entry in wiring:
        if entry[0] == "RECT":
            x0, y0, x1, y1 = writer.placement.box(*entry[2])
            lines.append("+ RECT %s ( %d %d ) ( %d %d )" % (entry[1], x0, y0, x1, y1))
        elif entry[0] == "POLYGON":
            points = " ".join("( %d %d )" % writer.placement.point(x, y) for x, y in entry[2])
            lines.append("+ POLYGON %s %s" % (entry[1], points))
        else:
            writer.special(entry, lines)
    for pin, (pin_net, special, shapes) in tile.pins.items():
        if special and pin_net == net:
            for layer, mask, x0, y0, x1, y1 in shapes:
                if mask is not None:
                    fail("%s: MASK on supply pin %s cannot be mapped" % (tile.path, pin))
                box = writer.placement.box(x0, y0, x1, y1)
                lines.append("+ RECT %s ( %d %d ) ( %d %d )" % ((layer,) + box))


def write_nets(out, tile, copies, prefixes, writers, top_nets, members, merged_tile, touched):
    leaders = {}
    for key, group in members.items():
        tops = [entry for entry in group if entry[0] == "top"]
        leaders[tops[0][1]] = group
    count = len(top_nets) - sum(len([e for e in g if e[0] == "top"]) - 1 for g in members.values())
    count += len(copies) * len(tile.net_order) - len(merged_tile)
    out.write("NETS %d ;\n" % count)
    for name, record, entry in top_nets:
        if entry is None:
            for line in record:
                out.write(line)
            continue
        if name not in leaders:
            continue
        group = leaders[name]
        kept, rest, rule = touched[name]
        connections = list(kept)
        for member in group:
            if member[0] == "top" and member[1] != name:
                connections += touched[member[1]][0]
            elif member[0] == "tile":
                _, index, net = member
                connections += [[prefixes[index] + c[0]] + c[1:] for c in tile.nets[net][0]]
        if rest and rest[-1] == ";":
            rest = rest[:-1]
        out.write("    - %s %s\n" % (name, connection_text(connections)))
        for line in format_words(rest):
            out.write(line + "\n")
        lines = []
        for member in group:
            if member[0] == "top" and member[1] != name:
                other_rest = touched[member[1]][1]
                other_rule = touched[member[1]][2]
                identity = Writer(Placement(ORIENTS["N"], 0, 0), None, {})
                index = 0
                while index < len(other_rest):
                    if other_rest[index] == "+" and other_rest[index + 1] in WIRE_STATUS:
                        wiring, index = parse_regular_wiring(other_rest, index + 1, "net %s" % member[1])
                        taper = None
                        if other_rule != rule:
                            taper = "TAPER" if other_rule is None else "TAPERRULE %s" % other_rule
                        identity.regular(wiring, taper, lines)
                    else:
                        index += 1
            elif member[0] == "tile":
                _, index, net = member
                tile_net_lines(tile, writers[index], net, rule, lines)
        for line in join_wiring(lines, last_wiring_status(rest)):
            out.write(line + "\n")
        out.write("      ;\n")
    for index in range(len(copies)):
        prefix = prefixes[index]
        writer = writers[index]
        for net in tile.net_order:
            if ("tile", index, net) in merged_tile:
                continue
            cells, pins, wiring, options, rule = tile.nets[net]
            out.write("    - %s %s\n" % (prefix + net, connection_text([[prefix + c[0]] + c[1:] for c in cells])))
            parts = []
            for option in options:
                if option[1] == "NONDEFAULTRULE":
                    option = option[:2] + [writer.rule_names.get(option[2], option[2])] + option[3:]
                parts.append(" ".join(option))
            if parts:
                out.write("      " + " ".join(parts) + "\n")
            lines = []
            tile_net_lines(tile, writer, net, False, lines)
            for line in join_wiring(lines, None):
                out.write(line + "\n")
            out.write("      ;\n")
    out.write("END NETS\n")


def main(argv):
    parser = argparse.ArgumentParser(description="Flat routed DEF of the top and its tiles")
    parser.add_argument("--top", required=True, help="routed DEF of the top")
    parser.add_argument("--tile", required=True, help="routed DEF of the tile")
    parser.add_argument("--tile-lef", required=True, help="LEF abstract of the tile")
    parser.add_argument("--tile-master", required=True, help="master name of the tile in the top")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with cell sizes and vias (default $TECH_LEF $CELL_LEFS)")
    parser.add_argument("-o", "--output", required=True, help="flat DEF to write")
    args = parser.parse_args(argv[1:])
    try:
        count = merge(args)
    except (DefError, OSError, UnicodeDecodeError, IndexError, KeyError, ValueError) as error:
        try:
            os.remove(args.output)
        except OSError:
            pass
        if isinstance(error, DefError):
            sys.exit("flat_def: %s" % error)
        sys.exit("flat_def: unreadable input (%s: %s)" % (type(error).__name__, error))
    print("flat_def: %d copies of %s merged into %s" % (count, args.tile_master, args.output))


if __name__ == "__main__":
    main(sys.argv)
