#!/usr/bin/env python3
# ============================================================================
# check_spares.py   Spare-cell clusters and revision pairs of a layout
# ============================================================================

import argparse
import collections
import fnmatch
import os
import re
import sys

SPARE = re.compile(r"spare_c(\d\d)_(?:(tiehi|tielo)|([a-z0-9]+)_(\d+))$")
TIE_NET = re.compile(r"spare_c\d\d_(hi|lo)$")
DRIVE = re.compile(r"x[0-9p]+f?_ASAP7_75t_[A-Z]+$")
OUTSIDE = ("FILLER", "TAPCELL", "DECAP", "fakeram", "dss_tile")
TIES = (("tiehi", "TIEHI", "H", "hi"), ("tielo", "TIELO", "L", "lo"))
REVISION_GROUP = "u_regs.u_ahb.u_revision"
REVISION = REVISION_GROUP + ".g_bit[%d].%s"
REVISION_BITS = 8
GENERATOR = "scripts/check_spares.py"

SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
            "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS", "STYLES"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
              "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "EEQMASTER", "MASKSHIFT", "HALO", "ROUTEHALO", "PROPERTY",
                     "GENERATE", "FOREIGN"}

Component = collections.namedtuple("Component", "name master status x y orient region")


class CheckError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print("FAIL spares: cannot run: %s" % message)
        sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def kind_of(master):
    return DRIVE.sub("", master).lower()


def short(master):
    return master.split("_ASAP7")[0]


def mix_text(counts):
    return ", ".join(kind if count == 1 else "%d %s" % (count, kind) for kind, count in counts.items())


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lefs(paths):
    cells = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name, pin = words[1], None
                    cells[name] = {"size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    cells[name]["pins"][pin] = {}
                elif words[0] in ("DIRECTION", "USE") and pin is not None:
                    cells[name]["pins"][pin][words[0]] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = pin = None
    return cells


def pins_of(cells, master, direction):
    if master not in cells:
        raise CheckError("master %s is in no LEF read" % master)
    return sorted(pin for pin, info in cells[master]["pins"].items()
                  if info.get("DIRECTION") == direction and info.get("USE") not in ("POWER", "GROUND"))


def size_of(cells, component, dbu):
    size = cells.get(component.master, {}).get("size")
    if size is None:
        raise CheckError("master %s has no SIZE in the LEFs read" % component.master)
    width, height = round(size[0] * dbu), round(size[1] * dbu)
    return (height, width) if component.orient in ("E", "W", "FE", "FW") else (width, height)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def routes_start(words):
    depth = 0
    for index, word in enumerate(words):
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        elif word == "+" and depth == 0:
            return index
    return None


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        self.fences = {}
        self.fence_patterns = []
        self.read()

    def error(self, line, message):
        raise CheckError("%s:%d: %s" % (self.path, line, message))

    def read(self):
        ended = False
        with open(self.path) as handle:
            lines = enumerate(handle, 1)
            for number, line in lines:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if ended:
                    self.error(number, "text after END DESIGN")
                if words == ["END", "DESIGN"]:
                    ended = True
                elif words[0] in SECTIONS:
                    self.section(lines, number, words)
                elif words[0] in STATEMENTS:
                    while words[-1] != ";":
                        number, line = next(lines, (number, None))
                        if line is None:
                            self.error(number, "statement without ';' at the end of the file")
                        words += line.split() or [""]
                    if words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[0] == "UNITS":
                        self.dbu = int(words[3])
                else:
                    self.error(number, "unknown statement '%s'" % words[0])
        if not ended:
            raise CheckError("%s: no END DESIGN, the file is cut short" % self.path)
        for needed, value in (("UNITS", self.dbu), ("COMPONENTS", self.components), ("NETS", self.nets)):
            if not value:
                raise CheckError("%s: no %s" % (self.path, needed))

    def section(self, lines, start, first):
        name = first[0]
        handler = {"COMPONENTS": self.component, "NETS": self.net, "GROUPS": self.group}.get(name)
        stated = int(first[1]) if len(first) > 2 and first[1].isdigit() else None
        count = 0
        statement = None
        skipping = False
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words == ["END", name]:
                if statement is not None:
                    self.error(statement[0], "statement without ';'")
                if handler and stated is not None and count != stated:
                    self.error(start, "%s says %d, %d found" % (name, stated, count))
                return
            if handler is None:
                continue
            while words:
                if statement is None:
                    if words[0] != "-":
                        self.error(number, "'%s' where a statement should start with '-'" % words[0])
                    statement, skipping = (number, []), False
                if ";" in words:
                    end = words.index(";")
                    if not skipping:
                        statement[1].extend(words[:end])
                    handler(*statement)
                    count += 1
                    statement = None
                    words = words[end + 1:]
                    continue
                if not skipping:
                    statement[1].extend(words)
                    # Wires of a routed net are not read, only their end found.
                    if name == "NETS":
                        cut = routes_start(statement[1])
                        if cut is not None:
                            del statement[1][cut + 1:]
                            skipping = True
                words = []
        self.error(start, "no END %s" % name)

    def component(self, line, words):
        if len(words) < 3:
            self.error(line, "component without a master")
        name, master = unescape(words[1]), words[2]
        status, x, y, orient, region = "UNPLACED", None, None, None, None
        index = 3
        try:
            while index < len(words):
                if words[index] != "+":
                    self.error(line, "unexpected '%s' in component %s" % (words[index], name))
                key = words[index + 1]
                if key in ("PLACED", "FIXED", "COVER"):
                    if words[index + 2] != "(" or words[index + 5] != ")":
                        self.error(line, "component %s has no point after %s" % (name, key))
                    status, x, y, orient = key, int(words[index + 3]), int(words[index + 4]), words[index + 6]
                    index += 7
                elif key == "UNPLACED":
                    status = key
                    index += 2
                elif key == "REGION":
                    region = words[index + 2]
                    index += 3
                elif key in COMPONENT_OPTIONS:
                    index += 2
                    while index < len(words) and words[index] != "+":
                        index += 1
                else:
                    self.error(line, "unknown option '%s' in component %s" % (key, name))
        except (IndexError, ValueError):
            self.error(line, "component %s is cut short or has a bad number" % name)
        if name in self.components:
            self.error(line, "component %s given twice" % name)
        self.components[name] = Component(name, master, status, x, y, orient, region)

    def net(self, line, words):
        if len(words) < 2:
            self.error(line, "net without a name")
        name = unescape(words[1])
        pins = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "MUSTJOIN":
                index += 1
                continue
            try:
                close = words.index(")", index)
            except ValueError:
                close = -1
            if words[index] != "(" or close < index:
                self.error(line, "unexpected '%s' in net %s" % (words[index], name))
            inner = words[index + 1:close]
            if len(inner) < 2 or len(inner) > 2 and inner[2] != "+":
                self.error(line, "bad connection ( %s ) in net %s" % (" ".join(inner), name))
            pin = (unescape(inner[0]), inner[1])
            pins.append(pin)
            self.pin_net[pin] = name
            index = close + 1
        if name in self.nets:
            self.error(line, "net %s given twice" % name)
        self.nets[name] = pins

    def group(self, line, words):
        if len(words) < 2:
            self.error(line, "group without a name")
        members = []
        index = 2
        while index < len(words) and words[index] != "+":
            members.append(unescape(words[index]))
            index += 1
        fence = words[1]
        for option in range(index, len(words) - 2):
            if words[option] == "+" and words[option + 1] == "REGION":
                fence = words[option + 2]
        for member in members:
            if "*" in member or "?" in member:
                self.fence_patterns.append((member, fence))
            else:
                self.fences[member] = fence

    def fence(self, component):
        if component.region:
            return component.region
        if component.name in self.fences:
            return self.fences[component.name]
        for pattern, fence in self.fence_patterns:
            if fnmatch.fnmatchcase(component.name, pattern):
                return fence
        return None

    def loads(self, component, pin):
        net = self.pin_net.get((component.name, pin))
        return net, [other for other in self.nets.get(net, []) if other != (component.name, pin)]


# Root of a clock net, followed back through single-input cells to a port
# or to the first net whose driver is a gate, flop or macro
def clock_root(layout, cells, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        pins = layout.nets.get(net, [])
        drivers = [(inst, pin) for inst, pin in pins if inst != "PIN" and inst in layout.components and
                   cells.get(layout.components[inst].master, {}).get("pins", {}).get(pin, {})
                   .get("DIRECTION") == "OUTPUT"]
        if not drivers:
            ports = [pin for inst, pin in pins if inst == "PIN"]
            return ports[0] if len(ports) == 1 else net
        if len(drivers) > 1:
            return net
        inst = drivers[0][0]
        master = layout.components[inst].master
        inputs = pins_of(cells, master, "INPUT") if master in cells else []
        if len(inputs) != 1 or (inst, inputs[0]) not in layout.pin_net:
            return net
        net = layout.pin_net[(inst, inputs[0])]
    return net


# ----------------------------------------------------------------------------
# Distance
# ----------------------------------------------------------------------------
# Largest distance (x plus y) from any cell to the nearest of the spares.
# Cells are binned, and for each bin only the spares that can be nearest to
# some point of it are tried, to keep the top's few hundred thousand cells quick.
def farthest(bins, spares):
    worst = (-1, None, None)
    for (x_low, y_low, x_high, y_high), members in bins:
        reach = min(max(abs(x - x_low), abs(x - x_high)) + max(abs(y - y_low), abs(y - y_high))
                    for x, y, name in spares)
        near = [spare for spare in spares if max(0, x_low - spare[0], spare[0] - x_high) +
                max(0, y_low - spare[1], spare[1] - y_high) <= reach]
        for x, y, cell in members:
            best = None
            for spare_x, spare_y, spare in near:
                distance = abs(x - spare_x) + abs(y - spare_y)
                if best is None or distance < best[0]:
                    best = (distance, spare)
            if best[0] > worst[0]:
                worst = (best[0], cell, best[1])
    return worst


def make_bins(logic, pitch):
    groups = collections.defaultdict(list)
    for component in logic:
        groups[(component.x // pitch, component.y // pitch)].append((component.x, component.y, component.name))
    bins = []
    for members in groups.values():
        xs = [member[0] for member in members]
        ys = [member[1] for member in members]
        bins.append(((min(xs), min(ys), max(xs), max(ys)), members))
    return bins


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def table(header, rows, indent=""):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    text = []
    for row in [header] + rows:
        text.append((indent + "  ".join(str(value).ljust(width) for value, width in zip(row, widths))).rstrip())
    return text


def check(layout, cells, options, fence_layout):
    dbu = layout.dbu
    report = ["Spare check of %s, %s" % (layout.design, layout.path), ""]
    problems = []
    clusters = collections.defaultdict(list)
    ties = collections.defaultdict(dict)
    logic = []
    unplaced = 0

    # Cells by role
    for component in layout.components.values():
        match = SPARE.match(component.name)
        if match:
            index = int(match.group(1))
            if match.group(2):
                ties[index][match.group(2)] = component
            elif kind_of(component.master) != match.group(3):
                problems.append("spare %s is a %s, not of its name's kind" % (component.name, component.master))
            else:
                clusters[index].append(component)
        elif component.name.startswith("spare_"):
            problems.append("cell %s is named as a spare but not as a cluster's cell" % component.name)
        elif component.master.startswith(OUTSIDE):
            continue
        elif component.status in ("PLACED", "FIXED"):
            logic.append(component)
        else:
            unplaced += 1

    # Clusters and their mix
    found = sorted(set(clusters) | set(ties))
    missing = [index for index in range(options.clusters) if index not in found]
    extra = [index for index in found if index >= options.clusters]
    if missing:
        problems.append("%d of %d clusters missing: %s" % (len(missing), options.clusters,
                                                           " ".join("c%02d" % index for index in missing)))
    for index in extra:
        problems.append("cluster c%02d is beyond the %d expected" % (index, options.clusters))
    if options.mix is not None:
        expected = collections.Counter(short(master) for master in options.mix.split())
        if not expected:
            problems.append("the expected mix names no master")
    else:
        expected = collections.Counter()
        for members in clusters.values():
            expected |= collections.Counter(short(component.master) for component in members)
    kinds = collections.Counter()
    for master, count in expected.items():
        kinds[kind_of(master + "_ASAP7_75t_L")] += count
    for members in clusters.values():
        for component in members:
            kinds.setdefault(kind_of(component.master), 1)
    if not kinds:
        problems.append("no spare cell found and no mix given, so no kind to check")

    # Spares that an ECO wired into the logic keep their cluster and place,
    # and each must have left its ties or driven a load.
    in_use = set(options.in_use)
    known = {component.name for members in clusters.values() for component in members}
    known |= {tie.name for sides in ties.values() for tie in sides.values()}
    for name in sorted(in_use - known):
        problems.append("spare %s is listed in use but is not a cluster's cell" % name)

    # Ties, inputs, outputs and places
    counts = collections.Counter()
    places = {}
    for index in found:
        prefix = "spare_c%02d" % index
        members = sorted(clusters[index], key=lambda component: component.name)
        have = collections.Counter(short(component.master) for component in members)
        cluster_kinds = collections.Counter({kind: 0 for kind in kinds})
        cluster_kinds.update(kind_of(component.master) for component in members)
        cluster_kinds = {kind: count for kind, count in cluster_kinds.items() if count}
        for master in sorted(expected - have):
            problems.append("cluster c%02d lacks %s" % (index, master))
        for side, master, pin, suffix in TIES:
            tie = ties[index].get(side)
            if tie is None:
                problems.append("cluster c%02d has no %s" % (index, side))
                continue
            members.append(tie)
            net = layout.pin_net.get((tie.name, pin))
            if not tie.master.startswith(master):
                problems.append("%s is a %s, not a %s" % (tie.name, tie.master, master))
            elif net != "%s_%s" % (prefix, suffix):
                problems.append("%s %s is on %s, not on %s_%s" % (tie.name, pin, net, prefix, suffix))
        clock = set()
        for component in members:
            counts["cells"] += 1
            if component.status == "FIXED":
                counts["fixed"] += 1
            else:
                problems.append("%s is %s, not FIXED" % (component.name, component.status))
            if component.name in (prefix + "_tiehi", prefix + "_tielo"):
                if component.name in in_use:
                    counts["in use"] += 1
                continue
            kind = kind_of(component.master)
            if component.name in in_use:
                counts["in use"] += 1
                inputs = [layout.pin_net.get((component.name, pin)) for pin in pins_of(cells, component.master, "INPUT")]
                loaded = any(layout.loads(component, pin)[1] for pin in pins_of(cells, component.master, "OUTPUT"))
                if all(net is not None and TIE_NET.match(net) for net in inputs) and not loaded:
                    problems.append("spare %s is listed in use but all its inputs are tied and its output open" %
                                    component.name)
                continue
            for pin in pins_of(cells, component.master, "INPUT"):
                net = layout.pin_net.get((component.name, pin))
                if pin == "CLK" and kind != "icg":
                    counts["clocks"] += 1
                    if net is None or TIE_NET.match(net):
                        problems.append("flop %s CLK is on %s, not on a clock tree" % (component.name, net))
                    else:
                        counts["clocked"] += 1
                        clock.add(clock_root(layout, cells, net))
                    continue
                wanted = [prefix + "_lo"] if pin == "CLK" else [prefix + "_hi", prefix + "_lo"]
                counts["inputs"] += 1
                if net in wanted:
                    counts["tied " + net[-2:]] += 1
                else:
                    problems.append("input %s %s is on %s, not on %s" % (component.name, pin, net,
                                                                        " or ".join(wanted)))
            for pin in pins_of(cells, component.master, "OUTPUT"):
                counts["outputs"] += 1
                net, others = layout.loads(component, pin)
                if others:
                    problems.append("loaded output %s %s: net %s has %d other pin(s), first %s %s" % (
                        component.name, pin, net, len(others), *others[0]))
                else:
                    counts["open"] += 1
        boxes = []
        for component in members:
            if component.x is not None:
                width, height = size_of(cells, component, dbu)
                boxes.append((component.x, component.y, component.x + width, component.y + height))
        fences = {fence_layout.fence(fence_layout.components.get(component.name, component))
                  for component in members} - {None}
        places[index] = {
            "box": (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes),
                    max(box[3] for box in boxes)) if boxes else None,
            "clock": " ".join(sorted(clock)) or "none",
            "fence": " ".join(sorted(fences)) or "none",
            "mix": mix_text(cluster_kinds),
        }

    report.append("Clusters: %d found, %d expected. Each is to hold %s." % (
        len(found), options.clusters,
        "%s (%s)" % (mix_text(kinds), " ".join(expected)) if kinds else "no known mix"))
    report.append("")
    rows = []
    for index, place in places.items():
        box = place["box"]
        where = "%.3f %.3f to %.3f %.3f" % tuple(value / dbu for value in box) if box else "not placed"
        rows.append(("c%02d" % index, where, place["clock"], place["fence"], place["mix"]))
    report += table(("cluster", "place (um)", "clock", "fence", "mix"), rows, "  ")
    report.append("")
    report.append("Fences are taken from %s." % fence_layout.path)
    report.append("")

    # Distances
    report.append("Distance from a placed logic cell to the nearest spare of each kind, from origin to "
                  "origin (bound %g um, %d logic cells)" % (options.bound, len(logic)))
    report.append("")
    if not logic:
        problems.append("no placed logic cell to measure from")
    if unplaced:
        problems.append("%d logic cells are not placed" % unplaced)
    bins = make_bins(logic, 10 * dbu)
    rows = []
    for kind in kinds:
        spares = [(component.x, component.y, component.name) for members in clusters.values()
                  for component in members if kind_of(component.master) == kind and component.x is not None
                  and component.name not in in_use]
        if not spares:
            problems.append("distance %s: no placed spare of this kind to measure to" % kind)
            rows.append((kind, 0, "-", "-", "-"))
            continue
        if not logic:
            continue
        distance, cell, spare = farthest(bins, spares)
        rows.append((kind, len(spares), "%.3f" % (distance / dbu), cell, spare))
        if distance > options.bound * dbu:
            problems.append("distance %s: %s lies %.3f um from the nearest, %s, over the bound of %g um" % (
                kind, cell, distance / dbu, spare, options.bound))
    report += table(("kind", "spares", "farthest (um)", "logic cell", "nearest spare"), rows, "  ")
    report.append("")

    # Pins and places
    report.append("Pins and places")
    report.append("")
    report += table(("what", "good", "of"), [
        ("inputs tied in their own cluster (hi %d, lo %d)" % (counts["tied hi"], counts["tied lo"]),
         counts["tied hi"] + counts["tied lo"], counts["inputs"]),
        ("flop clocks on a clock tree", counts["clocked"], counts["clocks"]),
        ("outputs open", counts["open"], counts["outputs"]),
        ("spares and ties fixed", counts["fixed"], counts["cells"]),
        ("spares and ties in use, as listed", counts["in use"], len(in_use)),
    ], "  ")
    report.append("")

    revision = revision_group(layout, cells, report, problems) if options.revision else None
    return report, problems, places, kinds, expected, revision


def revision_group(layout, cells, report, problems):
    rows = []
    bits = {}
    for bit in range(REVISION_BITS):
        pair = {}
        for side, master, pin in (("u_high", "TIEHI", "H"), ("u_low", "TIELO", "L")):
            component = layout.components.get(REVISION % (bit, side))
            if component is None:
                problems.append("revision bit %d lacks its %s" % (bit, side))
                continue
            if not component.master.startswith(master):
                problems.append("revision bit %d: %s is a %s, not a %s" % (bit, side, component.master, master))
            if component.status != "FIXED":
                problems.append("revision bit %d: %s is %s, not FIXED" % (bit, side, component.status))
            pair[side] = (component, pin)
        where = {side: "%.3f %.3f" % (component.x / layout.dbu, component.y / layout.dbu)
                 if component.x is not None else "not placed" for side, (component, pin) in pair.items()}
        wired, net, gap = "-", "-", "-"
        if len(pair) == 2:
            loaded = [(side, layout.loads(component, pin)[0]) for side, (component, pin) in pair.items()
                      if layout.loads(component, pin)[1]]
            if len(loaded) == 1:
                wired, net = loaded[0]
                bits[bit] = wired == "u_high"
            else:
                problems.append("revision bit %d: %d cells of the pair drive loads, not exactly one" % (
                    bit, len(loaded)))
            high, low = pair["u_high"][0], pair["u_low"][0]
            if high.x is None or low.x is None:
                problems.append("revision bit %d: the pair is not placed" % bit)
            else:
                left, right = sorted((high, low), key=lambda component: component.x)
                left_width = size_of(cells, left, layout.dbu)[0]
                widest = max(size_of(cells, high, layout.dbu)[0], size_of(cells, low, layout.dbu)[0])
                space = right.x - left.x - left_width
                gap = "%.3f" % (space / layout.dbu)
                if left.y != right.y or space < 0 or space > widest:
                    problems.append("revision bit %d: the pair is not side by side (high at %s, low at %s)" % (
                        bit, where["u_high"], where["u_low"]))
        rows.append((bit, wired, net, where.get("u_high", "missing"), where.get("u_low", "missing"), gap))
    value = sum(high << bit for bit, high in bits.items())
    shown = "0x%02X" % value if len(bits) == REVISION_BITS else "not known"
    report.append("Revision group %s, value %s" % (REVISION_GROUP, shown))
    report.append("")
    report += table(("bit", "wired to", "net", "u_high (um)", "u_low (um)", "gap (um)"), rows, "  ")
    report.append("")
    return shown


# ----------------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------------
def write_map(path, layout, places, kinds, expected, revision):
    rows = []
    for index, place in places.items():
        box = place["box"]
        where = "(%.3f, %.3f) to (%.3f, %.3f)" % tuple(value / layout.dbu for value in box) if box else "not placed"
        rows.append(("c%02d" % index, where, place["clock"], place["fence"], place["mix"]))
    header = ("Cluster", "Place (um)", "Clock", "Fence", "Mix")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Generated by %s from %s." % (GENERATOR, layout.path), "",
             "Level %s holds %d spare-cell clusters, each of %s (%s) with a tie-high and a tie-low of its own."
             % (layout.design, len(places), mix_text(kinds), ", ".join(expected)), "",
             rule]
    lines.append("  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    if revision is not None:
        lines += ["", "The revision group's wiring gives the value %s." % revision]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = Parser(description="Spare-cell clusters and revision pairs of a level's DEF.")
    parser.add_argument("def_path", metavar="DEF", help="placed or routed DEF of the level")
    parser.add_argument("--clusters", type=int, required=True, help="number of clusters expected")
    parser.add_argument("--bound", type=float, required=True, help="largest distance to a spare, um")
    parser.add_argument("--mix", help="masters of each cluster, space-separated (default: union of clusters)")
    parser.add_argument("--revision", action="store_true", help="check the revision group's tie pairs")
    parser.add_argument("--fences", help="DEF of the level whose groups give the fences (default: DEF)")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF (default: $CELL_LEFS)")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--map", help="spare map in reStructuredText, written when the check passes")
    parser.add_argument("--in-use", help="file naming the spares that an ECO wired into the logic, one a line")
    options = parser.parse_args()

    report, problems = ["Spare check of %s" % options.def_path], []
    try:
        lefs = options.lef or os.environ.get("CELL_LEFS", "").split()
        if not lefs:
            raise CheckError("no cell LEF: give --lef or set CELL_LEFS")
        cells = read_lefs(lefs)
        if options.in_use:
            with open(options.in_use) as handle:
                options.in_use = [line.strip() for line in handle if line.strip()]
        else:
            options.in_use = []
        layout = Layout(options.def_path)
        fence_layout = Layout(options.fences) if options.fences else layout
        report, problems, places, kinds, expected, revision = check(layout, cells, options, fence_layout)
        if options.map and not problems:
            write_map(options.map, layout, places, kinds, expected, revision)
            report += ["Spare map: %s" % options.map, ""]
    except (CheckError, OSError) as error:
        problems.append("cannot run: %s" % error)
    except Exception as error:
        problems.append("cannot run: %s: %s" % (type(error).__name__, error))

    # A failed layout leaves no map, so that no old one is handed off.
    if options.map and problems and os.path.exists(options.map):
        os.remove(options.map)
        report += ["Spare map: %s removed, as the check failed" % options.map, ""]
    report += ["FAIL spares: %s" % problem for problem in problems]
    if problems:
        report.append("SPARE CHECK FAIL (%d problem%s)" % (len(problems), "s"[:len(problems) > 1]))
    else:
        report.append("SPARE CHECK PASS")
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
