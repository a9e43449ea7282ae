#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : unified diff of an edited copy, as an ECO patch
# ============================================================================

import argparse
import difflib
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base", type=pathlib.Path)
parser.add_argument("edited", type=pathlib.Path)
parser.add_argument("--banner", required=True, help="banner lines, the first being the file name line")
args = parser.parse_args()


def files(root):
    return {path.relative_to(root).as_posix() for path in root.rglob("*") if path.is_file()}


def lines(path):
    return path.read_text().splitlines(keepends=True) if path.is_file() else []


out = [line + "\n" for line in args.banner.split("\n")] + ["\n"]
for name in sorted(files(args.base) | files(args.edited)):
    old = args.base / name
    new = args.edited / name
    before, after = lines(old), lines(new)
    if before == after:
        continue
    body = list(difflib.unified_diff(before, after,
                                     "/dev/null" if not old.is_file() else f"a/{name}",
                                     "/dev/null" if not new.is_file() else f"b/{name}", n=3))
    if any(not line.endswith("\n") for line in before + after):
        sys.exit(f"{name}: a line without its newline")
    out.append(f"diff --git a/{name} b/{name}\n")
    if not old.is_file():
        out.append("new file mode 100644\n")
    elif not new.is_file():
        out.append("deleted file mode 100644\n")
    out.extend(body)

sys.stdout.write("".join(out))
