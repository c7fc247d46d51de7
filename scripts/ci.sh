#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - started)) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/      /'
  fi
}

# function checks run beside the flow
signoff run signoff/ibc_search.toml --only lock,design,bench,coverage,mutants -j 4 \
  --out build/signoff/ci_function > build/ci/signoff_function.log 2>&1 &
function_job=$!

step model_tests python3 -m unittest discover -s model
step reset_check_rtl make -s reset-check-rtl
step place make place THREADS=8
step floorplan_targets make check-floorplan
step equivalence make equiv THREADS=8
step early_signoff make early

# a partial run with no check failed
judge() {
  local name=$1
  local job=$2
  if wait "$job" && grep -q '^SIGNOFF PARTIAL' "build/ci/$name.log" && ! grep -q '^FAIL' "build/ci/$name.log"; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name"
  fi
  sed 's/^/      /' "build/ci/$name.log" | tail -n 40
}

judge signoff_function $function_job

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
