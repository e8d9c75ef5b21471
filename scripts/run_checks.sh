#!/usr/bin/env bash
# Runs each make target given, goes on after a failure, and prints a summary.
# A target written as +NAME runs in the background, beside the targets after
# it, with BACKGROUND_SETTINGS on its make line. Such a target must need only
# what the targets before it have built. The entry :wait waits for every
# background target started so far, so that the targets after it may use
# their results; :wait=NAME waits for the background target NAME alone.
set -u

mkdir -p build/checks
background_settings=${BACKGROUND_SETTINGS:-}
order=()
pids=()
declare -A pid_of
run_start=$(date +%s)

run_target() {
  local target=$1
  shift
  local log="build/checks/$target.log"
  local start result
  start=$(date +%s)
  if make --no-print-directory "$@" "$target" > "$log" 2>&1; then
    result=PASS
  else
    result=FAIL
    tail -n 30 "$log"
  fi
  echo "$result $target ($(( $(date +%s) - start )) s from $(( start - run_start )) s, log $log)" | tee "build/checks/$target.result"
}

for entry in "$@"; do
  if [ "${entry%%=*}" = ":wait" ] && [ "$entry" != ":wait" ]; then
    name=${entry#:wait=}
    if [ -z "${pid_of[$name]:-}" ]; then
      echo "run_checks: $entry names no background target started before it" >&2
      exit 2
    fi
    echo "=== waiting for $name"
    wait "${pid_of[$name]}"
    rest=()
    for pid in "${pids[@]}"; do
      [ "$pid" = "${pid_of[$name]}" ] || rest+=("$pid")
    done
    pids=("${rest[@]}")
    continue
  fi
  if [ "$entry" = ":wait" ]; then
    echo "=== waiting for the background targets"
    for pid in "${pids[@]}"; do
      wait "$pid"
    done
    pids=()
    continue
  fi
  target=${entry#+}
  order+=("$target")
  rm -f "build/checks/$target.result"
  if [ "$entry" != "$target" ]; then
    echo "=== $target (background)"
    # shellcheck disable=SC2086
    run_target "$target" $background_settings &
    pids+=($!)
    pid_of[$target]=$!
  else
    echo "=== $target"
    run_target "$target"
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

passed=0
failed=0
failures=""
for target in "${order[@]}"; do
  if grep -q '^PASS ' "build/checks/$target.result" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $target"
  fi
done

echo
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed in $(( $(date +%s) - run_start )) s"
[ "$failed" -eq 0 ]
