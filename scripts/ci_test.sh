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
step cases-current bash -c "rm -rf build/ci/cases && python3 scripts/gen_cases.py build/ci/cases && diff -r -q -x final_checks -x scan_chains -x bench_checks -x pin_table -x shift_hold -x test_files -x views -x faults -x antenna -x spares -x congestion -x eco2_pictures -x eco3 -x stil -x atpg -x patterns -x timed -x coverage build/ci/cases tests/cases"

# the ATPG program, the STIL writer and expander, and the coverage, SDF and timing-check report
# checks, each on its own cases with answers worked by hand and on bad inputs
step atpg-tests scripts/test_atpg.sh
step stil scripts/test_stil.sh
step pattern-checks make coverage-cases timed-checks-test

# function at both levels
step top-function signoff run signoff/cmap_top.toml --only lock,design,bench,coverage,mutants,faults -j "$jobs" --out build/signoff/ci-top-function
step part-function signoff run signoff/cmap_part.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci-part-function

# the top testbench's own checks on edited stimulus, which must fail
step bench-checks env BENCH=build/signoff/ci-top-function/bench/obj/bench scripts/test_bench_checks.sh

# layout at full size through detailed routing, the floorplan and early
# constraint checks on each placed design, and the route checks; the top's
# sign-off configuration reads the partition's hand-off views
step part-layout make part-place part-chains part-check part-early part-route part-route-check part-final views-part spares-check-part
step top-layout make top-place top-chains top-check top-early top-route top-route-check

# shift, BIST and four-state runs of the final netlists of both levels
step netlist-sim make top-final netlist-chains-test netlist-sim

# scan patterns of the partition alone: generation and its bars, the parallel replay of every
# pattern, the flipped-bit case, and the replay benches' bad-input cases
step part-patterns make atpg-patterns-part atpg-coverage-part patterns-replay-stuck patterns-replay-transition \
    patterns-replay-flip patterns-cases PATTERNS_DESIGN=cmap_part PATTERNS_DIR="$PWD/build/patterns_part" ATPG_THREADS=6 PATTERNS_THREADS=3

# ECO 1: the patched copy with its new case, which must fail on the base RTL, the copy's design
# and bench checks, then the stage on the routed top with the router's violation count, the proof
# against the patched synthesis and the frozen check.
# The ECOs' mutants and faults run in make signoff only, to keep CI near 30 minutes.
step eco1-function bash -c "make eco1-source eco1-case-fails && signoff run signoff/cmap_top_eco1.toml \
    --only lock,design,bench,coverage -j $jobs --out build/signoff/ci-eco1-function"
step eco1-layout bash -c "make eco1-final && signoff run signoff/cmap_top_eco1.toml \
    --only equiv,frozen -j $jobs --out build/signoff/ci-eco1-layout"

# ECO 2: the copy with both patches, its idcode case on ECO 1's RTL, which must fail, and the copy's
# checks, then the metal-only stage on ECO 1's routed top with the proof and the frozen check
step eco2-function bash -c "make eco2-source eco2-case-fails eco2-patterns-check && signoff run signoff/cmap_top_eco2.toml \
    --only lock,design,bench,coverage -j $jobs --out build/signoff/ci-eco2-function"
step eco2-layout bash -c "make eco2-synth eco2-final && signoff run signoff/cmap_top_eco2.toml \
    --only equiv,frozen -j $jobs --out build/signoff/ci-eco2-layout"

# ECO 3: the copy with all three patches, its four new cases on release 1.4's RTL, each of which
# must fail, and the copy's checks, then the stage on ECO 2's routed top with the frozen check and
# the shift, BIST and four-state runs of its netlist. Sign-off's proof of this ECO runs in make
# signoff only, since it ends undecided after about 20 minutes (signoff/pending).
step eco3-function bash -c "make eco3-source eco3-case-fails eco3-patterns-check && signoff run signoff/cmap_top_eco3.toml \
    --only lock,design,bench,coverage -j $jobs --out build/signoff/ci-eco3-function"
step eco3-layout bash -c "make eco3-final eco3-netlist-sim && signoff run signoff/cmap_top_eco3.toml \
    --only frozen -j $jobs --out build/signoff/ci-eco3-layout"

# final layouts against the floorplan, scan and spare-cell targets, and the checks on bad inputs
step final-checks make part-final-check top-final-check chains-check final-checks-cases antenna-case \
    spares-check-top spares-case eco2-pictures-case

# chain definitions and TAP patterns against the final netlists, and the hand-off checks on bad inputs
step test-files make test-files-check final-chains-check test-files-cases pin-table-cases views-cases congestion-cases

# the last netlist of each level against its RTL, and a changed copy that must fail
step part-equivalence make part-equiv
step top-equivalence make top-equiv top-equiv-fault

echo "$passed passed, $failed failed"
if ((failed)); then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
