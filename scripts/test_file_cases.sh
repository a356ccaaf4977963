#!/usr/bin/env bash
# Every case in tests/cases/test_files edits one chain definition or pattern, which must then
# fail its check with the text on the case's 'expect' line. Chain cases run the chain check on
# the final netlists, pattern cases the netlist simulation that replays the pattern, and a case
# with a 'check: test-files-check' line the comparison with a fresh run.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/test_files
work=${TEST_FILES_BUILD:-build/netsim/test_files/cases}
make_command=make
if [ -z "${CHECK_FINAL_CHAINS:-}" ]; then
    echo "FAIL CHECK_FINAL_CHAINS is not set, run this through make test-files-cases"
    exit 1
fi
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

# the definitions as they are pass
if $CHECK_FINAL_CHAINS --part-chains scan/final/cmap_part.chains --top-chains scan/final/cmap_top.chains \
    > "$work/unchanged.log" 2>&1; then
    result pass "unchanged definitions pass"
else
    result fail "unchanged definitions fail, see $work/unchanged.log"
fi

for case_file in $cases/*.sed; do
    name=$(basename "$case_file" .sed)
    target=$(sed -n 's/^# applies to: //p' "$case_file")
    expect=$(sed -n 's/^# expect: //p' "$case_file")
    check=$(sed -n 's/^# check: //p' "$case_file")
    folder=$work/$name
    mkdir -p "$folder/scan" "$folder/patterns"
    cp scan/final/cmap_top.chains scan/final/cmap_part.chains "$folder/scan/"
    cp patterns/*.pat "$folder/patterns/"
    copy=$folder/${target/#scan\/final/scan}
    if [ -z "$target" ] || [ -z "$expect" ] || [ ! -f "$copy" ]; then
        result fail "$name: no 'applies to' or 'expect' line, or no file $target"
        continue
    fi
    sed -f "$case_file" "$target" > "$copy"
    if cmp -s "$target" "$copy"; then
        result fail "$name: the case changes nothing in $target"
        continue
    fi

    case $check:$target in
        test-files-check:*)
            $make_command --no-print-directory test-files-check TEST_FILES_SCAN="$(realpath -m "$folder/scan")" \
                TEST_FILES_PATTERNS="$(realpath -m "$folder/patterns")" \
                TEST_FILES_BUILD="$(realpath -m "$folder/fresh")" > "$folder/run.log" 2>&1 ;;
        :scan/final/*)
            $CHECK_FINAL_CHAINS --part-chains "$folder/scan/cmap_part.chains" \
                --top-chains "$folder/scan/cmap_top.chains" > "$folder/run.log" 2>&1 ;;
        :patterns/bist.pat)
            $make_command --no-print-directory netlist-bist NETSIM_PATTERNS="$(realpath -m "$folder/patterns")" \
                NETSIM_BUILD="$(realpath -m "$folder/netsim")" > "$folder/run.log" 2>&1 ;;
        :patterns/*)
            $make_command --no-print-directory netlist-shift NETSIM_PATTERNS="$(realpath -m "$folder/patterns")" \
                NETSIM_BUILD="$(realpath -m "$folder/netsim")" > "$folder/run.log" 2>&1 ;;
        *)
            result fail "$name: no check for $target"
            continue ;;
    esac
    status=$?
    if [ $status -eq 0 ]; then
        result fail "$name: the check passed"
    elif ! grep -qF -- "$expect" "$folder/run.log"; then
        result fail "$name: the check failed without '$expect', see $folder/run.log"
    else
        result pass "$name: $(grep -F -m 1 -- "$expect" "$folder/run.log")"
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
