#!/usr/bin/env python3
"""Lengths by layer of named routed nets, and what they run over.

Usage: net_routes.py [--top-def DEF --lef LEF...] [--tile-def DEF] --report NETS

Reads the nets that a nets report of crosstalk_timing.tcl lists, finds the
routed wires of each in the DEF of its level (a name under u_tile_N/ in the
tile's), and prints its total
length, its length on each layer and the length that runs over each
hardened block or macro (by instance and master, from the LEFs' sizes); the
rest is over standard cells or channels. A net that is not in the DEF, or
has no routed wire, is an error.
"""
import argparse
import re
import sys


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def normal(name):
    return name.replace("\\", "")


def read_def(path, wanted, sizes):
    units = 1000.0
    blocks = []
    routes = {}
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) >= 2:
                section = words[0]
            elif words[0] == "END" and len(words) >= 2 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                text = words
                if words[-1] != ";":
                    current = "component"
                    continue
                add_component(text, sizes, units, blocks)
            elif section == "COMPONENTS" and current == "component":
                text += words
                if words[-1] == ";":
                    current = None
                    add_component(text, sizes, units, blocks)
            elif section == "NETS":
                if words[0] == "-":
                    current = normal(words[1]) if normal(words[1]) in wanted else None
                    if current is not None:
                        routes[current] = []
                    text = words[2:]
                elif current is not None:
                    text = words
                else:
                    continue
                if current is not None:
                    routes[current].append(" ".join(text))
                if words[-1] == ";":
                    current = None
    return units, blocks, routes


def add_component(words, sizes, units, blocks):
    name, master = words[1], words[2]
    if master not in sizes:
        return
    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
    if not match:
        return
    x, y, orient = float(match.group(1)) / units, float(match.group(2)) / units, match.group(3)
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    blocks.append((normal(name), master, x, y, x + width, y + height))


def segments(text, units):
    """Axis-aligned segments (layer, x0, y0, x1, y1) in microns."""
    result = []
    start = re.search(r"\+ (?:ROUTED|FIXED|COVER)\b", text)
    if not start:
        return result
    text = re.sub(r"\+ (?:USE|SOURCE|WEIGHT|NONDEFAULTRULE|SHAPE)\s+\S+", " ", text[start.start():])
    for part in re.split(r"\+?\s*\b(?:ROUTED|NEW|FIXED|COVER)\b", text)[1:]:
        words = part.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        if layer == "+":
            continue
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                previous = points[-1] if points else (0.0, 0.0)
                px = previous[0] if x == "*" else float(x) / units
                py = previous[1] if y == "*" else float(y) / units
                points.append((px, py))
                index += 3
                while index < len(words) and words[index] != ")":
                    index += 1
            index += 1
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            result.append((layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
    return result


def overlap(segment, block):
    _, x0, y0, x1, y1 = segment
    _, _, bx0, by0, bx1, by1 = block
    if x0 == x1:
        if not (bx0 <= x0 <= bx1):
            return 0.0
        return max(0.0, min(y1, by1) - max(y0, by0))
    if not (by0 <= y0 <= by1):
        return 0.0
    return max(0.0, min(x1, bx1) - max(x0, bx0))


def describe(def_path, lefs, nets):
    units, blocks, routes = read_def(def_path, set(nets), macro_sizes(lefs))
    missing = [net for net in nets if not routes.get(net)]
    if missing:
        sys.exit("net_routes: no routed wire in %s for %s" % (def_path, ", ".join(missing)))
    lines = {}
    for net in nets:
        parts = segments(" ".join(routes[net]), units)
        if not parts:
            sys.exit("net_routes: no routed wire in %s for %s" % (def_path, net))
        by_layer = {}
        over = {}
        for segment in parts:
            length = (segment[3] - segment[1]) + (segment[4] - segment[2])
            by_layer[segment[0]] = by_layer.get(segment[0], 0.0) + length
            for block in blocks:
                covered = overlap(segment, block)
                if covered > 0:
                    key = "%s (%s)" % (block[0], block[1])
                    over[key] = over.get(key, 0.0) + covered
        total = sum(by_layer.values())
        open_length = total - sum(over.values())
        layers = " ".join("%s %.1f" % (layer, by_layer[layer]) for layer in sorted(by_layer))
        blocks_text = ", ".join("%s %.1f" % (key, over[key])
                                for key in sorted(over, key=over.get, reverse=True))
        lines[net] = "%.1f um | %s | over: %s%scells and channels %.1f" % (
            total, layers, blocks_text, "; " if blocks_text else "", open_length)
    return lines


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-def", help="routed DEF of the top")
    parser.add_argument("--tile-def", help="routed DEF of the tile")
    parser.add_argument("--lef", action="append", default=[], help="LEF with macro sizes")
    parser.add_argument("--report", required=True, help="nets report of crosstalk_timing.tcl")
    args = parser.parse_args(argv[1:])
    rows = []
    with open(args.report) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("net "):
                continue
            words = line.split()
            if len(words) < 5:
                sys.exit("net_routes: unread line in %s: %s" % (args.report, line.rstrip()))
            rows.append(words)
    top_nets, tile_nets = [], []
    for words in rows:
        name = normal(words[0])
        match = re.match(r"^u_tile_[0-7]/(.*)$", name)
        if match or not args.top_def:
            tile_nets.append(match.group(1) if match else name)
        else:
            top_nets.append(name)
    found = {}
    if top_nets:
        found.update({("top", k): v for k, v in describe(args.top_def, args.lef, top_nets).items()})
    if tile_nets:
        if not args.tile_def:
            sys.exit("net_routes: tile nets listed but no tile DEF given")
        found.update({("tile", k): v for k, v in describe(args.tile_def, [], tile_nets).items()})
    print("%-60s %8s  %s" % ("net", "delta", "length | layers (um) | runs over (um)"))
    for words in rows:
        name = normal(words[0])
        match = re.match(r"^u_tile_[0-7]/(.*)$", name)
        if match or not args.top_def:
            key = ("tile", match.group(1) if match else name)
        else:
            key = ("top", name)
        print("%-60s %8s  %s" % (words[0], words[1], found[key]))


if __name__ == "__main__":
    main(sys.argv)
