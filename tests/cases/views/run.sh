#!/bin/bash
# each check of the hand-off views on an input that it must refuse
cases=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$cases/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
python_klayout=${PYTHON_EXE:-python3}
failed=0

expect_failure() {
  local name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL $name: the check passed a bad input"
    failed=1
  else
    echo "ok   $name: refused: $(tail -1 "$work/$name.log")"
  fi
}

expect_failure sdc_not_standalone \
  python3 "$root/flow/views/handoff_sdc.py" "$cases/bad_handoff.sdc" "$work/handoff.sdc" --title "bad case"

expect_failure slack_outside_tolerance \
  python3 "$root/flow/views/compare_slack.py" --checks "$cases/slack_off" --report "$cases/slack_off/report.json" \
  --modes func --corners slow:slow_1p08V_125C

expect_failure slack_missing \
  python3 "$root/flow/views/compare_slack.py" --checks "$cases/slack_off" --report "$cases/slack_off/report.json" \
  --modes func --corners slow:slow_1p08V_125C --record-only

"$python_klayout" "$cases/empty_block_gds.py" "$work/top.gds" "$work/block.gds"
expect_failure gds_block_not_merged \
  "$python_klayout" "$root/flow/views/gds_view.py" "$work/top.gds" "$work/view.gds" --top cmap_top \
  --block cmap_part --block-gds "$work/block.gds" --block-count 4

exit $failed
