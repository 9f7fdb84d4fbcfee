#!/usr/bin/env python3
# ============================================================================
# drop_ports.py   Turn output ports of a netlist into wires
# ============================================================================
"""Usage: drop_ports.py IN.v OUT.v PORT..  (the top module is the first one)"""

import re
import sys


def main():
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{source}: no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?\\?{re.escape(port)}\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
