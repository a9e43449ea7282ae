#!/usr/bin/env python3
# ============================================================================
# vcd_activity.py : register and clock gate activity from a VCD
# ============================================================================

import argparse
import fnmatch
import gzip
import re
import sys

import numpy

# Rows of a vector buffered before they are counted
BATCH_ROWS = 2048

ZERO = ord("0")
ONE = ord("1")


def fail(message):
    sys.exit(f"vcd_activity.py: {message}")


def tcl_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Base name and bit of a bit name, the bit None where it has no index
def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Each cell's kind (register, gate, memory or logic) and its output pins,
# bus bits expanded
def read_liberty(paths):
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
    bus_type = re.compile(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", re.S)
    pin_start = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        widths = {}
        for match in bus_type.finditer(text):
            body = match.group(2)
            high = re.search(r"bit_from\s*:\s*(\d+)", body)
            low = re.search(r"bit_to\s*:\s*(\d+)", body)
            if high and low:
                widths[match.group(1)] = (int(high.group(1)), int(low.group(1)))
        starts = [match for match in cell_start.finditer(text)]
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            if re.search(r"^\s*(ff|latch)\s*\(", body, re.M):
                kind = "register"
            elif "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"^\s*memory\s*\(", body, re.M):
                kind = "memory"
            else:
                kind = "logic"
            outputs = []
            pins = list(pin_start.finditer(body))
            for index, pin in enumerate(pins):
                pin_end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
                pin_body = body[pin.end():pin_end]
                if not re.search(r"direction\s*:\s*output", pin_body):
                    continue
                if pin.group(1) == "pin":
                    outputs.append(pin.group(2))
                    continue
                typed = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", pin_body)
                if not typed or typed.group(1) not in widths:
                    fail(f"{path}: bus {pin.group(2)} of {match.group(1)} has no known width")
                high, low = widths[typed.group(1)]
                step = 1 if high >= low else -1
                outputs += [f"{pin.group(2)}[{bit}]" for bit in range(high, low - step, -step)]
            cells[match.group(1)] = (kind, outputs)
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_netlist(path):
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    port = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_]\w*)\s*;")
    instances = []
    inputs = []
    with open(path) as netlist:
        for line in netlist:
            match = port.match(line)
            if match:
                name = match.group(3).lstrip("\\")
                if match.group(1) is None:
                    inputs.append(name)
                else:
                    high, low = int(match.group(1)), int(match.group(2))
                    step = 1 if high >= low else -1
                    inputs += [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
                continue
            match = instance.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    if not instances:
        fail(f"{path}: no instances read")
    return instances, inputs


# ----------------------------------------------------------------------------
# RTL registers
# ----------------------------------------------------------------------------

# Names that each module assigns with a nonblocking assignment, and the
# module of each instance that it holds
def read_rtl(paths):
    text = ""
    for path in paths:
        with open(path) as source:
            text += source.read() + "\n"
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        modules[match.group(1)] = match.group(2)

    target = re.compile(r"(?:^|[;:)]|\bbegin\b|\belse\b)\s*(\{[^{}]*\}|[A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*<=", re.M)
    parameters = r"#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*"
    names = "|".join(sorted(modules, key=len, reverse=True))
    instance = re.compile(rf"^\s*({names})\s*(?:{parameters})?([A-Za-z_]\w*)\s*\(", re.M)

    registers = {}
    children = {}
    for module, body in modules.items():
        found = set()
        for match in target.finditer(body):
            for name in match.group(1).strip("{}").split(","):
                name = re.sub(r"\[.*", "", name).strip()
                if name:
                    found.add(name)
        registers[module] = found
        children[module] = {match.group(2): match.group(1) for match in instance.finditer(body)}

    placed = {child for table in children.values() for child in table.values()}
    tops = sorted(set(modules) - placed)
    if len(tops) != 1:
        fail(f"the RTL has {len(tops)} top modules: {tops}")
    return registers, children, tops[0]


# ----------------------------------------------------------------------------
# VCD header
# ----------------------------------------------------------------------------

# Time step of the VCD in ns
def read_timescale(text):
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    match = re.fullmatch(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)", text)
    if not match:
        fail(f"VCD timescale {text!r} not read")
    return int(match.group(1)) * units[match.group(2)]


class Signal:
    def __init__(self, code, width, bits):
        self.code = code
        self.width = width
        self.bits = bits


# Signals under the design scope by path, with the declared bit of each
# column, and the register signals among them
def read_header(vcd, scope, registers, children, top):
    inside = scope.split(".")
    stack = []
    modules = []
    signals = {}
    register_paths = []
    timescale = None
    words_of_timescale = None
    for raw in vcd:
        line = raw.decode().strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "$timescale":
            words_of_timescale = []
            words = words[1:]
        if words_of_timescale is not None:
            if "$end" in words:
                words_of_timescale += words[:words.index("$end")]
                timescale = read_timescale("".join(words_of_timescale))
                words_of_timescale = None
            else:
                words_of_timescale += words
            continue
        if words[0] == "$enddefinitions":
            if timescale is None:
                fail("VCD header has no $timescale")
            return signals, register_paths, timescale
        if words[0] == "$scope":
            kind, name = words[1], words[2]
            stack.append(name)
            if stack == inside:
                modules.append(top)
            elif len(stack) > len(inside) and stack[:len(inside)] == inside:
                parent = modules[-1]
                if kind in ("function", "task") or parent is None:
                    modules.append(None)
                elif name in children[parent]:
                    modules.append(children[parent][name])
                else:
                    modules.append(parent)
            else:
                modules.append(None)
            continue
        if words[0] == "$upscope":
            stack.pop()
            modules.pop()
            continue
        if words[0] != "$var" or len(stack) < len(inside) or stack[:len(inside)] != inside:
            continue
        kind, width, code, name = words[1], int(words[2]), words[3], words[4]
        declared = words[5] if len(words) > 6 and words[5].startswith("[") else ""
        if "[" in name:
            name, declared = name[:name.index("[")], name[name.index("["):]
        if kind in ("parameter", "integer", "real", "event", "realtime", "time"):
            continue
        if declared:
            range_match = re.fullmatch(r"\[(-?\d+):(-?\d+)\]", declared)
            if not range_match:
                fail(f"VCD signal {name} has an unread range {declared}")
            high, low = int(range_match.group(1)), int(range_match.group(2))
            step = 1 if high >= low else -1
            bits = list(range(high, low - step, -step))
            if len(bits) != width:
                fail(f"VCD signal {name}: range {declared} against width {width}")
        else:
            bits = [None] if width == 1 else list(range(width - 1, -1, -1))
        path = ".".join(stack[len(inside):] + [name])
        signals[path] = Signal(code.encode(), width, bits)
        module = modules[-1]
        # A name can be a register in one generate block and a wire in another
        if kind in ("reg", "logic", "bit") and module is not None and name in registers.get(module, ()):
            register_paths.append(path)
    fail("VCD header has no $enddefinitions")


# ----------------------------------------------------------------------------
# VCD changes
# ----------------------------------------------------------------------------

# Transitions between 0 and 1 and the time spent at 0 and at 1, for every
# column of one signal. The value before the first change is x.
class Counter:
    def __init__(self, width):
        self.width = width
        self.toggles = numpy.zeros(width, dtype=numpy.int64)
        self.time_one = numpy.zeros(width, dtype=numpy.int64)
        self.time_zero = numpy.zeros(width, dtype=numpy.int64)
        self.last_row = b"x" * width
        self.last_time = None
        self.rows = []
        self.times = []

    def change(self, time, value):
        if self.last_time is None:
            self.last_time = time
        if len(value) < self.width:
            fill = value[:1] if value[:1] in (b"x", b"z", b"X", b"Z") else b"0"
            value = fill * (self.width - len(value)) + value
        self.rows.append(value)
        self.times.append(time)
        if len(self.rows) >= BATCH_ROWS:
            self.count(None)

    def count(self, end):
        if self.last_time is None:
            return
        rows = [self.last_row] + self.rows
        times = self.times + ([end] if end is not None else [])
        spans = numpy.diff(numpy.array([self.last_time] + times, dtype=numpy.int64))
        table = numpy.frombuffer(b"".join(rows), dtype=numpy.uint8).reshape(len(rows), self.width)
        held = table if end is not None else table[:-1]
        self.time_one += ((held == ONE) * spans[:, None]).sum(axis=0)
        self.time_zero += ((held == ZERO) * spans[:, None]).sum(axis=0)
        self.toggles += ((table[1:] ^ table[:-1]) == 1).sum(axis=0)
        self.last_row = rows[-1]
        self.last_time = times[-1] if times else self.last_time
        self.rows = []
        self.times = []


def read_changes(vcd, counters):
    time = None
    start = None
    vectors = 0
    scalars = 0
    for line in vcd:
        first = line[0]
        if first == 35:
            time = int(line[1:])
            if start is None:
                start = time
        elif first == 98 or first == 66:
            space = line.index(b" ")
            counter = counters.get(line[space + 1:].rstrip())
            if counter is not None:
                counter.change(time, line[1:space])
                vectors += 1
        elif first in (48, 49, 120, 122, 88, 90):
            counter = counters.get(line[1:].rstrip())
            if counter is not None:
                counter.change(time, line[:1])
                scalars += 1
    if start is None or time <= start:
        fail("the VCD holds no time")
    for counter in counters.values():
        counter.count(time)
    return start, time, vectors + scalars


# ----------------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------------

# Register bits that synthesis removes: a name and its bits, as single
# indices or ranges high:low, or the name alone for a 1-bit register
def read_removed(path):
    removed = {}
    with open(path) as listing:
        for number, line in enumerate(listing, start=1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            name = fields[0]
            if len(fields) == 1:
                removed[name] = (number, None)
                continue
            bits = set()
            for field in fields[1:]:
                match = re.fullmatch(r"(\d+)(?::(\d+))?", field)
                if not match:
                    fail(f"{path}:{number}: unread bits {field!r}")
                high = int(match.group(1))
                low = int(match.group(2)) if match.group(2) else high
                bits.update(range(min(high, low), max(high, low) + 1))
            removed[name] = (number, bits)
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--netlist", required=True, help="gate-level netlist of the layout")
    parser.add_argument("--rtl", nargs="+", required=True, help="design sources, macro models left out")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scope", required=True, help="instance of the design in the VCD, such as tb.dut")
    parser.add_argument("--removed", required=True, help="register bits that synthesis removes")
    parser.add_argument("--held", nargs="*", default=[], metavar="PATTERN=VALUE",
                        help="flops whose data input is tied, with the value that they hold")
    parser.add_argument("--physical", nargs="*", default=[], metavar="PATTERN",
                        help="cells without a timing view, such as taps and fill")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Design views
    cells = read_liberty(args.liberty)
    instances, inputs = read_netlist(args.netlist)
    registers, children, top = read_rtl(args.rtl)
    removed = read_removed(args.removed)
    held = []
    for entry in args.held:
        pattern, _, value = entry.partition("=")
        if value not in ("0", "1"):
            fail(f"--held {entry}: the value must be 0 or 1")
        held.append((pattern, int(value)))

    opener = gzip.open if args.vcd.endswith(".gz") else open
    with opener(args.vcd, "rb") as vcd:
        signals, register_paths, step_ns = read_header(vcd, args.scope, registers, children, top)

        # Register bits of the VCD by their flop's base name
        register_bits = {}
        for path in register_paths:
            signal = signals[path]
            for column, bit in enumerate(signal.bits):
                name = path if bit is None else f"{path}[{bit}]"
                register_bits[name] = (signal, column)

        # Netlist pins and the VCD column that each one takes
        flop_suffix = re.compile(r"^(.*)\$_\w+_$")
        pins = []
        mapped = set()
        missing = []
        counts = {"register": 0, "held": 0, "gate": 0, "memory": 0, "input": 0}
        for master, name in instances:
            if master not in cells:
                if any(fnmatch.fnmatchcase(master, pattern) for pattern in args.physical):
                    continue
                fail(f"cell {master} of {name} is in no Liberty file given")
            kind, outputs = cells[master]
            if kind == "register":
                if outputs not in (["Q"], ["QN"]):
                    fail(f"flop {name} ({master}) has outputs {outputs}, expected Q or QN alone")
                inverted = outputs == ["QN"]
                tied = [value for pattern, value in held if fnmatch.fnmatchcase(name, pattern)]
                if tied:
                    pins.append(("pin", f"{name}/{outputs[0]}", ("held", tied[0] ^ inverted)))
                    counts["held"] += 1
                    continue
                match = flop_suffix.match(name)
                source = match.group(1) if match else name
                if source not in register_bits:
                    missing.append(f"flop {name}: no register {source} in the VCD")
                    continue
                signal, column = register_bits[source]
                mapped.add(source)
                pins.append(("pin", f"{name}/{outputs[0]}", ("signal", signal, column, inverted)))
                counts["register"] += 1
            elif kind in ("gate", "memory"):
                for output in outputs:
                    base, bit = split_bit(output)
                    signal = signals.get(f"{name}.{base}")
                    if signal is None:
                        missing.append(f"{kind} {name}: no signal {name}.{base} in the VCD")
                        continue
                    if bit not in signal.bits:
                        missing.append(f"{kind} {name}: bit {bit} of {name}.{base} not in the VCD")
                        continue
                    pins.append(("pin", f"{name}/{output}", ("signal", signal, signal.bits.index(bit), False)))
                    counts[kind] += 1
        for name in inputs:
            base, bit = split_bit(name)
            signal = signals.get(base)
            if signal is None or bit not in signal.bits:
                missing.append(f"input {name}: no signal in the VCD")
                continue
            pins.append(("port", name, ("signal", signal, signal.bits.index(bit), False)))
            counts["input"] += 1

        # Register bits of the VCD that no flop takes
        unmapped = sorted(set(register_bits) - mapped)
        excused = 0
        used = set()
        for name in unmapped:
            base, bit = split_bit(name)
            entry = removed.get(base)
            if entry is not None and (entry[1] is None and bit is None or entry[1] is not None and bit in entry[1]):
                excused += 1
                used.add(base)
                continue
            missing.append(f"register {name}: no flop in the netlist")
        for base, (number, _) in removed.items():
            if base not in used:
                missing.append(f"{args.removed}:{number}: {base} lists no register bit that lacks a flop")

        print(f"netlist      {args.netlist}: {len(instances)} instances, {len(inputs)} input ports")
        print(f"VCD          {len(signals)} signals under {args.scope}, {len(register_bits)} register bits")
        print(f"mapped       {counts['register']} flops from register bits, {counts['held']} held flops, "
              f"{counts['gate']} clock gate outputs, {counts['memory']} macro outputs, {counts['input']} input ports")
        print(f"unmapped     {excused} register bits that synthesis removes, as listed in {args.removed}")
        if missing:
            for line in missing[:40]:
                print(f"missing      {line}")
            fail(f"{len(missing)} pins or register bits without a partner, the first {min(40, len(missing))} above")

        # Changes of the signals in use
        counters = {}
        for kind, name, source in pins:
            if source[0] == "signal" and source[1].code not in counters:
                counters[source[1].code] = Counter(source[1].width)
        start, end, changes = read_changes(vcd, counters)

    run_ns = (end - start) * step_ns
    print(f"run          {run_ns:.1f} ns, {changes} changes of {len(counters)} signals read")

    # Activity commands, densities in transitions per ns
    with open(args.output, "w") as output:
        output.write("# Densities in transitions per ns\n")
        output.write("set_cmd_units -time ns\n")
        for kind, name, source in pins:
            if source[0] == "held":
                density, duty = 0.0, float(source[1])
            else:
                _, signal, column, inverted = source
                counter = counters[signal.code]
                density = counter.toggles[column] / run_ns
                time_high = counter.time_zero[column] if inverted else counter.time_one[column]
                duty = time_high / (end - start)
            objects = f"-pins [get_pins {{{tcl_name(name)}}}]" if kind == "pin" else \
                      f"-input_ports [get_ports {{{tcl_name(name)}}}]"
            output.write(f"set_power_activity {objects} -density {density:.6g} -duty {duty:.6g}\n")
    print(f"written      {args.output}: {len(pins)} pins")


if __name__ == "__main__":
    main()
