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

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 15 "$out/$name.log" | sed 's/^/      /'
    fi
}

# Function
step function signoff run signoff/tsu.toml --only lock,design,bench --out "$out/function"

# Flow at full size
step synth     make synth
step place     make place
step early     signoff run signoff/tsu.toml --early build/tsu/3_place.def --out "$out/early"
step floorplan make check-floorplan
step equivalence make equivalence

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
