#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-6}"
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -25 "$log_dir/$name.log" | sed 's/^/   | /'
    fi
    grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|^figures:|^PASS floorplan|^FAIL " "$log_dir/$name.log" | sed 's/^/   /' || true
}

# reference model and generated cases
step model-tests python3 model/test_model.py
step cases-current bash -c "rm -rf build/ci/cases && python3 scripts/gen_cases.py build/ci/cases && diff -r -q build/ci/cases tests/cases"

# function at both levels
step top-function signoff run signoff/cmap_top.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci-top-function
step part-function signoff run signoff/cmap_part.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci-part-function

# layout at full size through detailed routing, the floorplan and early
# constraint checks on each placed design, and the route checks
step part-layout make part-place part-chains part-check part-early part-route part-route-check part-final
step top-layout make top-place top-chains top-check top-early top-route top-route-check

# the partition's last netlist against its RTL
step part-equivalence make part-equiv

echo "$passed passed, $failed failed"
if ((failed)); then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
