#!/usr/bin/env python3
# ============================================================================
# eco_mutants.py : drawn mutants on the lines that the patches add
# ============================================================================

import csv
import difflib
import pathlib
import re
import sys

table_path, patched_dir, original_dir, *units = sys.argv[1:]
patched_dir = pathlib.Path(patched_dir)
original_dir = pathlib.Path(original_dir)

# lines of each patched file that the patches add or change
added = {}
for path in sorted((patched_dir / "rtl").glob("*.v")):
    original = original_dir / path.name
    before = original.read_text().splitlines() if original.is_file() else []
    after = path.read_text().splitlines()
    lines = set()
    matcher = difflib.SequenceMatcher(None, before, after, autojunk=False)
    for tag, _, _, start, end in matcher.get_opcodes():
        if tag in ("replace", "insert"):
            lines.update(range(start + 1, end + 1))
    if lines:
        added[path.name] = lines

drawn = 0
on_patch = []
unplaced = []
for row in csv.DictReader(open(table_path)):
    drawn += 1
    verdict = row["verdict"]
    match = re.match(r'"?(?:\S*/)?(tsu\w*\.v):(\d+): ', row["change"])
    if not match:
        if verdict in ("set aside", "proved equivalent"):
            continue
        # a cell that synthesis made without a source place: listed on its
        # own with the logic that it belongs to, never taken as off the patch
        logic = re.search(r"in the logic of (\S+)", row["change"])
        if not logic:
            sys.exit(f"{table_path}: no place and no logic in mutant {row['number']}: {row['change'][:80]}")
        unplaced.append((row["number"], row["draw"], verdict, row["run"], row["change"]))
        continue
    name, line = match.group(1), int(match.group(2))
    if line in added.get(name, ()):
        on_patch.append((row["number"], row["draw"], verdict, row["run"], row["change"]))

if drawn == 0:
    sys.exit(f"{table_path}: no mutants")

caught = sum(1 for entry in on_patch if entry[2] == "caught")
print(f"{table_path}: {drawn} drawn, {len(on_patch)} on lines the patches add, {caught} caught")
for number, draw, verdict, run, change in on_patch:
    print(f"  {number:>4} {draw:8s} {verdict:12s} {run or '-':16s} {change[:150]}")
if unplaced:
    caught = sum(1 for entry in unplaced if entry[2] == "caught")
    print(f"  and {len(unplaced)} with no source line, {caught} caught:")
    for number, draw, verdict, run, change in unplaced:
        print(f"  {number:>4} {draw:8s} {verdict:12s} {run or '-':16s} {change[:150]}")
