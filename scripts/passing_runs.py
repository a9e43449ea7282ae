#!/usr/bin/env python3
# ============================================================================
# passing_runs.py : design.json without the runs listed as misses
# ============================================================================

import json
import re
import sys

design_path, pending_path = sys.argv[1:3]
# the configuration whose rows count: tsu (revision A), tsu_eco, tsu_revc, tsu_revd
name = sys.argv[3] if len(sys.argv) > 3 else "tsu"

listed = set()
for line in open(pending_path):
    match = re.match(re.escape(name) + r":bench:run/test=(\w+)\s", line)
    if match:
        listed.add(match.group(1))

design = json.load(open(design_path))
plusargs = design["bench"]["plusargs"]
kept = [arg for arg in plusargs if arg.removeprefix("+test=") not in listed]

# A listed run that the bench does not have is a stale entry
missing = listed - {arg.removeprefix("+test=") for arg in plusargs}
if missing:
    sys.exit(f"listed runs that the bench does not have: {', '.join(sorted(missing))}")

print(f"runs left out: {', '.join(sorted(listed)) or 'none'}", file=sys.stderr)
design["bench"]["plusargs"] = kept
json.dump(design, sys.stdout, indent=2)
print()
