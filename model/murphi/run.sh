#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MURPHI_BUILD:-$root/build/murphi}
threads=${MURPHI_THREADS:-4}
limit=${MURPHI_TIME_LIMIT:-300}
mkdir -p "$out"

command -v rumur >/dev/null || { echo "rumur not found (apt-get install -y rumur)" >&2; exit 1; }

failures=0

# build a model into a verifier
build() {
    local name=$1 source=$2
    rumur --threads "$threads" --deadlock-detection stuttering \
        --output "$out/$name.c" "$source"
    gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
}

# run a verifier under the time limit, keep its log
check() {
    local name=$1 start end status
    start=$(date +%s)
    set +e
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
    status=$?
    set -e
    end=$(date +%s)
    printf '%s %s %s\n' "$status" "$((end - start))" \
        "$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)"
}

for model in messages pipeline; do
    build "$model" "$here/$model.m"
    read -r status seconds states < <(check "$model")
    if [ "$status" -eq 124 ]; then
        echo "FAIL $model: still running after $limit s"
        failures=$((failures + 1))
    elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$model.log"; then
        echo "FAIL $model: $(grep -m1 -E 'failed|deadlock|error' "$out/$model.log" || echo "exit $status")"
        failures=$((failures + 1))
    else
        echo "PASS $model: $states in $seconds s"
    fi
done

# each faulty variant flips one design rule and must be caught with the
# expected message, so the checks are seen to fail
variants=(
    "messages_reload_ignores_busy|messages|RELOAD_WAITS_FOR_BUSY: true|RELOAD_WAITS_FOR_BUSY: false|set reloaded while in use"
    "pipeline_blind_update_stage|pipeline|SEE_UPDATE_STAGE: true|SEE_UPDATE_STAGE: false|other than the map at sweep start"
    "pipeline_no_finish_on_stall|pipeline|FINISH_ON_STALL: true|FINISH_ON_STALL: false|[Dd]eadlock"
)
for variant in "${variants[@]}"; do
    IFS='|' read -r name model good bad expected <<< "$variant"
    grep -q "$good" "$here/$model.m" || { echo "FAIL $name: '$good' not in $model.m"; failures=$((failures + 1)); continue; }
    sed "s/$good/$bad/" "$here/$model.m" > "$out/$name.m"
    build "$name" "$out/$name.m"
    read -r status seconds states < <(check "$name")
    if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -q -E "$expected" "$out/$name.log"; then
        echo "PASS $name: caught as expected in $seconds s"
    else
        echo "FAIL $name: expected '$expected', exit $status"
        failures=$((failures + 1))
    fi
done

if [ "$failures" -ne 0 ]; then
    echo "$failures model run(s) failed, logs in $out"
    exit 1
fi
