#!/usr/bin/env python3
# ============================================================================
# net_routes_check.py   Hand-counted lengths of the net_routes case
# ============================================================================
"""Usage: net_routes_check.py SCRIPT OUT_DIR

Runs SCRIPT on net_routes.def and its nets report, and on two copies of the
DEF with a word the parser must refuse. Prints PASS or FAIL per check."""

import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
DEF = os.path.join(HERE, "net_routes.def")
REPORT = os.path.join(HERE, "net_routes.nets.rpt")

# feed: M2 trunk 9.784 and scan run 3.487, M3 risers 5.955 and 1.785, M4
# 2.000 on each side of the VIRTUAL point. far: the M3 RECT is a patch only.
LAYERS = {
    "feed": {"M2": 13.271, "M3": 7.740, "M4": 4.000},
    "far": {"M2": 10.000},
}
COLUMNS = {
    "feed": {"driver cell": "BUFx2_ASAP7_75t_L", "fo": 2, "total": 25.011, "function": 9.784,
             "scan": 9.442, "unused": 5.785, "longest": 13.199},
    "far": {"driver cell": "BUFx2_ASAP7_75t_L", "fo": 1, "total": 10.000, "function": 10.000,
            "scan": 0.0, "unused": 0.0, "longest": 10.000},
}
BROKEN = (
    ("unknown word", "VIA23 ( 1513 7170 )", "VIA23 BOGUS ( 1513 7170 )"),
    ("short RECT", "RECT ( -70 0 70 140 )\n      NEW M2 ( 5000", "RECT ( -70 0 70 )\n      NEW M2 ( 5000"),
)


def run(script, def_path):
    command = [sys.executable, script, "--tile-def", def_path, "--report", REPORT]
    return subprocess.run(command, capture_output=True, text=True)


def close(found, wanted):
    return abs(float(found) - wanted) <= 0.051


def check_table(text):
    failures = []
    lines = text.splitlines()
    header = next((line for line in lines if line.startswith("net ")), None)
    titles = re.split(r"\s{2,}", header.strip()) if header else []
    for net in LAYERS:
        start = next((i for i, line in enumerate(lines) if line.split()[:1] == [net]), None)
        if start is None:
            failures.append("%s: no row" % net)
            continue
        block = [lines[start]]
        for line in lines[start + 1:]:
            if not line.startswith(" "):
                break
            block.append(line)
        found = {layer: value for layer, value in re.findall(r"\b(M\d+) (\d+\.\d+)", " ".join(block))}
        for layer in sorted(set(found) | set(LAYERS[net])):
            if layer not in found or layer not in LAYERS[net] or not close(found[layer], LAYERS[net][layer]):
                failures.append("%s: %s %s um, hand count %s um" % (
                    net, layer, found.get(layer, "none"), LAYERS[net].get(layer, 0.0)))
        values = dict(zip(titles, lines[start].split()))
        for title, wanted in COLUMNS[net].items():
            value = values.get(title)
            if value is None:
                failures.append("%s: no column '%s'" % (net, title))
            elif isinstance(wanted, str) and value != wanted or \
                    not isinstance(wanted, str) and not close(value, wanted):
                failures.append("%s: %s %s, hand count %s" % (net, title, value, wanted))
    return failures


def main(script, out):
    os.makedirs(out, exist_ok=True)
    failed = 0
    result = run(script, DEF)
    with open(os.path.join(out, "case.rpt"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    failures = ["exit %d: %s" % (result.returncode, result.stderr.strip())] if result.returncode else \
        check_table(result.stdout)
    for failure in failures:
        print("FAIL lengths: %s" % failure)
    if failures:
        failed += 1
    else:
        print("PASS lengths: feed and far as counted by hand")
    with open(DEF) as handle:
        text = handle.read()
    for name, old, new in BROKEN:
        if text.count(old) != 1:
            sys.exit("net_routes_check: case DEF changed, '%s' not found once" % old)
        broken = text.replace(old, new)
        line = broken[:broken.index(new)].count("\n") + 1
        path = os.path.join(out, "%s.def" % name.replace(" ", "_"))
        with open(path, "w") as handle:
            handle.write(broken)
        result = run(script, path)
        with open(path[:-4] + ".rpt", "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0 and "%s:%d:" % (path, line) in result.stderr:
            print("PASS refused %s: %s" % (name, result.stderr.strip().splitlines()[0]))
        else:
            failed += 1
            print("FAIL refused %s: exit %d, no error naming line %d" % (name, result.returncode, line))
    return failed


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(1 if main(sys.argv[1], sys.argv[2]) else 0)
