#!/usr/bin/env bash
# exit 0: proved, 1: counterexample, 2: the run itself failed, 3: undecided or timed out
set -euo pipefail

mutation=${1:-third_last}
out=${MUTANT_DIR:-build/mutants}/$mutation
rm -rf "$out"
mkdir -p "$out"

rename='s/^module bf_tx_delay (/module bf_tx_delay_mutated (/'
case $mutation in
  third_last | third_last_load)
    job=tx_last
    cp rtl/bf_sqrt.sv rtl/bf_thread_ctl.sv rtl/bf_tx_delay.sv tests/mutants/tx_pair.sv tests/mutants/tx_pair_miter.sv tests/mutants/tx_last.sby "$out"
    ;;
  lane_base | lane_base_any)
    job=lane_base
    cp rtl/bf_sqrt.sv rtl/bf_lane.sv tests/mutants/lane_base_miter.sv tests/mutants/lane_base.sby "$out"
    ;;
  lane_base_env | lane_base_env_bound | lane_base_env_spoiled)
    job=lane_base_env
    cp rtl/*.sv tests/mutants/lane_base_env.sv tests/mutants/lane_base_env.sby "$out"
    ;;
  *)
    echo "unknown mutation $mutation" >&2
    exit 2
    ;;
esac

# the survivors are proved, the spoiled inputs only need a counterexample
case $mutation in
  third_last | lane_base | lane_base_env) task=prove ;;
  lane_base_env_bound) task=bound ;;
  *) task=twin ;;
esac

# mutated copies
case $mutation in
  third_last)
    # third_last inverted at the flop output, so its hold path reloads the inverse
    sed -e "$rename" -e '/^      third_last <= second_last;$/d' \
      -e 's/^  assign result_last = third_last;$/  logic third_stored;\n\n  always_ff @(posedge clk) begin\n    third_stored <= phase[4] ? second_last : third_last;\n  end\n\n  assign third_last = ~third_stored;\n  assign result_last = third_last;/' \
      rtl/bf_tx_delay.sv > "$out/bf_tx_delay_mutated.sv"
    grep -q 'assign third_last = ~third_stored;' "$out/bf_tx_delay_mutated.sv"
    ;;
  third_last_load)
    # spoiled input: the inverse is loaded, so the thread unit takes it
    sed -e "$rename" -e 's/^      third_last <= second_last;$/      third_last <= ~second_last;/' \
      rtl/bf_tx_delay.sv > "$out/bf_tx_delay_mutated.sv"
    grep -q 'third_last <= ~second_last;' "$out/bf_tx_delay_mutated.sv"
    ;;
  lane_base_any)
    # spoiled input: the base may change while the lane still holds tags
    sed -i '/assume (issue_base\[13\] == held_bit);/d' "$out/lane_base_miter.sv"
    ! grep -q 'assume (' "$out/lane_base_miter.sv"
    ;;
  lane_base_env_spoiled)
    # spoiled input: the issue bus shows a queued emission's base while the current one still issues
    sed -i 's/^  assign issue_base = current_base;$/  assign issue_base = pending_valid ? pending_base : current_base;/' "$out/bf_thread_ctl.sv"
    grep -q 'assign issue_base = pending_valid ? pending_base : current_base;' "$out/bf_thread_ctl.sv"
    ;;
esac

cd "$out"
status=0
/usr/bin/time -f '%e %M' -o time.txt timeout "${PROOF_SECONDS:-3600}" sby -f -j 1 "$job.sby" "$task" > sby.log 2>&1 || status=$?
read -r seconds kilobytes < <(tail -n 1 time.txt)
engine=$(grep -m 1 -o 'engine_0: [a-z].*' sby.log | sed 's/^engine_0: //' || true)
log=${job}_$task/logfile.txt

if grep -q 'DONE (PASS' sby.log && [ "$task" = prove ]; then
  verdict=proved
  code=0
elif grep -q 'DONE (PASS' sby.log; then
  verdict="no counterexample within depth $(sed -n "s/^$task: depth //p" "$job.sby")"
  code=3
elif grep -q 'DONE (FAIL' sby.log; then
  verdict=counterexample
  code=1
elif grep -q 'DONE (ERROR' sby.log; then
  verdict="tool error, see $log"
  code=2
else
  verdict=undecided
  code=3
fi
if [ "$status" -eq 124 ]; then
  verdict="timed out after ${PROOF_SECONDS:-3600} s"
  code=3
fi

# depth of the proof, or how far it got
if [ "$code" -eq 1 ]; then
  reached=$(grep -o 'failed assertion [^ ]* at [^ ]* step [0-9]*' sby.log | sed 's/ at [^ ]*//' | paste -sd ',' - || true)
elif grep -q 'successful proof by k-induction' sby.log; then
  reached="k-induction depth $(sed -n "s/^$task: depth //p" "$job.sby")"
elif grep -q 'pdr' <<< "$engine"; then
  reached="pdr $(grep -o 'frame [0-9]*' sby.log | tail -n 1 || true)"
elif grep -q 'bmc3' <<< "$engine"; then
  reached="bmc frame $(sed -n 's/.*engine_0: *\([0-9]*\) +.*/\1/p' sby.log | tail -n 1)"
else
  reached="step $(grep -o 'assertions in step [0-9]*' "$log" 2>/dev/null | tail -n 1 | grep -o '[0-9]*$' || true)"
fi

echo "$mutation: $verdict, $seconds s, $((kilobytes / 1024)) MB, $engine, $reached"
grep 'DONE' sby.log | tail -n 1 || true
exit "$code"
