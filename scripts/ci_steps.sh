#!/usr/bin/env bash
# ==========================================================================
# ci_steps.sh
# Runs the CI steps and counts passes and failures
# ==========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

for step in "$@"; do
  started=$(date +%s)
  if make --no-print-directory "$step" >"$log_dir/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$step")
  fi
  elapsed=$(( $(date +%s) - started ))
  printf '%-28s %s  %4d s\n' "$step" "$result" "$elapsed"
  if [ "$result" = FAIL ]; then
    tail -n 40 "$log_dir/$step.log"
  fi
done

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
