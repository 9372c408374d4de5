#!/bin/sh
# Build and check the two protocol models; results in build/model/
set -eu

cd "$(dirname "$0")/.."
out=build/model
threads=${MODEL_THREADS:-4}
mkdir -p "$out"

if ! command -v rumur >/dev/null 2>&1; then
    echo "rumur not found: apt-get install -y rumur" >&2
    exit 1
fi

# The deadlock mode differs: the message model stops when its input stops,
# while the pipeline model keeps clocking and so stutters when it is stuck.
check() {
    name=$1
    deadlock=$2
    rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
        "model/$name.m" --output "$out/$name.c"
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
    start=$(date +%s)
    if timeout 300 "$out/$name" > "$out/$name.log" 2>&1; then
        result=pass
    else
        result=FAIL
    fi
    seconds=$(( $(date +%s) - start ))
    explored=$(grep -E 'states, .* rules fired' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
    echo "$name: $result, ${seconds} s, $explored" | tee -a "$out/summary.txt"
    [ "$result" = pass ]
}

: > "$out/summary.txt"
status=0
check ring_messages stuck || status=1
check slice_pipeline stuttering || status=1
exit $status
