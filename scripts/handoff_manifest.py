#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py   Hand-off manifest and its checks
# ============================================================================
"""Usage: handoff_manifest.py --level LEVEL [--stage STAGE] --views DIR --build DIR --work DIR
       --report JSON --record CSV --rules FILE --pins FILE --constraints SDC..

Writes DIR/MANIFEST.txt for the views in DIR and exits 1 when a check fails."""

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}
SLEW_PS = 20.0
STAMP_LINE = re.compile(r"^([0-9a-f]{64})  (.+)$")
BRACES = re.compile(r"[{}]")
RUN_KEYS = ("run", "run_id", "signoff_run")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_stamp(path):
    entries = {}
    with open(path) as handle:
        for line in handle:
            match = STAMP_LINE.match(line.rstrip("\n"))
            if match:
                entries[match.group(2)] = match.group(1)
    return entries


class Checks:
    def __init__(self):
        self.rows = []

    def add(self, passed, name, text):
        self.rows.append(("PASS" if passed else "FAIL", name, text))
        return passed

    @property
    def failed(self):
        return sum(1 for row in self.rows if row[0] == "FAIL")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def block_end(text, start):
    depth = 1
    for match in BRACES.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if not depth:
            return match.end()
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\\"]+", text) if value]


def interpolate(index, values, point):
    if len(index) != len(values) or len(index) < 2:
        raise ValueError("table and index differ in length")
    for low in range(len(index) - 1):
        if index[low] <= point <= index[low + 1] or low == len(index) - 2:
            span = index[low + 1] - index[low]
            return values[low] + (values[low + 1] - values[low]) * (point - index[low]) / span
    raise ValueError("no index entries")


def read_liberty(path):
    text = open(path).read()
    header = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"\b{key}\s*:\s*([-\d.]+)\s*;", text)
        header[key] = float(match.group(1)) if match else None
    match = re.search(r"\blibrary\s*\(\s*\"?([\w.]+)\"?\s*\)", text)
    header["name"] = match.group(1) if match else None
    match = re.search(r"\btime_unit\s*:\s*\"([^\"]+)\"", text)
    header["time_unit"] = match.group(1) if match else None

    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[match.end():block_end(text, match.end())]
        index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
        if index:
            templates[match.group(1)] = numbers(index.group(1))

    # {clock pin: {min/max: ps at SLEW_PS on a rising clock}}
    clocks = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", text):
        body = text[match.end():block_end(text, match.end())]
        if not re.search(r"\bclock\s*:\s*true\s*;", body):
            continue
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = body[timing.end():block_end(body, timing.end())]
            kind = re.search(r"timing_type\s*:\s*\"?(min|max)_clock_tree_path", group)
            rise = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)\s*\{[^}]*?values\s*\(([^)]*)\)", group, re.S)
            if not kind or not rise:
                continue
            if rise.group(1) not in templates:
                raise ValueError(f"{match.group(1)}: no template {rise.group(1)}")
            value = interpolate(templates[rise.group(1)], numbers(rise.group(2)), SLEW_PS)
            clocks.setdefault(match.group(1), {})[kind.group(1)] = value
    header["clocks"] = clocks
    return header


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_report(args, checks):
    if not os.path.isfile(args.report):
        checks.add(False, "report", f"no sign-off report at {args.report}")
        return None
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        checks.add(False, "report", f"{args.report} does not parse: {error}")
        return None
    verdict = report.get("verdict")
    skipped = report.get("not_run")
    name = report.get("name")
    # OPEN means that every failing item stands on the pending list; such a
    # level is released from its best routed database, and the manifest says
    # which checks were open.
    results = report.get("checks") or {}
    failed = sorted(check for check, result in results.items() if result.get("status") == "fail")
    opened = sorted(check for check, result in results.items() if result.get("status") == "open")
    passed = verdict in ("PASS", "OPEN") and not failed and skipped == [] and name == args.level
    text = f"{args.report}: verdict {verdict}, level {name}, checks not run: {', '.join(skipped) if skipped else 'none'}"
    if opened:
        text += f"; open on the pending list: {', '.join(opened)}"
    if failed:
        text += f"; failed: {', '.join(failed)}"
    checks.add(passed, "report", text)
    return report


def check_inputs(args, report, checks):
    inputs = report.get("inputs") if report else None
    if not isinstance(inputs, dict) or not inputs:
        checks.add(False, "inputs", "the sign-off report lists no inputs")
        return {}, []
    changed = [path for path, digest in sorted(inputs.items())
               if not os.path.isfile(path) or sha256(path) != digest]
    bench = [path for path in changed if path.startswith("tb/")]
    design = [path for path in changed if path not in bench]
    counted = [path for path in inputs if not path.startswith("tb/")]
    checks.add(not design, "inputs",
               f"{len(counted) - len(design)} of {len(counted)} sign-off inputs outside tb/ unchanged"
               + (f"; changed or missing: {', '.join(design[:6])}" if design else ""))
    return inputs, bench


def check_copy(checks, name, copy, reference, digest, what):
    if digest is None:
        return checks.add(False, name, f"no recorded hash for {reference}")
    if not os.path.isfile(copy):
        return checks.add(False, name, f"{copy} was not written")
    same = sha256(copy) == digest
    return checks.add(same, name, what if same else f"{copy} differs from {reference}")


def check_database(args, inputs, checks):
    build = args.build
    stage = args.stage
    check_copy(checks, "database", os.path.join(args.work, f"{stage}.def"),
               f"{build}/{stage}.def", inputs.get(f"{build}/{stage}.def"),
               f"DEF written from {build}/{stage}.odb equals the signed-off DEF")
    check_copy(checks, "gds", os.path.join(args.views, f"{args.level}.gds"),
               f"{build}/{stage}.gds", inputs.get(f"{build}/{stage}.gds"),
               "GDS equals the signed-off GDS")
    netlist = os.path.join(build, f"{stage}.v")
    check_copy(checks, "netlist", os.path.join(args.work, f"{stage}.v"), netlist,
               sha256(netlist), f"netlist written from the database equals {netlist}")
    check_copy(checks, "netlist copy", os.path.join(args.views, f"{args.level}.v"), netlist,
               sha256(netlist), f"hand-off netlist equals {netlist}")
    spef = os.path.join(build, f"{stage}.spef")
    check_copy(checks, "parasitics", os.path.join(args.work, f"{stage}.spef"), spef,
               sha256(spef), f"extraction repeated on the database equals {spef}")
    check_copy(checks, "parasitics copy", os.path.join(args.views, f"{args.level}.spef"), spef,
               sha256(spef), f"hand-off SPEF equals {spef}")


def check_rules(args, checks):
    if not os.path.isfile(args.rules):
        checks.add(False, "rules", f"no extraction rules at {args.rules}")
        return None
    models = sum(1 for line in open(args.rules) if line.startswith("DensityModel"))
    checks.add(models == 1, "rules",
               f"{os.path.basename(args.rules)} holds {models} extraction corner(s)"
               + ("" if models == 1 else "; a SPEF per corner is needed"))
    return models


def check_abstract(args, checks):
    stamp = os.path.join(args.build, "abstract.inputs")
    entries = read_stamp(stamp)
    if not entries:
        checks.add(False, "view inputs", f"{stamp} holds no file hashes")
        return
    changed = [path for path, digest in sorted(entries.items())
               if not os.path.isfile(path) or sha256(path) != digest]
    binding = [path for path in changed if path.startswith((args.build, "build/", "constraints/"))]
    views = [f"{args.level}.lef"] + [f"{args.level}_{corner}.lib" for corner in CORNERS]
    older = [view for view in views
             if os.path.getmtime(os.path.join(args.build, view)) < os.path.getmtime(stamp)]
    problems = ([f"changed since: {', '.join(binding)}"] if binding else []) \
        + ([f"older than their stamp: {', '.join(older)}"] if older else [])
    checks.add(not problems, "view inputs",
               f"LEF and Liberty not made from the current files; {'; '.join(problems)}" if problems else
               f"LEF and Liberty made from the current database, netlist and constraints "
               f"({len(entries) - len(changed)} of {len(entries)} stamped inputs unchanged)")
    return [path for path in changed if path not in binding]


def check_abstract_sdc(args, checks):
    functional = next((path for path in args.constraints if path.endswith(".func.sdc")), None)
    sdc = os.path.join(args.build, "abstract.sdc")
    if functional is None:
        checks.add(False, "view constraints", "no functional constraint file given")
        return
    expected = [line for line in open(functional) if not line.startswith("set_driving_cell")]
    written = open(sdc).readlines()
    sourced = [line.split()[1] for line in written if line.startswith("source ")]
    missing = [path for path in sourced if not os.path.isfile(path)]
    drivers = [path for path in [sdc] + sourced
               if path not in missing and any("set_driving_cell" in line for line in open(path))]
    problems = ([] if written == expected else [f"it is not {functional} less its driving cells"]) \
        + ([f"missing: {', '.join(missing)}"] if missing else []) \
        + ([f"a driving cell remains in {', '.join(drivers)}"] if drivers else [])
    checks.add(not problems, "view constraints",
               f"{sdc}: {'; '.join(problems)}" if problems else
               f"{sdc} is {functional} without its driving cells")


def check_liberty(args, checks):
    views = {}
    for corner, (voltage, temperature) in CORNERS.items():
        path = os.path.join(args.views, f"{args.level}_{corner}.lib")
        try:
            view = read_liberty(path)
        except (OSError, ValueError) as error:
            checks.add(False, f"liberty {corner}", f"{path}: {error}")
            continue
        problems = []
        if view["name"] != f"{args.level}_{corner}":
            problems.append(f"library {view['name']}")
        if view["nom_voltage"] != voltage or view["nom_temperature"] != temperature:
            problems.append(f"{view['nom_voltage']} V, {view['nom_temperature']} C")
        if view["time_unit"] != "1ps":
            problems.append(f"time unit {view['time_unit']}")
        if not view["clocks"] or any(set(paths) != {"min", "max"} for paths in view["clocks"].values()):
            problems.append("a clock pin lacks its min or max clock tree path")
        checks.add(not problems, f"liberty {corner}",
                   f"{path} should be {voltage:.2f} V and {temperature:g} C; found {', '.join(problems)}"
                   if problems else
                   f"{voltage:.2f} V, {temperature:g} C, clock tree paths of {', '.join(sorted(view['clocks']))}")
        views[corner] = view
    if len(views) == len(CORNERS):
        clocks = sorted(set().union(*(view["clocks"] for view in views.values())))
        unordered = [clock for clock in clocks
                     if not all(clock in views[corner]["clocks"] and "max" in views[corner]["clocks"][clock]
                                for corner in CORNERS)
                     or not views["ss"]["clocks"][clock]["max"] > views["tt"]["clocks"][clock]["max"]
                     > views["ff"]["clocks"][clock]["max"]]
        checks.add(not unordered, "liberty corners",
                   f"clock insertion of {', '.join(unordered)} does not fall from SS to TT to FF, "
                   f"so a view may carry another corner's delays" if unordered else
                   "clock insertion falls from SS to TT to FF, as views of one corner each must")
    return views


def check_pins(args, checks):
    fresh = os.path.join(args.views, f"{args.level}.pins")
    if not os.path.isfile(fresh) or os.path.getsize(fresh) == 0:
        checks.add(False, "pins", f"{fresh} was not written")
        return
    if not os.path.isfile(args.pins):
        checks.add(False, "pins", f"no committed pin order file {args.pins}; run make pins")
        return
    committed = open(args.pins).readlines()
    header_ok = bool(committed) and committed[0].startswith("# Generated by scripts/pin_order.tcl")
    same = committed[1:] == open(fresh).readlines()
    checks.add(header_ok and same, "pins",
               f"{args.pins} matches the routed database"
               if header_ok and same else
               f"{args.pins} differs from the routed database or lacks its header; run make pins")


def check_mode_sdc(args, checks):
    for mode, scan_value in (("func", "0"), ("shift", "1")):
        path = os.path.join(args.views, f"{args.level}.{mode}.sdc")
        source = next((item for item in args.constraints if item.endswith(f".{mode}.sdc")), None)
        if not os.path.isfile(path) or source is None:
            checks.add(False, f"sdc {mode}", f"{path} or its source is missing")
            continue
        text = open(path).read()
        clocks = len(re.findall(r"^create_clock\b", text, re.M))
        wanted = len(re.findall(r"^create_clock\b", open(source).read(), re.M))
        problems = []
        if f"current_design {args.level}" not in text:
            problems.append("no current_design")
        if clocks != wanted:
            problems.append(f"{clocks} clocks against {wanted}")
        if not re.search(rf"^set_case_analysis {scan_value} \[get_ports {{scan_en}}\]", text, re.M):
            problems.append(f"scan_en not held at {scan_value}")
        if "-library" in text:
            problems.append("a library named")
        if "set_input_delay" not in text or "set_output_delay" not in text:
            problems.append("no port budgets")
        slacks = [read_slacks(os.path.join(args.work, f"{mode}.{step}.slack.rpt"))
                  for step in ("write", "reread")]
        covered = {(corner, side) for corner, side, _, _ in slacks[0]}
        if len(covered) < 2 * len(CORNERS):
            problems.append("worst slacks missing for a corner")
        elif slacks[0] != slacks[1]:
            problems.append("its worst slacks differ from those of the constraint files")
        checks.add(not problems, f"sdc {mode}",
                   f"written from {source} on the routed database, {clocks} clock(s)"
                   + (f"; {', '.join(problems)}" if problems else
                      ", worst slacks at SS, TT and FF as with the constraint files"))


def read_slacks(path):
    if not os.path.isfile(path):
        return []
    return [tuple(line.split()) for line in open(path) if len(line.split()) == 4]


def commit_state(checks):
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                                check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        checks.add(False, "commit", f"git gave no commit: {error}")
        return "unknown", []
    checks.add(bool(head), "commit", head or "no commit")
    return head, [line[3:] for line in status]


def signoff_run(args, report):
    if args.run:
        return f"{args.run} (run table, runs/runs.rst)"
    if report:
        for key in RUN_KEYS:
            if report.get(key) not in (None, "", []):
                return f"{report[key]} ({args.report}, {key})"
    if os.path.isfile(args.record):
        with open(args.record, newline="") as handle:
            for row in csv.DictReader(handle):
                if row.get("run"):
                    if row.get("name") == args.level:
                        return f"{row['run']} ({args.record})"
                elif row.get("name") == args.level and row.get("figure") in RUN_KEYS:
                    return f"{row.get('value')} ({args.record})"
    return None


def changed_sources(build):
    changed = set()
    for name in sorted(os.listdir(build)):
        if re.match(r"^\d_\w+(\.gds)?\.inputs$", name):
            for path, digest in read_stamp(os.path.join(build, name)).items():
                if not os.path.isfile(path) or sha256(path) != digest:
                    changed.add(path)
    return sorted(changed)


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
def made_from(level, name, stage):
    sources = {
        f"{level}.gds": f"{stage}.gds, routed DEF merged with the cell layouts",
        f"{level}.lef": f"{level}.lef, abstract of the final database",
        f"{level}_ss.lib": f"{level}_ss.lib, SS session, functional SDC without driving cells",
        f"{level}_tt.lib": f"{level}_tt.lib, TT session, functional SDC without driving cells",
        f"{level}_ff.lib": f"{level}_ff.lib, FF session, functional SDC without driving cells",
        f"{level}.v": f"{stage}.v, routed netlist without taps, fill and decaps",
        f"{level}.spef": f"{stage}.spef, one extraction for SS, TT and FF",
        f"{level}.func.sdc": "written from the func constraints on the final database",
        f"{level}.shift.sdc": "written from the shift constraints on the final database",
        f"{level}.pins": f"written by scripts/pin_order.tcl from {stage}.odb",
    }
    return sources.get(name, "")


def write_manifest(args, checks, head, dirty, run, report, views, models, stale, rebuilt, bench):
    files = sorted(name for name in os.listdir(args.views) if name != "MANIFEST.txt")
    lines = [f"Birr-DSS hand-off: {args.level}", "=" * (19 + len(args.level)), ""]
    state = "clean"
    if dirty:
        state = f"dirty, {len(dirty)} path(s): {', '.join(dirty[:12])}" \
            + (f" and {len(dirty) - 12} more" if len(dirty) > 12 else "")
    lines += [
        f"{'written':<18}{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M UTC}",
        f"{'commit':<18}{head}",
        f"{'tree':<18}{state}",
        f"{'sign-off run:':<18}{run or 'not found'}",
    ]
    if report:
        lines.append(f"{'sign-off report':<18}{args.report}, verdict {report.get('verdict')}, "
                     f"sign-off command {report.get('version')}, sha256 {sha256(args.report)}")
    if bench:
        lines.append(f"{'bench':<18}changed since the sign-off run: {', '.join(bench)}")
    lines.append(f"{'layout sources':<18}"
                 + (f"changed since the build: {', '.join(rebuilt)}" if rebuilt
                    else "unchanged since the build"))
    lines += ["", "Files", "-----", ""]
    width = max(len(name) for name in files) if files else 10
    lines.append(f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  made from")
    for name in files:
        path = os.path.join(args.views, name)
        lines.append(f"{name:<{width}}  {os.path.getsize(path):>11}  {sha256(path)}  "
                     f"{made_from(args.level, name, args.stage)}")

    lines += ["", "Corners", "-------", ""]
    lines.append(f"Clock insertion from the Liberty views, rising clock with {SLEW_PS:g} ps at the pin, in ps.")
    lines.append("")
    lines.append(f"{'view':<18}{'voltage':>8}{'temp':>7}  {'clock':<6}{'min':>9}{'max':>9}")
    for corner, view in views.items():
        for clock, paths in sorted(view["clocks"].items()):
            lines.append(f"{args.level + '_' + corner + '.lib':<18}{view['nom_voltage']:>8.2f}"
                         f"{view['nom_temperature']:>7g}  {clock:<6}{paths.get('min', 0):>9.1f}"
                         f"{paths.get('max', 0):>9.1f}")
    lines.append("")
    if models == 1:
        lines.append(f"{os.path.basename(args.rules)} holds one extraction corner, so "
                     f"{args.level}.spef is one extraction that serves SS, TT and FF.")
        lines.append("No corner scaling is applied to it.")
    if stale:
        lines.append("")
        lines.append(f"Flow files changed since the views were made: {', '.join(stale)}.")

    lines += ["", "Checks", "------", ""]
    for status, name, text in checks.rows:
        lines.append(f"{status}  {name:<17} {text}")
    lines.append("")
    lines.append(f"{len(checks.rows) - checks.failed} passed, {checks.failed} failed")
    with open(os.path.join(args.views, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for name in ("level", "views", "build", "work", "report", "record", "rules", "pins"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--constraints", nargs="+", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--stage", default="6_final", help="the level's signed-off layout stage")
    args = parser.parse_args()
    args.build = os.path.normpath(args.build)

    checks = Checks()
    report = check_report(args, checks)
    inputs, bench = check_inputs(args, report, checks)
    check_database(args, inputs, checks)
    models = check_rules(args, checks)
    stale = check_abstract(args, checks) or []
    check_abstract_sdc(args, checks)
    views = check_liberty(args, checks)
    check_mode_sdc(args, checks)
    check_pins(args, checks)
    head, dirty = commit_state(checks)
    run = signoff_run(args, report)
    checks.add(run is not None, "sign-off run",
               run or f"sign-off run: not found; neither SIGNOFF_RUN, {args.report} nor {args.record} names it")

    write_manifest(args, checks, head, dirty, run, report, views, models, stale,
                   changed_sources(args.build), bench)
    for status, name, text in checks.rows:
        print(f"{status}  {name:<17} {text}")
    print(f"handoff {args.level}: {len(checks.rows) - checks.failed} passed, {checks.failed} failed; "
          f"{os.path.join(args.views, 'MANIFEST.txt')}")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
