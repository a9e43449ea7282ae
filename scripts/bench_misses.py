#!/usr/bin/env python3
# ============================================================================
# bench_misses.py : failing bench runs held to their own rows
# ============================================================================

import argparse
import pathlib
import re
import sys

VERDICT = re.compile(r"^(PASS|FAIL)  (\w+)$")
TOTALS = re.compile(r"^(\d+) passed, (\d+) failed$")
HELD = re.compile(r"held to ([\d,]+) errors?, all on the latency bound, and a latency max of (\d+) cycles")

LATENCY_ERROR = re.compile(r"^ERROR cycle \d+ \([\d.]+ ns\): burst \d+ on channel \d+ left \d+ counted cycles "
                           r"after its closing word arrived, bound \d+ \(in \d+, out \d+"
                           r"(, directly behind a released held burst|, a release ended in cycle \d+ meanwhile)?\)$")
SUPPRESSED = "ERROR further messages suppressed"
SUMMARY = re.compile(r"^SUMMARY (\w+): .*, latency max (\d+) \(burst \d+\) mean [\d.]+, (\d+) errors$")
OVER = re.compile(r"^NOTE latency: .*, (\d+) bursts over the bound \(\d+ with a release meanwhile\)$")
OTHER_LINES = ("NOTE ", "FIGURE ", "SUMMARY ")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_verdicts(path):
    """Each run's verdict from the bench target's output, in run order"""
    if not path.is_file():
        sys.exit(f"bench_misses: {path} is missing")
    verdicts = {}
    totals = None
    for line in path.read_text().splitlines():
        match = VERDICT.match(line)
        if match:
            verdicts[match.group(2)] = match.group(1)
        match = TOTALS.match(line)
        if match:
            totals = int(match.group(1)), int(match.group(2))
    counted = (sum(v == "PASS" for v in verdicts.values()), sum(v == "FAIL" for v in verdicts.values()))
    if totals is None or totals != counted:
        sys.exit(f"bench_misses: {path} does not end with the count of its {len(verdicts)} runs")
    return verdicts


def read_rows(path, key):
    """Rows key/RUN of the pending list, with what each run is held to"""
    rows = {}
    for line in path.read_text().splitlines():
        if not line.startswith(key + "/"):
            continue
        name, _, text = line[len(key) + 1:].partition(" ")
        match = HELD.search(text)
        rows[name] = (int(match.group(1).replace(",", "")), int(match.group(2))) if match else None
    return rows


# ----------------------------------------------------------------------------
# One failing run against its row
# ----------------------------------------------------------------------------

def judge_log(path, run, errors_held, latency_held):
    """Faults of a run's log against its row, none when it fails as held"""
    if not path.is_file():
        return [f"{path} is missing"]
    faults = []
    printed = 0
    suppressed = False
    verdicts = []
    summaries = []
    overs = []
    for line in path.read_text().splitlines():
        if LATENCY_ERROR.match(line):
            printed += 1
        elif line == SUPPRESSED:
            suppressed = True
        elif line in ("BENCH PASS", "BENCH FAIL"):
            verdicts.append(line)
        elif line.startswith(OTHER_LINES):
            summaries += SUMMARY.findall(line)
            overs += OVER.findall(line)
        else:
            faults.append(f"unparsed line: {line}")

    if verdicts != ["BENCH FAIL"]:
        faults.append(f"verdict lines {verdicts}, expected one BENCH FAIL")
    if len(summaries) != 1 or summaries[0][0] != run:
        return faults + ["no single SUMMARY line of the run"]
    if len(overs) != 1:
        return faults + ["no single NOTE latency line"]
    latency, errors = int(summaries[0][1]), int(summaries[0][2])
    over = int(overs[0])

    if errors != errors_held:
        faults.append(f"{errors} errors, held to {errors_held}")
    if over != errors:
        faults.append(f"{errors - over} of {errors} errors are not on the latency bound")
    expected_lines = printed < errors if suppressed else printed == errors
    if not expected_lines:
        faults.append(f"{printed} latency error lines printed for {errors} errors")
    if latency != latency_held:
        faults.append(f"latency max {latency}, held to {latency_held}")
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("verdicts", type=pathlib.Path, help="output of the bench target")
    parser.add_argument("logs", type=pathlib.Path, help="folder of the run logs")
    parser.add_argument("pending", type=pathlib.Path)
    parser.add_argument("--key", required=True, help="row key before the run name, for example bench_slots1")
    args = parser.parse_args()

    verdicts = read_verdicts(args.verdicts)
    rows = read_rows(args.pending, args.key)
    failed = False

    for run, verdict in verdicts.items():
        if verdict == "PASS":
            if run in rows:
                print(f"passes but listed: {args.key}/{run}, remove its row")
                failed = True
            continue
        if run not in rows:
            print(f"not listed: {args.key}/{run}")
            failed = True
            continue
        if rows[run] is None:
            print(f"row {args.key}/{run} does not say what the run is held to")
            failed = True
            continue
        errors_held, latency_held = rows[run]
        faults = judge_log(args.logs / f"{run}.log", run, errors_held, latency_held)
        if faults:
            print(f"differs from its row: {args.key}/{run}")
            for fault in faults[:10]:
                print(f"      {fault}")
            failed = True
        else:
            print(f"listed miss: {args.key}/{run}, {errors_held} errors on the latency bound, "
                  f"latency max {latency_held}, as its row")

    for run in sorted(set(rows) - set(verdicts)):
        print(f"listed but not run: {args.key}/{run}")
        failed = True

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
