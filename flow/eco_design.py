#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design file of the patched copy
# ============================================================================

import argparse
import json
import os
import sys

# Keys of the design file that name sources, each a path or a list of them
PATH_KEYS = [
    ("files",),
    ("inc",),
    ("spec",),
    ("model",),
    ("bench", "files"),
    ("bench", "inc"),
    ("bench", "data"),
    ("flow", "config"),
    ("flow", "sdc"),
]


def lookup(design, keys):
    for key in keys[:-1]:
        design = design.get(key) or {}
    return design, keys[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--files", action="store_true", help="print the RTL files and change nothing")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="set a clock's period and target in the copy")
    arguments = parser.parse_args()

    copy = os.path.dirname(arguments.design)
    with open(arguments.design) as stream:
        design = json.load(stream)

    if arguments.files:
        missing = [path for path in design["files"] if not os.path.isfile(path)]
        if missing:
            sys.exit("eco_design.py: missing RTL files: " + " ".join(missing))
        print(" ".join(design["files"]))
        return

    # Paths count from the project's root, so each one that the copy holds
    # is pointed into the copy, and the rest stay where they are
    def rebase(path):
        if path.startswith(copy + "/"):
            return path
        inside = os.path.join(copy, path)
        return inside if os.path.exists(inside) else path

    for keys in PATH_KEYS:
        holder, key = lookup(design, keys)
        if key not in holder or holder[key] is None:
            continue
        value = holder[key]
        holder[key] = [rebase(path) for path in value] if isinstance(value, list) else rebase(value)

    # The bench reads its case files from the project's root unless told
    # to read the copy's
    bench = design.get("bench") or {}
    bench["defines"] = (bench.get("defines") or []) + [f'TSU_CASE_DIR="{copy}/tests/cases/"']

    # A speed grade changes a clock's period and target together
    for setting in arguments.period:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            sys.exit(f"eco_design.py: no clock {port} to set to {period}")
        clocks[0]["period_ns"] = float(period)
        clocks[0]["target_ns"] = float(period)

    with open(arguments.design, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
