#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/logs

passed=0
failed=0
open=0

for step in "$@"; do
  log=build/logs/ci_$step.log
  start=$(date +%s)
  if make --no-print-directory "$step" > "$log" 2>&1; then
    result=pass
    passed=$((passed + 1))
  # a failing own check passes only as an open item of signoff/pending
  elif grep -q "^$step[[:space:]]" signoff/pending 2>/dev/null; then
    result="open (listed in signoff/pending)"
    open=$((open + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  echo "ci: $step: $result, $(( $(date +%s) - start )) s"
  if [ "$result" != pass ]; then
    tail -n 25 "$log" | sed 's/^/    /'
  fi
done

echo "ci: $open open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
