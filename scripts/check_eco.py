#!/usr/bin/env python3
# ============================================================================
# check_eco.py : ECO rules on revision B's layout against revision A's
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
FILL = re.compile(r"^FILLER")
MACRO = "fakeregfile_128x64"
REGISTER = re.compile(r"^(SDFH|DFF)")
REPEATER = re.compile(r"^(BUF|HB\d|INV)")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_directions(paths):
    """Output pins of every LEF macro"""
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


class Layout:
    def __init__(self, path, outputs):
        self.path = path
        self.instances = {}
        self.nets = {}
        self.net_of = {}
        section = None
        statement = []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "NETS") and section is None:
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section is None:
                    continue
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    self.component(statement)
                else:
                    self.net(statement)
                statement = []
        if not self.instances or not self.nets:
            sys.exit("check_eco.py: %s holds no components or nets" % path)
        self.outputs = outputs

    def component(self, words):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        self.instances[name] = (master, place)

    def net(self, words):
        name = words[1]
        pins = []
        index = 2
        while index < len(words) and words[index] != "+" and words[index] != ";":
            if words[index] == "(":
                pins.append((words[index + 1], words[index + 2]))
                index += 4
            else:
                index += 1
        self.nets[name] = pins
        for pin in pins:
            self.net_of[pin] = name

    def master(self, name):
        return self.instances[name][0]

    def driver(self, net):
        for inst, pin in self.nets.get(net, ()):
            if inst != "PIN" and pin in self.outputs.get(self.master(inst), ()):
                return inst, pin
        return None

    def port_on(self, net):
        return [pin for inst, pin in self.nets.get(net, ()) if inst == "PIN"]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

failed = 0


def report(name, ok, detail):
    global failed
    print("%s  %s: %s" % ("PASS" if ok else "FAIL", name, detail))
    failed += 0 if ok else 1


def clock_domain(layout, net):
    """Clock port above a net, through buffers and clock gates"""
    for _ in range(64):
        ports = layout.port_on(net)
        if ports:
            return ports[0]
        driver = layout.driver(net)
        if driver is None:
            return None
        inst, _ = driver
        pin = "A" if REPEATER.match(layout.master(inst)) else "CLK"
        net = layout.net_of.get((inst, pin))
        if net is None:
            return None
    return None


def trace_chain(layout, index):
    """Flops of chain index, from scan_in to scan_out"""
    net = layout.net_of.get(("PIN", "scan_out[%d]" % index))
    flops = []
    seen = set()
    while net is not None and "scan_in[%d]" % index not in layout.port_on(net):
        if net in seen:
            return None, "loops at net %s" % net
        seen.add(net)
        driver = layout.driver(net)
        if driver is None:
            return None, "stops at net %s after %d flops" % (net, len(flops))
        inst, _ = driver
        master = layout.master(inst)
        if master.startswith("SDFH"):
            flops.append(inst)
            net = layout.net_of.get((inst, "SI"))
        elif REPEATER.match(master):
            net = layout.net_of.get((inst, "A"))
        else:
            return None, "stops at %s (%s)" % (inst, master)
    if net is None:
        return None, "stops at an unconnected pin after %d flops" % len(flops)
    flops.reverse()
    return flops, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="the start revision's final DEF")
    parser.add_argument("final", help="the ECO's final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=int, required=True, help="start instances that may move or change size")
    parser.add_argument("--metal-only", action="store_true",
                        help="every start instance, fill included, stays as it is, and a spare may only be renamed")
    arguments = parser.parse_args()

    outputs = read_directions(arguments.lef)
    start = Layout(arguments.start, outputs)
    final = Layout(arguments.final, outputs)

    # A metal-only ECO renames the spares that it uses. A new name on the
    # master and place of a start instance that is gone is taken as that
    # instance renamed.
    renamed = {}
    if arguments.metal_only:
        gone = {}
        for name, (master, place) in start.instances.items():
            if name not in final.instances:
                gone[(master, place)] = name
        for name, (master, place) in final.instances.items():
            if name not in start.instances and (master, place) in gone:
                renamed[name] = gone.pop((master, place))
        origin = {name: renamed.get(name, name) for name in final.instances}
        present = set(origin.values())
        missing = [name for name in start.instances if name not in present]
        new = [name for name in final.instances if origin[name] not in start.instances]
        changed_cells = [name for name in final.instances if origin[name] in start.instances
                         and final.instances[name] != start.instances[origin[name]]]
        fill = sum(1 for name in start.instances if FILL.match(start.master(name)))
        report("base_layers", not (missing or new or changed_cells),
               "%d start instances (%d fill), %d renamed, %d removed, %d added, %d moved, resized or turned%s" % (
                   len(start.instances), fill, len(renamed), len(missing), len(new), len(changed_cells),
                   "; " + ", ".join((missing + new + changed_cells)[:5]) if missing or new or changed_cells else ""))

    # Moved or resized start instances, fill left out
    moved = resized = changed = 0
    for name, (master, place) in start.instances.items():
        if FILL.match(master) or name not in final.instances:
            continue
        final_master, final_place = final.instances[name]
        was_resized = master != final_master
        was_moved = place != final_place
        moved += was_moved
        resized += was_resized
        changed += was_moved or was_resized
    kept = [name for name, (master, _) in start.instances.items() if not FILL.match(master)]
    removed = sum(1 for name in kept if name not in final.instances and name not in renamed.values())
    added = sum(1 for name, (master, _) in final.instances.items()
                if not FILL.match(master) and name not in start.instances and name not in renamed)
    report("changes", changed <= arguments.limit,
           "%d start instances moved or resized (%d moved, %d resized) of %d allowed; %d added, %d removed"
           % (changed, moved, resized, arguments.limit, added, removed))

    # Macros in place
    macros = [name for name, (master, _) in start.instances.items() if master == MACRO]
    shifted = [name for name in macros if final.instances.get(name) != start.instances[name]]
    report("macros", macros and not shifted, "%d macros, %d moved, resized or removed%s" % (
        len(macros), len(shifted), ": " + ", ".join(shifted[:5]) if shifted else ""))

    # New flops on leaves of the start tree, and a renamed spare flop on the
    # leaf that it had
    new_flops = sorted(name for name, (master, _) in final.instances.items()
                       if REGISTER.match(master) and name not in start.instances)
    start_leaves = set()
    for net, pins in start.nets.items():
        if any(inst != "PIN" and pin == "CLK" and REGISTER.match(start.master(inst)) for inst, pin in pins):
            driver = start.driver(net)
            if driver and start.master(driver[0]).startswith("BUF"):
                start_leaves.add(driver[0])
    off_leaves = []
    for name in new_flops:
        net = final.net_of.get((name, "CLK"))
        driver = final.driver(net) if net else None
        if driver is None or driver[0] not in start_leaves or \
                final.master(driver[0]) != start.master(driver[0]):
            off_leaves.append("%s (%s)" % (name, driver[0] if driver else "no driver"))
        elif name in renamed and net != start.net_of.get((renamed[name], "CLK")):
            off_leaves.append("%s (leaf %s, its spare %s had %s)" % (
                name, net, renamed[name], start.net_of.get((renamed[name], "CLK"))))
    report("clock_leaves", not off_leaves,
           "%d new flops, %d on leaf buffers of the start tree%s" % (
               len(new_flops), len(new_flops) - len(off_leaves),
               "; not: " + ", ".join(off_leaves[:5]) if off_leaves else ""))

    # New flops in the existing chains, beside flops of their own domain
    places = {}
    problems = []
    for index in range(CHAINS):
        flops, why = trace_chain(final, index)
        if flops is None:
            problems.append("chain %d %s" % (index, why))
            continue
        for position, name in enumerate(flops):
            places[name] = (index, position, flops)
    for name in new_flops:
        if name not in places:
            problems.append("%s in no chain" % name)
            continue
        index, position, flops = places[name]
        domain = clock_domain(final, final.net_of.get((name, "CLK")))
        for neighbour in flops[max(position - 1, 0):position + 2]:
            if clock_domain(final, final.net_of.get((neighbour, "CLK"))) != domain:
                problems.append("%s beside %s of another clock" % (name, neighbour))
    report("chains", not problems,
           "%d chains traced, %d new flops chained beside flops of their clock%s" % (
               CHAINS, sum(1 for name in new_flops if name in places),
               "; " + "; ".join(problems[:5]) if problems else ""))

    print("eco checks: %d failed" % failed)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
