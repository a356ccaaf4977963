#!/usr/bin/env bash
# runs the ATPG program on tests/cases/atpg and compares every result with its worked answers
set -u
cd "$(dirname "$0")/.."
root=$PWD
cases=$root/tests/cases/atpg
work=${ATPG_TEST_WORK:-$(mktemp -d /tmp/atpg_test.XXXXXX)}
library=${ATPG_LIBERTY:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
passed=0
failed=0

pass() {
    passed=$((passed + 1))
    echo "PASS $1"
}

fail() {
    failed=$((failed + 1))
    echo "FAIL $1: $2"
}

finish() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit $?
}

if [ ! -f "$library" ]; then
    fail setup "no Liberty file at $library"
    finish
fi
if ! make -s -C atpg BUILD="$work/build" > "$work/build.log" 2>&1; then
    fail build "see $work/build.log"
    finish
fi
atpg=$work/build/atpg

# case folder, set, output prefix, then the files that replace those of basic
run() {
    local folder=$1 set=$2 prefix=$3 threads=$4
    local netlist=$cases/basic/basic.v chains=$cases/basic/basic.chains constraints=$cases/basic/basic.constraints
    [ -f "$cases/$folder/basic.v" ] && netlist=$cases/$folder/basic.v
    [ -f "$cases/$folder/basic.chains" ] && chains=$cases/$folder/basic.chains
    [ -f "$cases/$folder/basic.constraints" ] && constraints=$cases/$folder/basic.constraints
    local extra=()
    [ -f "$cases/$folder/extra.lib" ] && extra=(--liberty "$cases/$folder/extra.lib")
    timeout 120 "$atpg" --design basic --netlist "$netlist" --liberty "$library" "${extra[@]}" --macro-liberty "$cases/basic/macro.lib" \
        --chains "$chains" --constraints "$constraints" --set "$set" --reset rst_n --seed 1 --threads "$threads" \
        --output "$prefix" --quiet > "$prefix.out" 2> "$prefix.err"
}

# worked answers of the basic design
for set in stuck-at transition; do
    name=${set%-at}
    prefix=$work/basic_$name
    if ! run basic "$set" "$prefix" 2; then
        fail "basic $set" "the run failed: $(tail -n 1 "$prefix.err")"
        continue
    fi
    if python3 scripts/atpg_expect.py "$cases/basic/$name.expect" "$prefix" > "$prefix.check" 2>&1; then
        pass "basic $set classes"
    else
        fail "basic $set classes" "$(head -n 3 "$prefix.check")"
    fi
    if awk -f "$cases/basic/model.awk" "$prefix.patterns" > "$prefix.model" 2>&1; then
        pass "basic $set responses"
    else
        fail "basic $set responses" "$(head -n 3 "$prefix.model")"
    fi

    # a flipped unload bit must be caught by the response check
    awk 'done == 0 && /^unload 0 / { $3 = (substr($3, 1, 1) == "1" ? "0" : "1") substr($3, 2); done = 1 } { print }' \
        "$prefix.patterns" > "$prefix.flipped"
    if awk -f "$cases/basic/model.awk" "$prefix.flipped" > /dev/null 2>&1; then
        fail "basic $set flipped unload" "the response check passed a wrong unload"
    else
        pass "basic $set flipped unload"
    fi

    # the result must not depend on the thread count
    if run basic "$set" "$prefix.one" 1 && cmp -s "$prefix.patterns" "$prefix.one.patterns" && cmp -s "$prefix.faults" "$prefix.one.faults"; then
        pass "basic $set on one thread"
    else
        fail "basic $set on one thread" "the patterns or faults differ from the run on two threads"
    fi
done

# a clock gate whose enable differs between the frames: a slow fall at the gated clock pin needs the launch pulse
prefix=$work/gated_launch_transition
if ! run gated_launch transition "$prefix" 2; then
    fail "gated_launch transition" "the run failed: $(tail -n 1 "$prefix.err")"
elif python3 scripts/atpg_expect.py "$cases/gated_launch/transition.expect" "$prefix" > "$prefix.check" 2>&1; then
    pass "gated_launch transition classes"
else
    fail "gated_launch transition classes" "$(head -n 3 "$prefix.check")"
fi

# a wrong answer must make the comparison fail
if python3 scripts/atpg_expect.py "$cases/wrong_answer/stuck.expect" "$work/basic_stuck" > "$work/wrong.check" 2>&1; then
    fail wrong_answer "the comparison passed a wrong answer"
elif grep -q "g_and/B is RE, expected DT" "$work/wrong.check"; then
    pass wrong_answer
else
    fail wrong_answer "unexpected message: $(head -n 1 "$work/wrong.check")"
fi

# bad inputs must stop the program with their own message
for folder in "$cases"/bad_*; do
    name=$(basename "$folder")
    expected=$(sed -n 's/^error //p' "$folder/expect")
    if [ -z "$expected" ]; then
        fail "$name" "no error line in $folder/expect"
        continue
    fi
    if run "$name" stuck-at "$work/$name" 1; then
        fail "$name" "the program accepted the input"
    elif grep -qF -- "$expected" "$work/$name.err"; then
        pass "$name"
    else
        fail "$name" "expected '$expected', got: $(tail -n 1 "$work/$name.err")"
    fi
done

finish
