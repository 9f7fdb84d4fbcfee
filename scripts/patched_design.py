#!/usr/bin/env python3
# ============================================================================
# patched_design.py   Design description pointing at patched copies
# ============================================================================

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a design JSON whose RTL and bench files are taken "
                                                 "from patched copies where the patch changed them.")
    parser.add_argument("design", help="design JSON of the base")
    parser.add_argument("--copies", required=True, help="folder holding the patched copies under their own paths")
    parser.add_argument("--files", nargs="+", required=True, help="paths that the patch changed")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # The description itself may be among the patched files.
    source = os.path.join(args.copies, args.design) if args.design in args.files else args.design
    with open(source) as handle:
        design = json.load(handle)

    missing = [path for path in args.files if not os.path.isfile(os.path.join(args.copies, path))]
    if missing:
        print("patched design: no copy of %s in %s" % (", ".join(missing), args.copies))
        return 1

    def copy_of(path):
        return os.path.join(args.copies, path) if path in args.files else path

    design["files"] = [copy_of(path) for path in design["files"]]
    design["bench"]["files"] = [copy_of(path) for path in design["bench"]["files"]]
    used = set(design["files"]) | set(design["bench"]["files"])
    unused = [path for path in args.files if path != args.design and copy_of(path) not in used]
    if unused:
        print("patched design: %s changed by the patch but named by no list" % ", ".join(unused))
        return 1
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
