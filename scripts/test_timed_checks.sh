#!/usr/bin/env bash
# The SDF check and the timing-check report check on the cases in tests/cases/timed. Each case
# must pass or fail as listed, and a failing case with the text given.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/timed
liberty=${KIT_SLOW_LIB:-$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
passed=0
failed=0

# name, pass or fail, text the output must hold, then the command
expect() {
    local name=$1 outcome=$2 text=$3
    shift 3
    local output status
    output=$("$@" 2>&1)
    status=$?
    if { [ "$outcome" = pass ] && [ $status -eq 0 ]; } || { [ "$outcome" = fail ] && [ $status -ne 0 ]; } \
        && grep -qF -- "$text" <<< "$output"; then
        echo "PASS $name: $outcome with '$text'"
        passed=$((passed + 1))
    else
        echo "FAIL $name: expected $outcome with '$text', got exit $status"
        echo "$output" | tail -n 5
        failed=$((failed + 1))
    fi
}

if [ ! -f "$liberty" ]; then
    echo "FAIL no Liberty at $liberty"
    exit 1
fi

sdf() {
    local name=$1 annotation=$2 log=$3
    python3 scripts/check_sdf.py $cases/sdf/$name.sdf --top-netlist $cases/sdf/top.v --part-netlist $cases/sdf/part.v \
        --liberty "$liberty" --annotation $cases/sdf/$annotation --log $cases/sdf/$log
}

expect sdf_good pass "SDF CHECK PASS" sdf good good.annotation good.log
expect sdf_divider fail "divider ., expected /" sdf dot_divider good.annotation good.log
expect sdf_missing_cell fail "no SDF cell for u_part_sw/u_arb.flip\$_NOT_" sdf missing_cell good.annotation good.log
expect sdf_unescaped fail "bare '.'" sdf unescaped good.annotation good.log
expect sdf_wrong_partition fail "is not in the netlists" sdf wrong_partition good.annotation good.log
expect sdf_unannotated fail "1 drivers unannotated" sdf good unannotated.annotation good.log
expect sdf_spef_names fail "parasitics not placed" sdf good good.annotation spef_warning.log
expect sdf_no_file fail "cannot read the inputs" sdf absent good.annotation good.log

report() {
    local file=$1 rows=$2 exceptions=${3:-exceptions.txt}
    python3 scripts/check_timing_checks.py $cases/violations/$file --rows "$rows" --unit-ps 1 \
        --exceptions $cases/violations/$exceptions --run timed-bist-slow
}

expect report_clean pass "violations 0 excepted 0 open 0" report clean.txt 0
expect report_excepted pass "applied start_up 2" report excepted.txt 2
expect report_open fail "1 \$setup on sg13g2_slgcp_1" report open.txt 1
expect report_outside_window fail "1 \$setup on sg13g2_sdfrbpq_1" report late.txt 1
expect report_unparsed fail "cannot read" report unparsed.txt 1
expect report_header fail "expected the columns" report header.txt 0
expect report_count fail "the simulator counted 3" report excepted.txt 3
expect report_no_count fail "FAIL" report clean.txt ""
expect report_missing fail "No such file" report absent.txt 0
expect report_no_proof fail "has no proof" report clean.txt 0 no_proof_exceptions.txt

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
