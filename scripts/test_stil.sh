#!/usr/bin/env bash
# the toy design's cycles in tests/cases/stil were worked out by hand, not written by the scripts
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/stil
work=${STIL_TEST_BUILD:-build/stil_test}
rm -rf "$work"
mkdir -p "$work"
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

cycle_line='^(shift|capture|ring_capture|reset|tap) '

# one set through writer, excerpt, expander and comparisons; the first failing step ends it
pipeline() {
    local folder=$1 set=$2 edit=${3:-} target=${4:-}
    local stil=$folder/toy_$set.stil

    cp "$folder/toy_$set.patterns" "$folder/checked_$set.patterns"
    [ "$target" = "checked_$set.patterns" ] && sed -i -f "$edit" "$folder/checked_$set.patterns"
    [ "$target" = "toy_$set.patterns" ] || [ "$target" = toy_top.chains ] || [ "$target" = toy_part.chains ] &&
        sed -i -f "$edit" "$folder/$target"
    python3 scripts/stil_write.py "$folder/toy_$set.patterns" --top-chains "$folder/toy_top.chains" \
        --part-chains "$folder/toy_part.chains" --setup "$folder/toy_setup.pat" -o "$stil" || return 1
    if [ "$target" = "toy_$set.stil" ]; then
        sed -f "$edit" "$stil" > "$stil.edited"
        cmp -s "$stil" "$stil.edited" && { echo "FAIL the edit changes nothing in $target" >&2; return 1; }
        mv "$stil.edited" "$stil"
    fi
    mkdir -p "$folder/excerpt"
    python3 scripts/stil_excerpt.py "$stil" --folder "$folder/excerpt" > /dev/null || return 1
    python3 scripts/stil_cycles.py "$stil" -o "$folder/toy_$set.cycles.out" > /dev/null || return 1
    [ "$target" = "toy_$set.cycles" ] && sed -i -f "$edit" "$folder/toy_$set.cycles"
    if ! diff <(grep -v '^#' "$folder/toy_$set.cycles.out") <(grep -v '^#' "$folder/toy_$set.cycles") \
        > "$folder/toy_$set.diff"; then
        echo "FAIL cycles differ from toy_$set.cycles" >&2
        head -5 "$folder/toy_$set.diff" >&2
        return 1
    fi
    python3 scripts/check_cycles.py "$folder/toy_$set.cycles.out" "$folder/checked_$set.patterns" || return 1

    # the excerpt expands to the full file's cycles up to the capture of the second pattern
    local excerpt=$folder/excerpt/toy_${set}_excerpt.stil
    [ "$target" = "toy_${set}_excerpt.stil" ] && sed -i -f "$edit" "$excerpt"
    python3 scripts/stil_cycles.py "$excerpt" -o "$folder/excerpt/toy_$set.cycles.out" > /dev/null || return 1
    if ! diff <(grep -E "$cycle_line" "$folder/excerpt/toy_$set.cycles.out") \
        <(sed '/^label pattern 1 capture$/,$d' "$folder/toy_$set.cycles.out" | grep -E "$cycle_line") \
        > "$folder/excerpt/toy_$set.diff"; then
        echo "FAIL excerpt cycles differ from the start of the full file" >&2
        return 1
    fi
}

copy_inputs() {
    mkdir -p "$1"
    cp $cases/toy_*.patterns $cases/toy_*.chains $cases/toy_setup.pat $cases/toy_*.cycles "$1/"
}

# the hand-worked cycles of both sets
copy_inputs "$work/good"
for set in stuck transition; do
    if pipeline "$work/good" $set > "$work/good/$set.log" 2>&1; then
        result pass "toy $set set: writer and expander give the hand-worked cycles, and so does the excerpt"
    else
        result fail "toy $set set, see $work/good/$set.log"
        tail -5 "$work/good/$set.log"
    fi
done

# one pattern alone, whose load does not compare the unload of the pattern before it
if python3 scripts/stil_cycles.py "$work/good/toy_stuck.stil" --patterns 2 -o "$work/good/pattern2.out" \
    > "$work/good/pattern2.log" 2>&1 &&
    diff <(grep -v '^#' "$work/good/pattern2.out") <(grep -v '^#' $cases/toy_stuck_pattern2.cycles) \
    >> "$work/good/pattern2.log" &&
    python3 scripts/check_cycles.py "$work/good/pattern2.out" $cases/toy_stuck.patterns >> "$work/good/pattern2.log" 2>&1; then
    result pass "toy stuck set, pattern 2 alone gives the hand-worked cycles"
else
    result fail "toy stuck set, pattern 2 alone, see $work/good/pattern2.log"
fi

# the same inputs give the same bytes
python3 scripts/stil_write.py "$work/good/toy_stuck.patterns" --top-chains "$work/good/toy_top.chains" \
    --part-chains "$work/good/toy_part.chains" --setup "$work/good/toy_setup.pat" -o "$work/good/again.stil" > /dev/null
if cmp -s "$work/good/toy_stuck.stil" "$work/good/again.stil"; then
    result pass "toy stuck set: a second run writes the same bytes"
else
    result fail "toy stuck set: a second run writes other bytes"
fi

# a changed comment in the pattern file changes the recorded hash
sed '1s/$/ again/' "$work/good/toy_stuck.patterns" > "$work/good/changed.patterns"
python3 scripts/stil_write.py "$work/good/changed.patterns" --top-chains "$work/good/toy_top.chains" \
    --part-chains "$work/good/toy_part.chains" --setup "$work/good/toy_setup.pat" -o "$work/good/changed.stil" > /dev/null
if cmp -s <(tail -n +2 "$work/good/toy_stuck.stil") <(tail -n +2 "$work/good/changed.stil"); then
    result fail "toy stuck set: a changed pattern file writes the same bytes"
else
    result pass "toy stuck set: a changed pattern file writes other bytes"
fi

# edits that leave the cycles as they are
for edit in $cases/same/*.sed; do
    name=$(basename "$edit" .sed)
    target=$(sed -n 's/^# applies to: //p' "$edit")
    set=${target#toy_}
    set=${set%.stil}
    folder=$work/same/$name
    copy_inputs "$folder"
    if pipeline "$folder" "$set" "$edit" "$target" > "$folder/run.log" 2>&1; then
        result pass "$name: the edited file gives the same cycles"
    else
        result fail "$name: see $folder/run.log"
        tail -3 "$folder/run.log"
    fi
done

# edits that must fail
for edit in $cases/bad/*.sed; do
    name=$(basename "$edit" .sed)
    target=$(sed -n 's/^# applies to: //p' "$edit")
    expect=$(sed -n 's/^# expect: //p' "$edit")
    folder=$work/bad/$name
    copy_inputs "$folder"
    case $target in
        *transition*) set=transition ;;
        *) set=stuck ;;
    esac
    if [ -z "$target" ] || [ -z "$expect" ]; then
        result fail "$name: no 'applies to' or 'expect' line"
        continue
    fi
    if [ -f "$folder/$target" ]; then
        sed -f "$edit" "$folder/$target" | cmp -s - "$folder/$target" &&
            { result fail "$name: the edit changes nothing in $target"; continue; }
    fi
    if pipeline "$folder" $set "$edit" "$target" > "$folder/run.log" 2>&1; then
        result fail "$name: passed, expected a failure with '$expect'"
    elif grep -qF -- "$expect" "$folder/run.log"; then
        result pass "$name: fails with '$expect'"
    else
        result fail "$name: failed without '$expect', see $folder/run.log"
        tail -3 "$folder/run.log"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
