#!/usr/bin/env bash
# Every case in tests/cases/bench_checks edits one run's stimulus so that the top
# testbench must fail with the text on its 'expect' line. BENCH is a testbench
# binary built from the current sources, such as the one in a sign-off run's bench/obj.
set -uo pipefail
cd "$(dirname "$0")/.."

bench=${BENCH:-}
cases=tests/cases/bench_checks
work=${CHECKS_WORK:-build/bench_checks}
passed=0
failed=0

if [ -z "$bench" ] || [ ! -x "$bench" ]; then
    echo "FAIL no testbench binary; set BENCH"
    exit 1
fi

for edit in $cases/*.sed; do
    name=$(basename "$edit" .sed)
    test=$(sed -n 's/^# applies to: //p' "$edit")
    expect=$(sed -n 's/^# expect: //p' "$edit")
    folder=$work/$name
    mkdir -p "$folder"
    if [ -z "$test" ] || [ -z "$expect" ] || [ ! -s tests/cases/$test.stim.hex ]; then
        echo "FAIL $name: no run or expected text"
        failed=$((failed + 1))
        continue
    fi
    cp tests/cases/$test.exp.hex tests/cases/$test.map.hex "$folder/"
    sed -f "$edit" tests/cases/$test.stim.hex > "$folder/$test.stim.hex"
    if cmp -s tests/cases/$test.stim.hex "$folder/$test.stim.hex"; then
        echo "FAIL $name: the edit changed nothing"
        failed=$((failed + 1))
        continue
    fi
    "$bench" +test=$test +cases=$folder +period_ns=8 > "$folder/run.log" 2>&1
    if tail -n 20 "$folder/run.log" | grep -q "BENCH FAIL" && grep -q "$expect" "$folder/run.log"; then
        echo "PASS $name: the run failed with '$expect'"
        passed=$((passed + 1))
    else
        echo "FAIL $name: the run did not fail as expected, see $folder/run.log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
