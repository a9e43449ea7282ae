#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks, one line a step and a summary
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0

run_step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        echo "PASS  $name  ($((SECONDS - start)) s)"
        return 0
    fi
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" | sed 's/^/      /'
    return 1
}

step() {
    if run_step "$@"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

# The short runs at the other value pass, or fail exactly as their rows
# bench_slotsN/RUN in signoff/pending state: kind, number of errors and
# latency max
bench_other() {
    local slots=$1 logs="$out/bench-slots$1"
    rm -rf "$logs"
    make "bench-slots$slots" BENCH_DIR="$logs" | tee "$out/bench-slots$slots.runs"
    python3 scripts/bench_misses.py "$out/bench-slots$slots.runs" "$logs" signoff/pending \
        --key "bench_slots$slots"
}

# Revision E's copy holds revision D's RTL, bench and case files, and the
# same design file but for its paths and the core period
same_copy() {
    local folder
    make --no-print-directory revd-source reve-source || return 1
    for folder in rtl tb tests; do
        diff -r "build/revd/src/$folder" "build/reve/src/$folder" || return 1
    done
    diff <(sed '/"port": "clk"/,/}/{/_ns"/d}' build/revd/src/design.json) \
         <(sed 's#build/reve/src/#build/revd/src/#g; /"port": "clk"/,/}/{/_ns"/d}' build/reve/src/design.json)
}

# Design and bench of a patched copy by the sign-off command
function_of() {
    local revision=$1 config=$2
    make --no-print-directory "$revision-source" || return 1
    signoff run "signoff/$config.toml" --only lock,design,bench -j 4 --out "$out/$revision-function"
}

# Own check on the RTL, and the bench's short runs at the SLOTS value that
# the build does not use
built_slots=$(sed -n 's/^`define TSU_SLOTS \([12]\)$/\1/p' rtl/tsu_slots.vh)
other_slots=$((3 - built_slots))
step reset       make reset-check
step "bench-slots$other_slots" bench_other "$other_slots"

# Flow from synthesis to GDS
step synth       make synth
step place       make place
step early       signoff run signoff/tsu.toml --early build/tsu/3_place.def --out "$out/early"
step cts         make cts
step groute      make groute
step route       make route
step final       make final
step equivalence make equivalence

# Own checks on the final layout
step floorplan   make check-floorplan CHECK_DB=build/tsu/6_final.odb
step scan        make scan-check SCAN_NETLIST=build/tsu/6_final.v
step clocks      make clock-check

# Revision D's flow from its patched copy to GDS
step revd-synth       make revd-synth
step revd-place       make revd-place
step revd-early       signoff run signoff/tsu_revd.toml --early build/revd/3_place.def --out "$out/revd-early"
step revd-cts         make revd-cts
step revd-groute      make revd-groute
step revd-route       make revd-route
step revd-final       make revd-final
step revd-equivalence make revd-equivalence
step revd-floorplan   make check-floorplan CHECK_DB=build/revd/6_final.odb LOG_DIR=build/revd/logs
step revd-scan        make scan-check SCAN_NETLIST=build/revd/6_final.v SCAN_DIR=build/revd/scan_check
step revd-power       make revd-power POWER_STAGE=5_groute

# Revision D's port traces against revision C's. Only the traces are
# compared; the verdicts of revision D's runs at SLOTS = 2 are judged by
# its sign-off step below.
step revd-ports       make revd-ports

# Revision E's flow at 666 ps, its own checks and its copy against
# revision D's
step reve-synth       make reve-synth
step reve-place       make reve-place
step reve-early       signoff run signoff/tsu_reve.toml --early build/reve/3_place.def --out "$out/reve-early"
step reve-cts         make reve-cts
step reve-groute      make reve-groute
step reve-route       make reve-route
step reve-final       make reve-final
step reve-equivalence make reve-equivalence
step reve-floorplan   make check-floorplan CHECK_DB=build/reve/6_final.odb LOG_DIR=build/reve/logs
step reve-scan        make scan-check SCAN_NETLIST=build/reve/6_final.v SCAN_DIR=build/reve/scan_check
step reve-clocks      make reve-clock-check
step reve-same-copy   same_copy

# Sign-off of the function. Items that fail but stand in signoff/pending
# leave it open, which passes here. The whole sign-off runs in make signoff.
step signoff        signoff run signoff/tsu.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/signoff"

# Revision D's runs at 709 ps are judged beside revision E's at 666 ps. The
# registers, resets and taken runs fail at 666 ps as listed misses of
# revision E, whose copy holds the same RTL and bench, so a new fault in
# those runs shows only at 709 ps.
step revd-function  function_of revd tsu_revd
step reve-function  function_of reve tsu_reve

for log in signoff revd-function reve-function; do
    tail -n 1 "$out/$log.log"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
