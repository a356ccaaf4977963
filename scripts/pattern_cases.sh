#!/usr/bin/env bash
# Every case in tests/cases/patterns edits a copy of the partition's chain-test patterns, their
# tester cycles or the partition's chain definition, and the replay must then fail with the text
# on the case's 'expect' line. part_faults.txt must give one caught and one missed fault.
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

for name in PATTERNS_SIM BASE WORK CHAINS PART_NETLIST CELLS; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL $name is not set, run this through make patterns-cases"
        exit 1
    fi
done
cases=tests/cases/patterns
tb=$root/tb/patterns
for file in chain.patterns chain.cycles files.f places.txt; do
    if [ ! -s "$BASE/$file" ]; then
        echo "FAIL $BASE/$file is missing, make patterns-chain-test PATTERNS_DESIGN=cmap_part first"
        exit 1
    fi
done
rm -rf "$WORK"
mkdir -p "$WORK"
passed=0
failed=0

result() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

design() {
    python3 "$tb/replay_design.py" --design cmap_part --part-chains "$1" --part-netlist "$PART_NETLIST" \
        --cells "$CELLS/sg13g2_stdcell.v" --out "$2" "${@:3}" > "$2/design.log" 2>&1 || return 1
    printf '%s\n' "$root/tb/cmap_tb_pkg.sv" "$root/tb/cmap_sram_model.sv" "$CELLS/sg13g2_udp.v" \
        "$CELLS/sg13g2_stdcell.v" "$2/cmap_part.v" "+incdir+$2" > "$2/files.f"
}

# a run fails when the simulator exits non-zero or the last line is not the pass verdict
expect_failure() {
    local folder=$1 label=$2 expect=$3
    shift 3
    (cd "$folder" && $PATTERNS_SIM "$@" > sim.log 2>&1)
    local status=$?
    if [ $status -eq 0 ] && [ "$(tail -n 1 "$folder/sim.log")" = "BENCH PASS" ]; then
        result fail "$label passed, see $folder/sim.log"
    elif ! grep -qF -- "$expect" "$folder/sim.log"; then
        result fail "$label failed without '$expect', see $folder/sim.log"
    else
        result pass "$label: $expect"
    fi
}

for case_file in $cases/*.sed; do
    name=$(basename "$case_file" .sed)
    target=$(sed -n 's/^# applies to: //p' "$case_file")
    expect=$(sed -n 's/^# expect: //p' "$case_file")
    folder=$WORK/$name
    mkdir -p "$folder"
    if [ -z "$target" ] || [ -z "$expect" ]; then
        result fail "$name has no 'applies to' or 'expect' line"
        continue
    fi
    case $target in
    chain.patterns)
        sed -f "$case_file" "$BASE/chain.patterns" > "$folder/case.patterns"
        if cmp -s "$BASE/chain.patterns" "$folder/case.patterns"; then
            result fail "$name changes nothing"
            continue
        fi
        expect_failure "$folder" "$name" "$expect" -f "$BASE/files.f" "$tb/pattern_replay_tb.sv" \
            --top pattern_replay_tb +patterns=case.patterns +places="$BASE/places.txt"
        ;;
    chain.cycles)
        sed -f "$case_file" "$BASE/chain.cycles" > "$folder/case.cycles"
        if cmp -s "$BASE/chain.cycles" "$folder/case.cycles"; then
            result fail "$name changes nothing"
            continue
        fi
        expect_failure "$folder" "$name" "$expect" -f "$BASE/files.f" "$tb/cycle_replay_tb.sv" \
            --top cycle_replay_tb +cycles=case.cycles
        ;;
    cmap_part.chains)
        sed -f "$case_file" "$CHAINS/cmap_part.chains" > "$folder/cmap_part.chains"
        if cmp -s "$CHAINS/cmap_part.chains" "$folder/cmap_part.chains"; then
            result fail "$name changes nothing"
            continue
        fi
        if ! design "$folder/cmap_part.chains" "$folder"; then
            result fail "$name: the design include was not written, see $folder/design.log"
            continue
        fi
        expect_failure "$folder" "$name" "$expect" -f "$folder/files.f" "$tb/pattern_replay_tb.sv" \
            --top pattern_replay_tb +patterns="$BASE/chain.patterns" +places=places.txt
        ;;
    *)
        result fail "$name applies to unknown file $target"
        ;;
    esac
done

# fault injection: one fault caught, one missed, and the caught one is no redundant fault
folder=$WORK/part_faults
mkdir -p "$folder"
if design "$CHAINS/cmap_part.chains" "$folder" --faults "$cases/part_faults.txt"; then
    expect_failure "$folder" "part_faults detect" "MISSED spare_g00_nand2_0/A sa0" -f "$folder/files.f" \
        "$tb/pattern_replay_tb.sv" --top pattern_replay_tb +patterns="$BASE/chain.patterns" +places=places.txt \
        +mode=detect
    if grep -q "^FIGURE faults_caught 1$" "$folder/sim.log" && grep -q "^caught u_arb.write_enable" "$folder/sim.log"; then
        result pass "part_faults detect: the flip-flop output fault is caught"
    else
        result fail "part_faults detect: the flip-flop output fault is not caught, see $folder/sim.log"
    fi
    mkdir -p "$folder/redundant"
    expect_failure "$folder/redundant" "part_faults redundant" "mismatches in" -f "$folder/files.f" \
        "$tb/pattern_replay_tb.sv" --top pattern_replay_tb +patterns="$BASE/chain.patterns" \
        +places="$folder/places.txt" +mode=redundant +fault=0
else
    result fail "part_faults: the design include was not written, see $folder/design.log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
