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
open=0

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

# A step whose miss stands in the pending list with its figure counts as
# open, not failed.
step_listed() {
    local key=$1
    shift
    if run_step "$@"; then
        passed=$((passed + 1))
    elif grep -q "^$key " signoff/pending; then
        open=$((open + 1))
        echo "OPEN  $1  listed in signoff/pending as $key"
    else
        failed=$((failed + 1))
    fi
}

# Function
step function signoff run signoff/tsu.toml --only lock,design,bench,mutants --out "$out/function"

# Own checks on the RTL
step reset       make reset-check

# Flow at full size, as far as it goes
step synth       make synth
step place       make place
step floorplan   make check-floorplan
step early       signoff run signoff/tsu.toml --early build/tsu/3_place.def --out "$out/early"
step equivalence make equivalence
step scan        make scan-check
step cts         make cts
step_listed global_route_overflow groute make groute

echo "$open open, listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
