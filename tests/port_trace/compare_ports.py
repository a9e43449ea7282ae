#!/usr/bin/env python3
# ============================================================================
# compare_ports.py : port traces of two revisions, cycle by cycle
# ============================================================================

import argparse
import pathlib
import sys


def read_lines(path):
    if not path.is_file():
        sys.exit(f"compare_ports: {path} is missing")
    lines = path.read_text().splitlines()
    if not lines:
        sys.exit(f"compare_ports: {path} is empty")
    return lines


def compare_core(base, other, every_cycle):
    counts = {"cycles": 0, "presented": 0, "differ": 0, "idle_data": 0}
    for line_base, line_other in zip(base, other):
        fields_base, fields_other = line_base.split(), line_other.split()
        if len(fields_base) != 6 or len(fields_other) != 6:
            sys.exit(f"compare_ports: unreadable core line '{line_base}' or '{line_other}'")
        cycle, ready, valid, ctrl, data, scan = fields_base
        counts["cycles"] += 1
        if [cycle, ready, valid, ctrl, scan] != [fields_other[i] for i in (0, 1, 2, 3, 5)]:
            counts["differ"] += 1
        elif valid == "1":
            counts["presented"] += 1
            counts["differ"] += data != fields_other[4]
        elif data != fields_other[4]:
            counts["idle_data"] += 1
            counts["differ"] += every_cycle
    counts["differ"] += len(base) != len(other)
    return counts


def compare_bus(base, other, id_base, id_other):
    differ = id_reads = 0
    for line_base, line_other in zip(base, other):
        if line_base == line_other:
            continue
        if line_base.endswith(id_base) and line_base[:-len(id_base)] + id_other == line_other:
            id_reads += 1
        else:
            differ += 1
    return differ + (len(base) != len(other)), id_reads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", type=pathlib.Path)
    parser.add_argument("other", type=pathlib.Path)
    parser.add_argument("--id-base", required=True, help="ID register of the base revision, hex")
    parser.add_argument("--id-other", required=True, help="ID register of the other revision, hex")
    parser.add_argument("--every-cycle", action="store_true",
                        help="count tx_data while tx_valid is low as a difference too")
    args = parser.parse_args()

    runs = sorted(path.stem for path in args.base.glob("*.core"))
    if not runs:
        sys.exit(f"compare_ports: no traces in {args.base}")
    failed = False
    for run in runs:
        core = compare_core(read_lines(args.base / f"{run}.core"), read_lines(args.other / f"{run}.core"),
                            args.every_cycle)
        bus_differ, id_reads = compare_bus(read_lines(args.base / f"{run}.bus"), read_lines(args.other / f"{run}.bus"),
                                           args.id_base.lower(), args.id_other.lower())
        failed |= bool(core["differ"] or bus_differ)
        print(f"{run:11s} {core['cycles']:6d} cycles, {core['presented']:5d} segments presented, "
              f"{core['differ']} differ, tx_data differs in {core['idle_data']:5d} cycles with tx_valid low; "
              f"bus {bus_differ} differ, {id_reads} ID reads")
    print("PORTS EQUAL" if not failed else "PORTS DIFFER")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
