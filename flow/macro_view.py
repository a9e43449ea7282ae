# ============================================================================
# macro_view.py : RAM macro abstract with supply stripes clear of pins
# ============================================================================

import re
import sys

# The kit's abstract starts its M4 supply stripes at x = 0.048 um, 0.024 um
# from the M4 signal pins on the west edge, where M4 needs 0.072 um beside
# wide metal. Its own M4 obstruction starts at x = 0.100 um. Each supply
# rectangle on M4 is cut back to that obstruction edge, and the rest of the
# view is written unchanged.

source_path, target_path = sys.argv[1], sys.argv[2]
text = open(source_path).read().splitlines()

obstruction_left = None
in_obs = False
layer = None
for line in text:
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obs = True
    elif in_obs and words[:1] == ["LAYER"]:
        layer = words[1]
    elif in_obs and words[:1] == ["RECT"] and layer == "M4":
        obstruction_left = float(words[1])
    elif in_obs and words[:1] == ["END"]:
        in_obs = False
if obstruction_left is None:
    sys.exit(f"{source_path}: no M4 obstruction found")

rect = re.compile(r"^(\s*RECT\s+)(\S+)(\s+\S+\s+\S+\s+\S+\s*;.*)$")
output = []
pin = None
layer = None
moved = 0
for line in text:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
        pin = None
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif pin in ("VDD", "VSS") and layer == "M4" and words[:1] == ["RECT"]:
        match = rect.match(line)
        if not match:
            sys.exit(f"{source_path}: unread supply rectangle: {line.strip()}")
        if float(match.group(2)) < obstruction_left:
            line = f"{match.group(1)}{obstruction_left:.3f}{match.group(3)}"
            moved += 1
    output.append(line)

if moved == 0:
    sys.exit(f"{source_path}: no supply stripe starts west of the M4 obstruction")
open(target_path, "w").write("\n".join(output) + "\n")
print(f"{target_path}: {moved} supply stripes start at x = {obstruction_left:.3f} um")
