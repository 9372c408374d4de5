#!/bin/sh
# Runs make targets as checks: run_checks.sh LOGDIR TARGET[:NEEDED]..
# A target whose needed target failed is not run and counts as failed.
# CHECK_JOBS, when set, is the parallel jobs of each target's make.
logs=$1
shift
mkdir -p "$logs"
passed=0
failed=0
failures=" "
for check in "$@"; do
  target=${check%%:*}
  needed=${check#*:}
  [ "$needed" = "$check" ] && needed=""
  if [ -n "$needed" ] && [ "${failures#* $needed }" != "$failures" ]; then
    echo "FAIL $target (not run: $needed failed)"
    failed=$((failed + 1))
    failures="$failures$target "
    continue
  fi
  start=$(date +%s)
  if make --no-print-directory ${CHECK_JOBS:+-j$CHECK_JOBS} "$target" > "$logs/$target.log" 2>&1; then
    echo "PASS $target ($(( $(date +%s) - start )) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $target ($(( $(date +%s) - start )) s), last lines of $logs/$target.log:"
    tail -n 15 "$logs/$target.log" | sed 's/^/    /'
    failed=$((failed + 1))
    failures="$failures$target "
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
