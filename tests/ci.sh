#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh : the checks of every landing, one make target each
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

steps=(${CI_STEPS:-bench-top bench-slice slice-ci check-cases synth-top early-slice early-top})
log_dir=build/ci
mkdir -p "$log_dir"

passed=0
failed=0
for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-5s %-16s %4d s\n' "$result" "$step" $(( $(date +%s) - start ))
  if [ "$result" = FAIL ]; then
    tail -n 30 "$log_dir/$step.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
