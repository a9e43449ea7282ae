#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain lengths and inversion from a netlist
# ============================================================================

import argparse
import re
import sys

CHAINS = 8

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit("no module %s in %s" % (top, path))
    body = text[start.end():text.index("endmodule", start.end())]
    body = body[body.index(";") + 1:]

    drivers = {}
    aliases = {}
    scan_flops = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout"):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[match.group(1)] = match.group(2)
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, pins = match.groups()
        pins = dict(PIN.findall(pins))
        if cell.startswith("SDFH"):
            scan_flops.append(name)
            if "QN" in pins:
                drivers[pins["QN"]] = ("flop", name, pins.get("SI"))
        elif cell.startswith(("BUF", "HB")) and "Y" in pins:
            drivers[pins["Y"]] = ("buffer", name, pins.get("A"))
        elif cell.startswith(("INV", "CKINV")) and "Y" in pins:
            drivers[pins["Y"]] = ("inverter", name, pins.get("A"))
    return drivers, aliases, scan_flops


# ----------------------------------------------------------------------------
# Trace each chain back from its output
# ----------------------------------------------------------------------------

def trace(index, drivers, aliases):
    net = "scan_out[%d]" % index
    flops = []
    inverters = 0
    buffers = 0
    seen = set()
    while True:
        while net in aliases:
            net = aliases[net]
        if net == "scan_in[%d]" % index:
            break
        if net in seen or net not in drivers:
            sys.exit("chain %d: stops at net %s after %d flops" % (index, net, len(flops)))
        seen.add(net)
        kind, name, source = drivers[net]
        if source is None:
            sys.exit("chain %d: %s has no input pin" % (index, name))
        if kind == "flop":
            flops.append(name)
        elif kind == "inverter":
            inverters += 1
        else:
            buffers += 1
        net = source
    flops.reverse()
    inverted = (len(flops) + inverters) % 2
    return flops, inverters, buffers, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tsu")
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    drivers, aliases, scan_flops = read_netlist(arguments.netlist, arguments.top)

    chained = set()
    rows = []
    for index in range(CHAINS):
        flops, inverters, buffers, inverted = trace(index, drivers, aliases)
        if chained & set(flops):
            sys.exit("chain %d: shares flops with an earlier chain" % index)
        chained |= set(flops)
        rows.append((index, len(flops), inverted, inverters, buffers, flops[0], flops[-1]))

    with open(arguments.table, "w") as table:
        for row in rows:
            table.write("%d %d %d\n" % row[:3])

    print("%-6s %7s %9s %10s %8s  %s" % ("chain", "flops", "inverted", "inverters", "buffers", "first and last flop"))
    for index, length, inverted, inverters, buffers, first, last in rows:
        print("%-6d %7d %9s %10d %8d  %s .. %s" % (index, length, "yes" if inverted else "no",
                                                   inverters, buffers, first, last))
    outside = [name for name in scan_flops if name not in chained]
    print("scan flops %d, chained %d, outside the chains %d%s" % (
        len(scan_flops), len(chained), len(outside),
        (" (" + ", ".join(sorted(outside)[:6]) + ("..." if len(outside) > 6 else "") + ")") if outside else ""))


if __name__ == "__main__":
    main()
