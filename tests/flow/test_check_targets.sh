#!/usr/bin/env bash
set -euo pipefail

database=${CHECK_DB:-build/flow/stitch.odb}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

expect() {
  local text=$1
  shift
  if "$@"; then
    echo "ok      $text"
  else
    echo "not ok  $text"
    failures=$((failures + 1))
  fi
}

# true when the check fails, with its output kept
fails_on() {
  ! CHECK_DB=$1 CHAINS_STITCHED=1 openroad -no_init -exit flow/check_targets.tcl > "$2" 2>&1
}

spoil() {
  SPOIL=$1 SPOIL_IN=$database SPOIL_OUT=$scratch/$1.odb \
    openroad -no_init -exit tests/flow/spoil.tcl > "$scratch/$1.log" 2>&1
  grep '^spoiled:' "$scratch/$1.log"
}

# clean database
fails_on "$database" "$scratch/clean.log" || true
expect "pins pass on $database" grep -q '^PASS  pins ' "$scratch/clean.log"
expect "macro orientation passes on $database" grep -q '^PASS  macro_orientation ' "$scratch/clean.log"
expect "chains pass on $database" grep -q '^PASS  chains ' "$scratch/clean.log"

# echo input on the east edge
spoil pin
expect "a moved pin fails the run" fails_on "$scratch/pin.odb" "$scratch/pin_check.log"
expect "a moved pin fails the pins check" grep -q '^FAIL  pins .*s_echo_tvalid' "$scratch/pin_check.log"

# echo bank facing away from its channel
spoil macro
expect "a turned bank fails the run" fails_on "$scratch/macro.odb" "$scratch/macro_check.log"
expect "a turned bank fails the orientation check" grep -q '^FAIL  macro_orientation ' "$scratch/macro_check.log"

# chain 5 broken at its first flop
spoil chain_break
expect "a broken link fails the run" fails_on "$scratch/chain_break.odb" "$scratch/chain_break_check.log"
expect "a broken link fails the chains check" grep -q '^FAIL  chains .*chain 5 after 0 flops' "$scratch/chain_break_check.log"

# chain 1 longer by two flops of chain 0
spoil chain_long
expect "a longer chain fails the run" fails_on "$scratch/chain_long.odb" "$scratch/chain_long_check.log"
expect "a longer chain fails the chains check on balance alone" \
  grep -qE '^FAIL  chains +16 chains of [0-9]+ to [0-9]+ flops, 0 flops outside them' "$scratch/chain_long_check.log"

# the listed misses: the clean database passes with the committed list, and
# fails with a passing item listed or with a moved pin that is not listed
listed() {
  CHECK_DB=$1 CHAINS_STITCHED=1 TARGET_MISSES=$2 bash flow/check_targets_listed.sh > "$3" 2>&1
}
grep -v '^#' flow/target_misses.txt > "$scratch/misses.txt"
echo "aspect  listed although it passes" >> "$scratch/misses.txt"
expect "the clean database passes with the listed misses" listed "$database" flow/target_misses.txt "$scratch/listed_clean.log"
expect "a passing item in the list fails" bash -c "! CHECK_DB=$database CHAINS_STITCHED=1 TARGET_MISSES=$scratch/misses.txt bash flow/check_targets_listed.sh > $scratch/listed_extra.log 2>&1"
expect "an unlisted failure fails" bash -c "! CHECK_DB=$scratch/pin.odb CHAINS_STITCHED=1 TARGET_MISSES=flow/target_misses.txt bash flow/check_targets_listed.sh > $scratch/listed_pin.log 2>&1"

exit $((failures > 0))
