# ============================================================================
# check_clocks.py : port register skew and clock slew limits
# ============================================================================

import re
import sys

# Skew at the port registers within 5% of the period, clock slew at the
# register and macro clock pins within the tree's limit (Tabora-TSU
# specification, section 14.2)
SKEW_PCT = 5.0

path = sys.argv[1]
lines = open(path).read().splitlines()
failures = []
seen_skew = set()
seen_slew = set()

for line in lines:
    name = line.split()[0] if line.split() else ""
    if name.startswith("port_skew_"):
        match = re.match(r"port_skew_(\w+)\s+(\w+)\s+insertion\s+[-0-9.]+ ps,.*off the mean\s+([-0-9.]+) ps \(([-0-9.]+) % of the period\)", line)
        if not match:
            sys.exit(f"FAIL  unread line in {path}: {line}")
        clock, corner, off, pct = match.groups()
        seen_skew.add((clock, corner))
        state = "PASS" if float(pct) <= SKEW_PCT else "FAIL"
        print(f"{state}  skew {clock} {corner}: {off} ps off the mean, {pct}% of the period (limit {SKEW_PCT}%)")
        if state == "FAIL":
            failures.append(line)
    elif name == "clock_slew_gates_typical":
        # No limit covers the clock gates' own clock pins, so the figure is
        # reported and not judged
        seen_slew.add("gates_typical")
        print(f"INFO  {line}")
    elif name.startswith("clock_slew_"):
        match = re.match(r"clock_slew_(\w+)\s+([-0-9.]+) ps at (\S+), (\d+) of (\d+) pins over ([0-9.]+) ps", line)
        if not match:
            sys.exit(f"FAIL  unread line in {path}: {line}")
        corner, worst, pin, over, pins, limit = match.groups()
        seen_slew.add(corner)
        state = "PASS" if int(over) == 0 and int(pins) > 0 else "FAIL"
        print(f"{state}  clock slew {corner}: worst {worst} ps at {pin}, {over} of {pins} pins over {limit} ps")
        if state == "FAIL":
            failures.append(line)

for clock in ("clk", "hclk"):
    for corner in ("slow", "fast", "typical"):
        if (clock, corner) not in seen_skew:
            failures.append(f"no skew line for {clock} at {corner}")
            print(f"FAIL  skew {clock} {corner}: missing from {path}")
for name in ("typical", "gates_typical"):
    if name not in seen_slew:
        failures.append(f"no clock slew line {name}")
        print(f"FAIL  clock slew {name}: missing from {path}")

print(f"{'FAIL' if failures else 'PASS'}  clocks: {len(failures)} failures in {path}")
sys.exit(1 if failures else 0)
