#!/usr/bin/env bash
# Every case in tests/cases/final_checks must make its check fail with the text on its
# 'expect' line. 'files' runs the cases on the hand-made chain definitions alone, 'layouts'
# those that edit the final layouts and the chain files in scan/, 'all' both.
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-all}
cases=tests/cases/final_checks
work=${CHECKS_WORK:-build/final_checks}
kit=${KIT_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
sram_lef=$kit/lef/${KIT_SRAM:-RM_IHPSG13_1P_512x64_c2_bm_bist}.lef
cell_lef=$kit/lef/sg13g2_stdcell.lef
liberty=${KIT_SLOW_LIBS:-$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
part_def=${PART_DEF:-build/cmap_part/final.def}
top_def=${TOP_DEF:-build/cmap_top/final.def}
part_lef=${PART_LEF:-build/cmap_part/abstract/cmap_part.lef}
mkdir -p "$work"
passed=0
failed=0

check() {
    local target=$1 file=$2
    case $target in
        part.chains) python3 scripts/check_chains.py --part-chains "$file" --top-chains $cases/top.chains ;;
        top.chains) python3 scripts/check_chains.py --part-chains $cases/part.chains --top-chains "$file" ;;
        part-def) python3 scripts/check_final.py "$file" "$cell_lef" "$sram_lef" ;;
        top-def) python3 scripts/check_final.py "$file" "$cell_lef" "$part_lef" ;;
        part-chains) python3 scripts/check_chains.py --part-chains "$file" --part-def "$part_def" \
            --liberty $liberty --lef "$sram_lef" ;;
        top-chains) python3 scripts/check_chains.py --part-chains scan/cmap_part.chains --top-chains "$file" \
            --top-def "$top_def" --liberty $liberty --lef "$sram_lef" "$part_lef" ;;
        top-def-chains) python3 scripts/check_chains.py --part-chains scan/cmap_part.chains --top-chains scan/cmap_top.chains \
            --top-def "$file" --liberty $liberty --lef "$sram_lef" "$part_lef" ;;
        *) echo "unknown target $target"; return 2 ;;
    esac
}

source_of() {
    case $1 in
        part.chains|top.chains) echo "$cases/$1" ;;
        part-def) echo "$part_def" ;;
        top-def|top-def-chains) echo "$top_def" ;;
        part-chains) echo scan/cmap_part.chains ;;
        top-chains) echo scan/cmap_top.chains ;;
    esac
}

result() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

# the hand-made definitions pass as they are
if [ "$mode" != layouts ]; then
    if check part.chains $cases/part.chains > "$work/good.log" 2>&1; then
        result pass "good hand-made chains"
    else
        result fail "good hand-made chains, see $work/good.log"
    fi
fi

for edit in $cases/*.sed; do
    name=$(basename "$edit" .sed)
    target=$(sed -n 's/^# applies to: //p' "$edit")
    expect=$(sed -n 's/^# expect: //p' "$edit")
    case $target in
        part.chains|top.chains) [ "$mode" = layouts ] && continue ;;
        part-def|top-def|top-def-chains|part-chains|top-chains) [ "$mode" = files ] && continue ;;
        *) continue ;;
    esac
    source=$(source_of "$target")
    if [ ! -s "$source" ]; then
        result fail "$name: no $source"
        continue
    fi
    sed -f "$edit" "$source" > "$work/$name.in"
    if cmp -s "$source" "$work/$name.in"; then
        result fail "$name: the edit changed nothing in $source"
        continue
    fi
    check "$target" "$work/$name.in" > "$work/$name.log" 2>&1
    status=$?
    if [ $status -eq 1 ] && grep -qF -- "$expect" "$work/$name.log"; then
        result pass "$name: $(grep -F -m1 -- "$expect" "$work/$name.log")"
    else
        result fail "$name: exit $status, no '$expect' in $work/$name.log"
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
