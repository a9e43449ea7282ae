#!/usr/bin/env python3
# ============================================================================
# cell_views.py : other-Vt cells mapped onto the kit's RVT models
# ============================================================================

import argparse
import re

HEADER = re.compile(r"\bmodule\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", re.S)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
USED = re.compile(r"^\s*(\w+)_ASAP7_75t_(\w+)\s+\S+\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    models = {}
    for path in arguments.models:
        for name, ports, body in HEADER.findall(open(path).read()):
            declared = []
            for direction, names in DIRECTION.findall(body):
                declared += [(direction, port.strip()) for port in names.split(",")]
            models[name] = declared

    used = sorted(set(USED.findall(open(arguments.netlist).read())))

    # The kit ships RVT models only; the other threshold voltages share
    # their logic, so each is a thin shell around the RVT model.
    with open(arguments.output, "w") as views:
        for name, vt in used:
            if vt == "R":
                continue
            if name not in models:
                raise SystemExit("no model for %s_ASAP7_75t_%s" % (name, vt))
            ports = models[name]
            views.write("module %s_ASAP7_75t_%s (%s);\n" % (name, vt, ", ".join(port for _, port in ports)))
            for direction, port in ports:
                views.write("  %s %s;\n" % (direction, port))
            if ports:
                connections = ", ".join(".%s(%s)" % (port, port) for _, port in ports)
                views.write("  %s_ASAP7_75t_R model (%s);\n" % (name, connections))
            views.write("endmodule\n\n")
    print("%d cell views written to %s" % (sum(1 for _, vt in used if vt != "R"), arguments.output))


if __name__ == "__main__":
    main()
