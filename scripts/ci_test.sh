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
step cases-current bash -c "rm -rf build/ci/cases && python3 scripts/gen_cases.py build/ci/cases && diff -r -q -x final_checks -x scan_chains build/ci/cases tests/cases"

# function at both levels
step top-function signoff run signoff/cmap_top.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci-top-function
step part-function signoff run signoff/cmap_part.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci-part-function

# layout at full size through detailed routing, the floorplan and early
# constraint checks on each placed design, and the route checks
step part-layout make part-place part-chains part-check part-early part-route part-route-check part-final
step top-layout make top-place top-chains top-check top-early top-route top-route-check

# shift, BIST and four-state runs of the final netlists of both levels
step netlist-sim make top-final netlist-chains-test netlist-sim

# final layouts against the floorplan and scan targets, and the checks on bad inputs
step final-checks make part-final-check top-final-check chains-check final-checks-cases

# the last netlist of each level against its RTL, and a changed copy that must fail
step part-equivalence make part-equiv
step top-equivalence make top-equiv top-equiv-fault

echo "$passed passed, $failed failed"
if ((failed)); then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
