# ============================================================================
# power_breakdown.py : sign-off power by group and kind
# ============================================================================

import argparse
import collections
import glob
import gzip
import json
import os
import re
import sys
import tomllib

KINDS = ("internal", "switching", "leakage")

# Registers whose cones are CRC24 trees rather than the stage's own logic
CRC_REGISTERS = (
    (re.compile(r"u_front\.u_rx\.(s2_term|s2_check|s2_checked|s3_sum|s3_tail|s3_lead|s3_checked|s4_bad|crc_)"),
     "CRC24 check"),
    (re.compile(r"u_back\.u_tx\.(s12_term|s12_gate_term|s12_gate_seed|s12_from_running|s12_complement|running|s13_data)"),
     "CRC24 regeneration"),
)

UNIT_PREFIXES = (
    ("u_front.u_rx.",     "input stage"),
    ("u_front.u_ctx.",    "context store"),
    ("u_front.u_parse.",  "parser"),
    ("u_back.u_launch.",  "launch stage and release arbiter"),
    ("u_back.u_hold.",    "hold buffer pool"),
    ("u_back.u_edit.",    "editor"),
    ("u_back.u_tx.",      "output stage"),
    ("u_regs.",           "register block"),
    ("u_core_reset.",     "reset synchronizers"),
    ("u_bus_reset.",      "reset synchronizers"),
    ("time_q",            "time bus pipeline"),
    ("spare_",            "spare cells"),
)

# Flow naming of inserted buffers (the resizer's prefixes)
REPAIR_PREFIXES = (
    (re.compile(r"^hold\d+$"),      "hold"),
    (re.compile(r"^rebuffer\d+$"),  "rebuffer"),
    (re.compile(r"^load_slew\d+$"), "load_slew"),
    (re.compile(r"^input\d+$"),     "input"),
    (re.compile(r"^output\d+$"),    "output"),
)

# Names given by synthesis, setup repair and the revision B and C ECO
LOGIC_NAMES = re.compile(r"^(_\d+_|remap\d+|eco_cell_\d+)$")


GROUP_ORDER = ("clock network", "RAM macros", "register data", "combinational logic", "hold-fix buffers",
               "other repair buffers", "spare cells", "tie cells", "taps and fill")

ITEM_ORDER = ("tree buffers and inverters", "stage clock gates", "RAM port clock gates", "register clock pins",
              "RAM read clock pins", "RAM write clock pins", "context RAMs, pins, outputs and leakage",
              "hold banks, pins, outputs and leakage", "fixed allowance in the sign-off limits",
              "input stage", "CRC24 check", "context store", "parser", "launch stage and release arbiter",
              "hold buffer pool", "editor", "CRC24 regeneration", "output stage", "register block",
              "time bus pipeline", "reset synchronizers", "scan chains and scan enable", "output ports",
              "spare cells", "unloaded")


def order(key):
    group, item = key
    rank = ITEM_ORDER.index(item) if item in ITEM_ORDER else len(ITEM_ORDER)
    return (GROUP_ORDER.index(group), rank, item)


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def mw(value):
    return value * 1e3


# ----------------------------------------------------------------------------
# Sign-off power table
# ----------------------------------------------------------------------------

def read_instances(path, columns):
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != list(columns):
            fail(f"{path}: header {header} is not {list(columns)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}: {line!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed figure: {line!r}")
            if fields[0] in instances:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], values)
    return instances


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

def read_activity(path):
    setting = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            line = line.rstrip("\n")
            match = setting.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith("set "):
                fail(f"{path}:{number}: unparsed activity line: {line[:120]!r}")
    return activity


# ----------------------------------------------------------------------------
# Liberty pin directions
# ----------------------------------------------------------------------------

def read_pin_directions(paths, wanted):
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    pin_start = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)")
    direction = re.compile(r"^\s*direction\s*:\s*(\w+)")
    pins = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = cell_start.match(line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    pin = None
                    if cell is not None:
                        pins.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                match = pin_start.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = direction.match(line)
                if match and pin is not None:
                    pins[cell][pin] = match.group(1)
                    continue
    missing = sorted(set(wanted) - set(pins))
    if missing:
        fail(f"no Liberty cell for {missing}")
    return pins


# Energy per transition of each macro pin in the typical view, which gives
# one figure for every slew, edge and state
def read_macro_energy(path):
    pin_start = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)")
    values = re.compile(r'^\s*values\s*\(\s*"([^"]*)"\s*\)')
    figures = collections.defaultdict(set)
    pin = None
    power_depth = None
    depth = 0
    with open(path) as liberty:
        for line in liberty:
            match = pin_start.match(line)
            if match:
                pin = match.group(2)
            if re.match(r"^\s*internal_power\s*\(", line):
                power_depth = depth
            match = values.match(line)
            if match and power_depth is not None:
                figures[pin].update(float(value) for value in match.group(1).split(","))
            depth += line.count("{") - line.count("}")
            if power_depth is not None and depth <= power_depth:
                power_depth = None
    energy = {}
    for pin, numbers in figures.items():
        if len(numbers) != 1:
            fail(f"macro pin {pin} has more than one internal energy in {path}")
        energy[pin] = numbers.pop()
    return energy


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    with open(path) as source:
        text = source.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    declaration = re.compile(r"^\s*(input|output|inout|wire)\b")
    instance = re.compile(rf"^\s*({identifier})\s+({identifier})\s*\((.*)\)\s*$", re.S)
    connection = re.compile(rf"\.(\w+)\s*\(\s*(\{{[^}}]*\}}|[^()]*?)\s*\)")
    net_name = re.compile(rf"{identifier}(?:\s*\[\d+\])?")
    ports = {"input": set(), "output": set()}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = declaration.match(statement)
        if match:
            kind = match.group(1)
            if kind in ports:
                rest = statement[len(kind):].strip()
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                if width:
                    high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                    for name in names.split(","):
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[kind].add(f"{name.strip()}[{bit}]")
                else:
                    for name in rest.split(","):
                        ports[kind].add(name.strip())
            elif kind == "inout":
                fail(f"inout port in the netlist: {statement[:80]!r}")
            continue
        match = instance.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:120]!r}")
        cell, name, pin_text = match.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin, expression in connection.findall(pin_text):
            if expression.startswith("{"):
                nets = [net.replace(" ", "").lstrip("\\") for net in net_name.findall(expression[1:-1])]
                for bit, net in enumerate(reversed(nets)):
                    connections[f"{pin}[{bit}]"] = net
            elif expression:
                connections[pin] = expression.replace(" ", "").lstrip("\\")
        if name in cells:
            fail(f"{path}: instance {name} twice")
        cells[name] = (cell, connections)
    return ports, cells


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def is_register(cell):
    return re.match(r"(SDFH|DFF|ASYNC_DFF|DHL|DLL)", cell) is not None


def is_clock_gate(cell):
    return cell.startswith("ICG")


def is_macro(cell):
    return cell.startswith("fakeregfile")


def is_physical(cell):
    return cell.startswith(("FILLER", "TAPCELL", "DECAP"))


def unit_of(name):
    for pattern, unit in CRC_REGISTERS:
        if pattern.match(name):
            return unit
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


def repair_kind(name):
    for pattern, kind in REPAIR_PREFIXES:
        if pattern.match(name):
            return kind
    return None


def destination(pin_class, unit):
    if pin_class == "RAM input":
        return "before RAM inputs, " + ("context RAMs" if unit == "context store" else "hold banks")
    return {"register input": "before register data inputs", "scan": "before scan inputs",
            "gate enable": "before clock gate enables", "port": "before output ports",
            "reset": "before reset pins", "none": "unloaded"}[pin_class]


def base_pin(pin):
    return pin.split("[")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", default="build/signoff/tsu_revc", help="the sign-off run's folder")
    parser.add_argument("--split", default="build/power", help="output of scripts/power_split.tcl")
    parser.add_argument("--limits", default="signoff/tsu.limits.toml")
    parser.add_argument("--tsv", help="write the main table here as well")
    args = parser.parse_args()

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------

    columns = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
    signoff = read_instances(os.path.join(args.run, "power", "instances.tsv"), columns)
    for name, (cell, values) in signoff.items():
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f"instance {name}: kinds do not add up to its total")

    with open(os.path.join(args.run, "report.json")) as report_file:
        figures = json.load(report_file)["figures"]
    power_mw = figures["power_mw"]

    with open(args.limits, "rb") as limits_file:
        allowance = tomllib.load(limits_file).get("power", {}).get("macro_mw", {})

    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    ports, cells = read_netlist(os.path.join(args.run, "layout", "final.v"))

    # The split run must reproduce the sign-off's own figures, or its
    # clock pin shares cannot be set against them
    rerun = read_instances(os.path.join(args.split, "instances.tsv"), columns[:5])
    clock_only = read_instances(os.path.join(args.split, "clock_pins.tsv"), ("instance", "cell", "internal_w"))
    read_clock = read_instances(os.path.join(args.split, "read_clock.tsv"), ("instance", "cell", "internal_w"))
    write_clock = read_instances(os.path.join(args.split, "write_clock.tsv"), ("instance", "cell", "internal_w"))
    for name, (cell, values) in signoff.items():
        if is_physical(cell):
            continue
        if name not in rerun:
            fail(f"instance {name} missing from the split run")
        for kind, ours, theirs in zip(KINDS, rerun[name][1], values):
            if abs(ours - theirs) > 1e-12 + 1e-4 * abs(theirs):
                fail(f"instance {name}: {kind} {ours} in the split run against {theirs} in sign-off")
    if len(rerun) != sum(1 for cell, _ in signoff.values() if not is_physical(cell)):
        fail("the split run lists other instances than sign-off")

    # The netlist leaves out fill and tap cells
    logical = {name for name, (cell, _) in signoff.items() if not is_physical(cell)}
    if set(cells) != logical:
        extra = sorted(set(cells) ^ logical)[:5]
        fail(f"netlist and power table differ in instances, for example {extra}")

    used_cells = {cell for cell, _ in cells.values()}
    nldm = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    libraries = sorted(glob.glob(os.path.join(nldm, "asap7sc7p5t_*_TT_nldm_*.lib*")))
    libraries.append(os.path.join(args.run, "power", "macro0.lib"))
    directions = read_pin_directions(libraries, used_cells)
    energy = read_macro_energy(libraries[-1])

    # ------------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------------

    drivers = {}
    sinks = collections.defaultdict(list)
    for port in ports["input"]:
        drivers[port] = ("port", port)
    for port in ports["output"]:
        sinks[port].append(("port", port))
    for name, (cell, connections) in cells.items():
        for pin, net in connections.items():
            direction = directions[cell].get(base_pin(pin))
            if direction is None:
                fail(f"{name}: pin {pin} of {cell} has no Liberty direction")
            if direction == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                sinks[net].append((name, pin))

    # ------------------------------------------------------------------------
    # Clock network
    # ------------------------------------------------------------------------

    # Traced from the clock ports through buffers, inverters and gates
    # down to the register and macro clock pins
    clock_nets = {}
    tree_cells = set()
    frontier = [(port, port, False) for port in ("clk", "hclk") if port in ports["input"]]
    while frontier:
        net, root, gated = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets[net] = (root, gated)
        for name, pin in sinks[net]:
            if name == "port":
                continue
            cell, connections = cells[name]
            if is_clock_gate(cell) and pin == "CLK":
                tree_cells.add(name)
                frontier.append((connections["GCLK"], root, True))
            elif re.match(r"(BUF|INV|CKINV)", cell) and pin == "A":
                tree_cells.add(name)
                frontier.append((connections["Y"], root, gated))
    for name, (cell, _) in cells.items():
        if name.startswith("clkbuf_") and name not in tree_cells:
            fail(f"clock buffer {name} is not on the traced clock network")
        if is_clock_gate(cell) and name not in tree_cells:
            fail(f"clock gate {name} is not on the traced clock network")
    clocked = {name for name, (cell, conn) in cells.items()
               if (is_register(cell) and conn.get("CLK") in clock_nets)
               or (is_macro(cell) and conn.get("rclk") in clock_nets and conn.get("wclk") in clock_nets)}
    for name, (cell, _) in cells.items():
        if (is_register(cell) or is_macro(cell)) and name not in clocked:
            fail(f"{name} has a clock pin off the traced clock network")

    # Tree power shared among the sinks below each buffer and gate, evenly
    # over the sinks of each net, as the register table's tree column
    sink_share = {}

    def tree_share(name):
        if name in sink_share:
            return sink_share[name]
        cell, connections = cells[name]
        net = connections["GCLK" if is_clock_gate(cell) else "Y"]
        share = collections.Counter()
        loads = sinks[net]
        for sink, pin in loads:
            if sink in tree_cells:
                for unit, weight in tree_share(sink).items():
                    share[unit] += weight / len(loads)
            elif sink != "port" and (is_register(cells[sink][0]) or is_macro(cells[sink][0])):
                unit = unit_of(sink)
                share["RAM clock pins" if is_macro(cells[sink][0]) else unit] += 1.0 / len(loads)
            else:
                share["other loads"] += 1.0 / len(loads)
        sink_share[name] = share
        return share

    sys.setrecursionlimit(10000)
    tree_by_unit = collections.Counter()
    for name in tree_cells:
        for unit, weight in tree_share(name).items():
            tree_by_unit[unit] += mw(sum(signoff[name][1][:3])) * weight

    # ------------------------------------------------------------------------
    # Cone labels
    # ------------------------------------------------------------------------

    # Each logic cell's power is shared among the endpoints that its
    # output reaches, weighted evenly over the sinks of each net
    def endpoint_label(name, pin):
        if name == "port":
            return ("output ports", "port")
        cell, _ = cells[name]
        if is_macro(cell):
            return (unit_of(name), "RAM input")
        if is_clock_gate(cell):
            return (unit_of(name), "gate enable")
        if is_register(cell):
            if pin in ("SI", "SE"):
                return ("scan chains and scan enable", "scan")
            if pin in ("RESETN", "SETN"):
                return ("reset synchronizers", "reset")
            return (unit_of(name), "register input")
        return None

    logic = [name for name, (cell, _) in cells.items()
             if not (is_register(cell) or is_macro(cell) or is_physical(cell) or name in tree_cells)]
    logic_set = set(logic)
    fanout = {}
    waiting = {}
    users = collections.defaultdict(list)
    for name in logic:
        cell, connections = cells[name]
        entries = []
        for pin, net in connections.items():
            if directions[cell][base_pin(pin)] != "output":
                continue
            for sink in sinks[net]:
                entries.append(sink)
        fanout[name] = entries
        pending = {sink for sink, _ in entries if sink in logic_set}
        waiting[name] = len(pending)
        for sink in pending:
            users[sink].append(name)
    labels = {}
    ready = [name for name in logic if waiting[name] == 0]
    while ready:
        name = ready.pop()
        share = collections.Counter()
        entries = fanout[name]
        for sink, pin in entries:
            if sink in logic_set:
                for label, weight in labels[sink].items():
                    share[label] += weight / len(entries)
            else:
                label = endpoint_label(sink, pin)
                if label is None or label[0] is None:
                    fail(f"{name} drives {sink}.{pin}, which belongs to no unit")
                share[label] += 1.0 / len(entries)
        if not entries:
            share[("unloaded", "none")] = 1.0
        labels[name] = share
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if len(labels) != len(logic):
        fail(f"{len(logic) - len(labels)} logic cells sit in a combinational loop")

    # ------------------------------------------------------------------------
    # Groups
    # ------------------------------------------------------------------------

    table = collections.OrderedDict()
    counts = collections.Counter()

    # Kinds come from the first three figures, the allowance apart
    def add(group, item, values, weight=1.0, count=1, fixed=0.0):
        row = table.setdefault((group, item), [0.0, 0.0, 0.0, 0.0])
        for index in range(3):
            row[index] += values[index] * weight
        row[3] += fixed * weight
        counts[(group, item)] += count

    for group, item in (
            ("clock network", "tree buffers and inverters"),
            ("clock network", "stage clock gates"),
            ("clock network", "RAM port clock gates"),
            ("clock network", "register clock pins"),
            ("clock network", "RAM read clock pins"),
            ("clock network", "RAM write clock pins")):
        table[(group, item)] = [0.0, 0.0, 0.0, 0.0]

    register_units = collections.defaultdict(lambda: collections.Counter())
    ram_rows = collections.defaultdict(lambda: collections.Counter())
    grouped = set()

    for name, (cell, values) in signoff.items():
        if is_physical(cell):
            add("taps and fill", "tap cells" if cell.startswith("TAPCELL") else "fill cells", values)
        elif name in tree_cells:
            if is_clock_gate(cell):
                port_gate = re.search(r"\.u_(read|write)_icg$", name) is not None
                add("clock network", "RAM port clock gates" if port_gate else "stage clock gates", values)
            else:
                add("clock network", "tree buffers and inverters", values)
        elif is_register(cell):
            unit = unit_of(name)
            if unit is None:
                fail(f"register {name} belongs to no unit")
            clock_pin = clock_only[name][1][0]
            if clock_pin > values[0] * (1 + 1e-6) + 1e-15:
                fail(f"register {name}: clock pin internal power above its whole internal power")
            add("clock network", "register clock pins", (clock_pin, 0.0, 0.0), count=0)
            add("register data", unit, (values[0] - clock_pin, values[1], values[2]))
            counts[("clock network", "register clock pins")] += 1
            root, gated = clock_nets[cells[name][1]["CLK"]]
            edges = activity.get(f"{name}.CLK", (0.0, 0.0))[0] / activity[root][0]
            enable = re.search(r"\$_(\w+?)_", name)
            entry = register_units[unit]
            entry["flops"] += 1
            entry["clock_mw"] += mw(clock_pin)
            entry["data_mw"] += mw(sum(values[:3]) - clock_pin)
            if gated:
                entry["gated"] += 1
                entry["gated_clock_mw"] += mw(clock_pin)
            elif enable and "E" in enable.group(1):
                entry["enabled"] += 1
                entry["enabled_clock_mw"] += mw(clock_pin)
            entry["edges"] += edges
        elif is_macro(cell):
            unit = unit_of(name)
            bank = re.search(r"g_bank\[(\d)\]", name)
            ram = "context RAMs" if unit == "context store" else f"hold bank {bank.group(1)}"
            # The split run keeps the read port alone, then its clock pin
            # alone, then the write clock pin alone
            read_port = clock_only[name][1][0]
            read = read_clock[name][1][0]
            write = write_clock[name][1][0]
            read_pins = read_port - read
            write_pins = values[0] - read_port - write
            if min(read, write, read_pins, write_pins) < -1e-12:
                fail(f"macro {name}: port split out of order")
            for side, figure, enable in (("read", read_pins, "ren_in"), ("write", write_pins, "wen_in")):
                expected = activity.get(f"{name}.{enable}", (0.0, 0.0))[0] * energy[enable] * 1e-12
                if abs(figure - expected) > 1e-9 + 0.01 * expected:
                    fail(f"macro {name}: {side} pins take {figure} W, not the {expected} W of {enable} alone")
            add("clock network", "RAM read clock pins", (read, 0.0, 0.0))
            add("clock network", "RAM write clock pins", (write, 0.0, 0.0), count=0)
            add("RAM macros", "context RAMs, pins, outputs and leakage" if ram == "context RAMs"
                else "hold banks, pins, outputs and leakage", (read_pins + write_pins, values[1], values[2]))
            row = ram_rows[ram]
            row["macros"] += 1
            row["read"] += mw(read + read_pins + values[1])
            row["write"] += mw(write + write_pins)
            row["idle"] += mw(values[2])
            if cell in allowance:
                row["allowance"] += allowance[cell]
                add("RAM macros", "fixed allowance in the sign-off limits", (0.0, 0.0, 0.0), fixed=allowance[cell] * 1e-3)
        elif name.startswith("spare_"):
            add("spare cells", "unused spare cells", values)
        elif repair_kind(name) is not None:
            kind = repair_kind(name)
            group = "hold-fix buffers" if kind == "hold" else "other repair buffers"
            for (unit, pin_class), weight in labels[name].items():
                item = destination(pin_class, unit)
                if kind != "hold":
                    item = f"{kind}, {item}"
                add(group, item, values, weight, 0)
            counts[(group, kind)] += 1
        elif cell.startswith("TIE"):
            add("tie cells", "tie cells", values)
        elif LOGIC_NAMES.match(name) or unit_of(name) is not None or name.startswith("u_"):
            for (unit, pin_class), weight in labels[name].items():
                add("combinational logic", unit, values, weight, 0)
            counts[("combinational logic", "all")] += 1
        else:
            fail(f"instance {name} ({cell}) falls into no group")
        grouped.add(name)

    if grouped != set(signoff):
        fail("some instances were not grouped")

    # ------------------------------------------------------------------------
    # Check against the run's total
    # ------------------------------------------------------------------------

    total = sum(sum(row) for row in table.values())
    if abs(mw(total) - power_mw) > 1e-3 * power_mw:
        fail(f"groups add up to {mw(total):.3f} mW, the run reports {power_mw:.3f} mW")
    ram_total = sum(sum(row) for (group, item), row in table.items()
                    if group == "RAM macros" or item.startswith("RAM read") or item.startswith("RAM write"))
    if abs(mw(ram_total) - figures["macro_power_mw"]) > 1e-3 * figures["macro_power_mw"]:
        fail(f"RAM rows add up to {mw(ram_total):.3f} mW, the run reports {figures['macro_power_mw']:.3f} mW")
    gates_and_tree = sum(sum(table[("clock network", item)]) for item in
                         ("tree buffers and inverters", "stage clock gates", "RAM port clock gates"))

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    def line(label, values, share_of):
        total_value = sum(values)
        return (f"{label:58s}" + "".join(f"{mw(v):10.3f}" for v in values)
                + f"{mw(total_value):10.3f}{100 * total_value / share_of:8.1f}%")

    heading = (f"{'Group':58s}{'internal':>10s}{'switch':>10s}{'leakage':>10s}{'fixed':>10s}"
               f"{'total':>10s}{'share':>9s}")
    print(f"Power by group, mW, from {os.path.join(args.run, 'power', 'instances.tsv')}")
    print(heading)
    table = collections.OrderedDict(sorted(table.items(), key=lambda entry: order(entry[0])))
    group_totals = collections.OrderedDict()
    for (group, item), values in table.items():
        totals = group_totals.setdefault(group, [0.0, 0.0, 0.0, 0.0])
        for index in range(4):
            totals[index] += values[index]
    tsv_rows = []
    for group, totals in group_totals.items():
        print(line(group, totals, total))
        tsv_rows.append((group, "", *totals))
        for (row_group, item), values in table.items():
            # Cone shares under half a microwatt are left out of the listing
            if row_group == group and (counts[(row_group, item)] or abs(sum(values)) >= 5e-7):
                print(line(f"  {item}", values, total))
                tsv_rows.append((group, item, *values))
    print(line("total", [sum(row[i] for row in table.values()) for i in range(4)], total))
    print(f"check: {mw(total):.3f} mW against power_mw {power_mw:.3f} mW in report.json, "
          f"RAM rows {mw(ram_total):.3f} against macro_power_mw {figures['macro_power_mw']:.3f}, "
          f"tree and gates {mw(gates_and_tree):.3f} against clock_power_mw {figures['clock_power_mw']:.3f}")

    print()
    print("RAM macros by unit and access, mW (typical view)")
    print(f"{'RAMs':18s}{'macros':>8s}{'read':>10s}{'write':>10s}{'idle':>10s}{'allowance':>11s}{'total':>10s}")
    for ram, row in ram_rows.items():
        print(f"{ram:18s}{row['macros']:8d}{row['read']:10.3f}{row['write']:10.3f}{row['idle']:10.3f}"
              f"{row['allowance']:11.3f}{row['read'] + row['write'] + row['idle'] + row['allowance']:10.3f}")

    print()
    print("Registers by unit: flops, clocks and clock pin power")
    print(f"{'unit':36s}{'flops':>7s}{'gated':>7s}{'enable':>8s}{'edges':>7s}"
          f"{'clock':>9s}{'gated':>9s}{'enable':>9s}{'rest':>9s}{'tree':>9s}")
    for unit, entry in sorted(register_units.items(), key=lambda item: -item[1]["clock_mw"]):
        print(f"{unit:36s}{entry['flops']:7d}{entry['gated']:7d}{entry['enabled']:8d}"
              f"{entry['edges'] / entry['flops']:7.2f}"
              f"{entry['clock_mw']:9.3f}{entry['gated_clock_mw']:9.3f}{entry['enabled_clock_mw']:9.3f}"
              f"{entry['data_mw']:9.3f}{tree_by_unit.get(unit, 0.0):9.3f}")
    for unit in sorted(set(tree_by_unit) - set(register_units)):
        print(f"{unit:36s}{'':47s}{'':18s}{tree_by_unit[unit]:9.3f}")
    print("edges: clock pin edges as a share of the root clock's; gated: behind a clock gate; enable: "
          "free clock with an enable multiplexer; rest: data part of internal power, switching and leakage; "
          "tree: tree buffers and gates above the unit's clock pins")
    if abs(sum(tree_by_unit.values()) - mw(gates_and_tree)) > 1e-3 * mw(gates_and_tree):
        fail("tree power shared among the units does not add up to the tree's")

    print()
    print("Cell counts: " + ", ".join(f"{group} / {item} {count}" for (group, item), count in counts.items()
                                      if count and group in ("clock network", "hold-fix buffers",
                                                             "combinational logic", "other repair buffers",
                                                             "spare cells")))

    # ------------------------------------------------------------------------
    # Clock wires, threshold voltages, activity
    # ------------------------------------------------------------------------

    spef = os.path.join(args.run, "parasitics", "TT.spef")
    codes = {}
    wire = {}
    with open(spef) as parasitics:
        in_map = False
        for line in parasitics:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                _, code, capacitance = line.split()
                net = codes.get(code, code).replace("\\", "")
                if net in clock_nets:
                    wire[net] = float(capacitance)
            elif in_map and line.startswith("*") and not line.startswith(("*PORTS", "*POWER", "*GROUND")):
                fields = line.split()
                if len(fields) == 2:
                    codes[fields[0]] = fields[1]
                else:
                    in_map = False
    missing = [net for net in clock_nets if net not in wire and net not in ports["input"]]
    if missing:
        fail(f"{len(missing)} clock nets have no parasitics in {spef}, for example {missing[0]}")
    leaf_nets = [net for net in wire if not any(sink in tree_cells for sink, _ in sinks[net])]
    print()
    print(f"Clock net wire capacitance (TT): {sum(wire.values()):.3f} pF on {len(wire)} nets, "
          f"{sum(wire[net] for net in leaf_nets):.3f} pF on {len(leaf_nets)} leaf nets")

    by_threshold = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, values) in signoff.items():
        if is_physical(cell) or is_macro(cell):
            continue
        entry = by_threshold[cell.rsplit("_", 1)[-1]]
        entry[0] += 1
        entry[1] += mw(sum(values[:3]))
        entry[2] += mw(values[2])
    placed = sum(entry[0] for entry in by_threshold.values())
    print("Cells by threshold voltage: " + ", ".join(
        f"{vt} {entry[0]} ({100 * entry[0] / placed:.1f}%, {entry[1]:.3f} mW, leakage {entry[2]:.3f} mW)"
        for vt, entry in sorted(by_threshold.items())))

    def high_share(pin):
        if pin not in activity:
            fail(f"no activity on {pin}")
        return activity[pin][1]

    launch_valid = [name for name in cells if re.match(r"u_back\.u_launch\.s8_valid\b", name)]
    if len(launch_valid) != 1:
        fail(f"found {len(launch_valid)} S8 valid registers")
    hold_writes = max(high_share(f"{name}.wen_in") for name, (cell, _) in cells.items()
                      if is_macro(cell) and unit_of(name) == "hold buffer pool")
    context_reads = max(high_share(f"{name}.ren_in") for name, (cell, _) in cells.items()
                        if is_macro(cell) and unit_of(name) == "context store")
    print(f"Workload: back end valid in {100 * (1 - high_share(launch_valid[0] + '.QN')):.1f}% of cycles, "
          f"hold banks written in at most {100 * hold_writes:.2f}%, context RAMs read in {100 * context_reads:.1f}%")

    # The analysis charges the macro's bus pins nothing, although the view
    # lists an energy for them, so their figure is given apart
    uncharged = collections.Counter()
    for name, (cell, connections) in cells.items():
        if not is_macro(cell):
            continue
        for pin in connections:
            if "[" in pin and directions[cell][base_pin(pin)] == "input":
                uncharged[(unit_of(name), base_pin(pin))] += activity.get(f"{name}.{pin}", (0.0, 0.0))[0] \
                    * energy[base_pin(pin)] * 1e-12
    print("RAM bus pins, energy in the view not charged by the analysis: "
          f"{mw(sum(uncharged.values())):.3f} mW, hold bank write data "
          f"{mw(uncharged[('hold buffer pool', 'wdata_in')]):.3f} mW")

    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("group\titem\tinternal_mw\tswitching_mw\tleakage_mw\tfixed_mw\ttotal_mw\n")
            for group, item, *values in tsv_rows:
                out.write(f"{group}\t{item}\t" + "\t".join(f"{mw(v):.4f}" for v in values)
                          + f"\t{mw(sum(values)):.4f}\n")


if __name__ == "__main__":
    main()
