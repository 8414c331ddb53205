#!/usr/bin/env bash
# ==========================================================================
# ci_steps.sh
# Runs make targets in turn and counts the results
# ==========================================================================

set -u

passed=0
failed=0
failures=()

for target in "$@"; do
  echo "==== $target"
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$target")
  fi
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
