#!/usr/bin/env bash
# Runs the CI lanes side by side, each lane's steps in order, logs each step
# under build/ci/ and ends with a count.
# CI_LANES holds the lanes separated by ':', each a list of step names;
# CI_FLOW_THREADS is the thread count of the lane that holds 'place'.
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo pass > "build/ci/$name.status"
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    echo fail > "build/ci/$name.status"
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
    tail -n 30 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# A lane stops at its first failed step, since the later steps read its
# results.
lane() {
  local threads=()
  case " $* " in *" place "*) threads=(THREADS="${CI_FLOW_THREADS:-4}") ;; esac
  for name in "$@"; do
    step "$name" make "ci-$name" "${threads[@]}"
    [ "$(cat "build/ci/$name.status")" = pass ] || break
  done
}

start=$(date +%s)
IFS=: read -r -a lanes <<< "${CI_LANES:-}"
for steps in "${lanes[@]}"; do
  lane $steps &
done
wait

passed=0
failed=0
failures=""
for steps in "${lanes[@]}"; do
  for name in $steps; do
    status=$(cat "build/ci/$name.status" 2>/dev/null || echo "not run")
    if [ "$status" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures="$failures $name($status)"
    fi
  done
done
[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed, $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
