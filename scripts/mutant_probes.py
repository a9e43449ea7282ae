#!/usr/bin/env python3
# ============================================================================
# mutant_probes.py : hand-written mutants of a patched copy, run on its bench
# ============================================================================
#
# Each probe is one text change in one RTL file of the copy, written out as a
# mutant of the sign-off's draw would act. The copy is taken again for each
# probe, the change must match exactly once, and every bench run is made with
# it. Each probe's runs are set against the unchanged copy's at the same
# SLOTS: a run that passes there and fails with the probe catches it; a run
# that fails there is compared by its error count, which shows a change but
# not its absence.
#
#   mutant_probes.py PROBES SOURCE OUT
#
# PROBES holds blocks of 'key: value' lines, separated by blank lines; '#'
# starts a comment line. A block has a name, optionally slots (2 unless
# given) and a reason (why), and one or more changes, each a file line
# followed by its old and new lines.
# Each bench is made by 'make revd-probe-bench PROBE_SRC=... PROBE_DIR=...
# BENCH_SLOTS=...', whose output gives a PASS or FAIL line and a SUMMARY
# line for each run. A run without both, or a probe whose change does not
# match once, stops the script with an error.

import pathlib
import re
import shutil
import subprocess
import sys

probes_path, source, out = sys.argv[1:4]
source = pathlib.Path(source)
out = pathlib.Path(out)
KEYS = {"name", "file", "old", "new", "slots", "why"}


def read_probes(path):
    probes, block = [], None
    for number, line in enumerate(list(open(path)) + ["\n"], 1):
        line = line.rstrip("\n")
        if line.startswith("#"):
            continue
        if not line.strip():
            if block:
                probes.append(block)
                block = None
            continue
        match = re.match(r"(\w+): (.*)$", line)
        if not match or match.group(1) not in KEYS:
            sys.exit(f"{path}:{number}: not a probe line: {line}")
        key, value = match.groups()
        block = block or {"changes": []}
        if key == "file":
            block["changes"].append({"file": value})
        elif key in ("old", "new"):
            if not block["changes"] or key in block["changes"][-1]:
                sys.exit(f"{path}:{number}: {key} without its file line")
            block["changes"][-1][key] = value
        elif key in block:
            sys.exit(f"{path}:{number}: {key} given twice")
        else:
            block[key] = value
    for probe in probes:
        if "name" not in probe or not probe["changes"]:
            sys.exit(f"{path}: probe {probe.get('name', '?')} lacks a name or a change")
        for change in probe["changes"]:
            if {"old", "new"} - change.keys():
                sys.exit(f"{path}: probe {probe['name']}: a change in {change['file']} lacks old or new")
    return probes


def bench(copy, folder, slots):
    command = ["make", "--no-print-directory", "revd-probe-bench",
               f"PROBE_SRC={copy}", f"PROBE_DIR={folder}", f"BENCH_SLOTS={slots}"]
    result = subprocess.run(command, capture_output=True, text=True)
    (folder.parent / (folder.name + ".out")).write_text(result.stdout + result.stderr)
    runs, name = {}, None
    for line in result.stdout.splitlines():
        match = re.match(r"(PASS|FAIL)  (\w+)$", line)
        if match:
            name = match.group(2)
            runs[name] = [match.group(1), None]
            continue
        match = re.match(r"\s+SUMMARY (\w+): .*, (\d+) errors$", line)
        if match and match.group(1) == name:
            runs[name][1] = int(match.group(2))
    broken = [run for run, (_, errors) in runs.items() if errors is None]
    if not runs or broken:
        sys.exit(f"{folder}: bench output without a verdict and summary for {', '.join(broken) or 'any run'}")
    return runs


def copy_of(name):
    copy = out / name / "src"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(source, copy)
    return copy


probes = read_probes(probes_path)
names = [probe["name"] for probe in probes]
if len(set(names)) != len(names):
    sys.exit(f"{probes_path}: probe names repeat")

baseline = {}
for slots in sorted({probe.get("slots", "2") for probe in probes}):
    baseline[slots] = bench(copy_of(f"unchanged-{slots}"), out / f"unchanged-{slots}" / "bench", slots)
    passing = [run for run, (verdict, _) in baseline[slots].items() if verdict == "PASS"]
    print(f"unchanged copy, SLOTS = {slots}: {len(passing)} of {len(baseline[slots])} runs pass")

for probe in probes:
    slots = probe.get("slots", "2")
    copy = copy_of(probe["name"])
    for change in probe["changes"]:
        target = copy / change["file"]
        text = target.read_text()
        if text.count(change["old"]) != 1:
            sys.exit(f"probe {probe['name']}: the text to change occurs {text.count(change['old'])} times in {change['file']}")
        target.write_text(text.replace(change["old"], change["new"]))
    runs = bench(copy, out / probe["name"] / "bench", slots)
    if runs.keys() != baseline[slots].keys():
        sys.exit(f"probe {probe['name']}: runs differ from the unchanged copy's")
    caught, changed = [], []
    for run, (verdict, errors) in runs.items():
        base_verdict, base_errors = baseline[slots][run]
        if base_verdict == "PASS" and verdict == "FAIL":
            caught.append(f"{run} ({errors} errors)")
        elif base_verdict == "FAIL" and (verdict != "FAIL" or errors != base_errors):
            changed.append(f"{run} ({base_errors} -> {errors} errors)")
    if caught:
        outcome = "caught by " + ", ".join(caught)
    else:
        outcome = "not caught by a passing run"
    if changed:
        outcome += "; failing runs changed: " + ", ".join(changed)
    elif not caught:
        outcome += "; failing runs keep their error counts"
    print(f"{probe['name']} (SLOTS = {slots}): {outcome}")
