#!/usr/bin/env bash
# Runs each make target given, goes on after a failure, and prints a summary
set -u

passed=0
failed=0
failures=""
mkdir -p build/checks

for target in "$@"; do
  log="build/checks/$target.log"
  start=$(date +%s)
  echo "=== $target"
  if make --no-print-directory "$target" > "$log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures="$failures $target"
    tail -n 30 "$log"
  fi
  echo "$result $target ($(( $(date +%s) - start )) s, log $log)"
done

echo
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
