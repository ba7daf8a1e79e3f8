#!/usr/bin/env bash
# Generate, compile and run the Murphi models; with --mutants, run the planted faults instead.
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MURPHI_OUT:-$(cd "$here/../.." && pwd)/build/murphi}
limit=${MURPHI_TIMEOUT:-300}
threads=${MURPHI_THREADS:-4}

mode=models
case "${1:-}" in
  "") ;;
  --mutants) mode=mutants ;;
  --all) mode=all ;;
  *) echo "usage: $0 [--mutants|--all]" >&2; exit 2 ;;
esac

for tool in rumur cc timeout sed; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found (apt package rumur, a C compiler and coreutils are needed)"
    exit 1
  fi
done

mkdir -p "$out"
failures=0

# models: name, source, expected outcome, variant, then the planted fault's label
models="
shot_protocol shot_protocol.m pass 0 -
bank_swap bank_swap.m pass 0 -
slot_ring slot_ring.m pass 0 -
done_scoreboard done_scoreboard.m pass 0 -
"
mutants="
shot_no_shot_check shot_protocol.m fail 1 results_taken_without_shot_number_check
shot_wide_pairing shot_protocol.m fail 2 pairing_window_of_16_cycles_with_held_descriptor
shot_no_swap_rule shot_protocol.m fail 3 swap_applied_without_answer_time_rule
shot_head_only shot_protocol.m fail 4 results_matched_against_head_only
shot_no_stall_force shot_protocol.m fail 5 stall_does_not_force_invalid
shot_sys_reset_alone shot_protocol.m fail 6 sys_reset_leaves_dsp_running
bank_swap_early_swap bank_swap.m fail 1 swap_forwarded_before_transfers_complete
bank_swap_no_cache bank_swap.m fail 2 every_request_executed
bank_swap_stale_ack bank_swap.m fail 3 transfer_done_on_acknowledge_high
bank_swap_cache_reset bank_swap.m fail 4 replay_cache_cleared_by_ctl_reset
bank_swap_write_pending bank_swap.m fail 5 bank_write_allowed_during_pending_swap
bank_swap_any_new_seq bank_swap.m fail 6 any_other_sequence_number_executes
bank_swap_status_reset bank_swap.m fail 7 status_trusted_after_ctl_reset
bank_swap_sys_drops_swap bank_swap.m fail 8 sys_reset_clears_pending_swap
slot_ring_every_event slot_ring.m fail 1 scoreboard_takes_every_slot_event
slot_ring_no_done_bound slot_ring.m fail 2 slots_assigned_without_done_pointer_bound
slot_ring_no_stale_check slot_ring.m fail 3 late_mark_lands_on_its_entry
slot_ring_ring_by_done slot_ring.m fail 4 ring_full_by_done_pointer
slot_ring_event_pointer_kept slot_ring.m fail 5 restart_keeps_event_pointer
slot_ring_sdram_clears slot_ring.m fail 6 sdram_reset_clears_scoreboard
slot_ring_mark_at_start slot_ring.m fail 7 drain_marks_done_at_write_start
slot_ring_read_at_done slot_ring.m fail 8 host_side_serves_the_slot_at_the_done_pointer
slot_ring_no_release slot_ring.m fail 9 sys_reset_releases_no_slot
done_scoreboard_no_moved done_scoreboard.m fail 1 stage_two_ignores_pointer_step
done_scoreboard_set_wins done_scoreboard.m fail 2 set_survives_clear_of_same_entry
done_scoreboard_no_range done_scoreboard.m fail 3 no_range_check
done_scoreboard_narrow done_scoreboard.m fail 4 range_one_slot_short
done_scoreboard_every_event done_scoreboard.m fail 5 every_slot_event_counts
done_scoreboard_taken_kept done_scoreboard.m fail 6 taken_bit_kept_past_its_slot
"

case $mode in
  models) list=$models ;;
  mutants) list=$mutants ;;
  all) list="$models$mutants" ;;
esac

run_one() {
  local name=$1 source=$2 expect=$3 variant=$4 label=$5
  local model=$out/$name.m log=$out/$name.log

  if [ ! -f "$here/$source" ]; then
    echo "FAIL $name: $source missing"
    return 1
  fi
  sed "s/^  VARIANT: [0-9]*;/  VARIANT: $variant;/" "$here/$source" > "$model"
  if ! grep -q "^  VARIANT: $variant;" "$model"; then
    echo "FAIL $name: could not set VARIANT in $source"
    return 1
  fi

  # one thread for planted faults, so the first error and its trace are repeatable
  local use_threads=$threads
  [ "$expect" = fail ] && use_threads=1
  if ! rumur --quiet --threads "$use_threads" --deadlock-detection stuck \
      --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not generate the verifier (see $out/$name.rumur.log)"
    return 1
  fi
  if ! cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: verifier did not compile (see $out/$name.cc.log)"
    return 1
  fi

  local start end status states reason
  start=$(date +%s.%N)
  timeout "$limit" "$out/$name" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')
  states=$(grep -Eo '[0-9]+ states' "$log" | tail -1)
  reason=$(grep -E -m1 'Assertion failed|invariant .* failed|liveness property .* violated|deadlock|^[[:space:]]*[^ ]+\.m:[0-9.-]+: ' "$log" | sed 's/^[[:space:]]*//; s/ *violated:$/ violated/; s#[^ ]*/##')
  # an error statement prints only its message, as the first line after the trace heading
  if [ -z "$reason" ]; then
    reason=$(awk '/error trace for the error/ { found = 1; next } found && NF { sub(/^[[:space:]]+/, ""); print; exit }' "$log")
    [ -n "$reason" ] && reason="error: $reason"
  fi

  if [ $status -eq 124 ]; then
    echo "FAIL $name: timed out after ${limit} s"
    return 1
  fi

  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS $name: no error, ${states:-? states}, ${seconds} s"
      return 0
    fi
    echo "FAIL $name: ${reason:-verifier exit $status} (${states:-? states}, ${seconds} s, trace in $log)"
    return 1
  fi

  # a planted fault must be caught by a property, not by a model or tool error
  if [ $status -ne 0 ] && [ -n "$reason" ] && ! echo "$reason" | grep -Eq 'out-of-range|undefined'; then
    echo "PASS $name: fault ($label) caught: $reason (${states:-? states}, ${seconds} s)"
    return 0
  fi
  echo "FAIL $name: fault ($label) not caught (verifier exit $status, ${seconds} s)"
  return 1
}

while read -r name source expect variant label; do
  [ -z "$name" ] && continue
  run_one "$name" "$source" "$expect" "$variant" "$label" || failures=$((failures + 1))
done <<< "$list"

if [ $failures -ne 0 ]; then
  echo "murphi: $failures check(s) failed"
  exit 1
fi
echo "murphi: all checks passed"
