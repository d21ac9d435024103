#!/usr/bin/env bash
# the target check, which passes only while the items that fail are exactly the listed misses
set -uo pipefail

misses=${TARGET_MISSES:-flow/target_misses.txt}
output=$(openroad -no_init -exit flow/check_targets.tcl 2>&1)
echo "$output"

if ! grep -qE '^targets: [0-9]+ passed, [0-9]+ failed, [0-9]+ open$' <<< "$output"; then
  echo "FAIL: the target check gave no summary line"
  exit 1
fi
if grep -qE '^targets: .* [1-9][0-9]* open$' <<< "$output"; then
  echo "FAIL: items left open"
  exit 1
fi

failed=$(grep -E '^FAIL  ' <<< "$output" | awk '{print $2}' | sort | paste -sd ' ' -)
listed=$(grep -v '^#' "$misses" | awk 'NF {print $1}' | sort | paste -sd ' ' -)
if [ "$failed" != "$listed" ]; then
  echo "FAIL: failing items [$failed] differ from the listed misses [$listed] of $misses"
  exit 1
fi
if [ -n "$failed" ]; then
  echo "listed misses, failing as listed: $failed"
fi
