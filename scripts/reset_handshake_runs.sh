#!/usr/bin/env bash
# ============================================================================
# reset_handshake_runs.sh  Resets during BIST on the released and mended RTL
# ============================================================================

set -uo pipefail

# Arguments: the bench built on the released RTL, the bench built on the
# mended RTL and the output folder
old_bench=$1
new_bench=$2
out_dir=$3
jobs=${RESET_RUN_JOBS:-6}
limit=${RESET_RUN_TIMEOUT:-600}

for bench in "$old_bench" "$new_bench"; do
  if [[ ! -x $bench ]]; then
    echo "Error: no testbench at $bench" >&2
    exit 1
  fi
done
mkdir -p "$out_dir"
rm -f "$out_dir"/*.log "$out_dir"/*.status "$out_dir"/summary.txt

# ============================================================================
# Runs
# ============================================================================

runs=(
  "+test=bist_ring_reset +reset_at_us=20"
  "+test=bist_ring_reset +reset_at_us=102 +seed=2"
  "+test=bist_ring_reset +reset_at_us=210"
  "+test=bist_ring_reset +reset_at_us=260 +seed=3"
  "+test=bist_ring_reset +reset_at_us=330"
  "+test=bist_ring_reset +reset_at_us=390 +seed=4"
  "+test=bist_ring_lanes +reset_at_us=20"
  "+test=bist_ring_lanes +reset_at_us=150 +seed=2"
  "+test=bist_ring_lanes +reset_at_us=300"
  "+test=bist_ring_lanes +reset_at_us=390 +seed=3"
  "+test=bist_adc_flags +reset_at_us=5"
  "+test=bist_adc_flags +reset_at_us=60 +seed=2"
  "+test=bist_adc_flags +reset_at_us=205 +seed=3"
  "+test=bist_adc_flags +reset_at_us=300"
  "+test=bist_adc_flags +reset_at_us=400 +seed=4"
  "+test=bist_adc_flags +reset_at_us=120 +reset_ns=3000"
)

# A run passes only if it ends with BENCH PASS and exits 0, and fails only
# if it prints BENCH FAIL. A crash or a time-out is neither.
run_one() {
  local log=$1
  local bench=$2
  local plusargs=$3
  local started
  local status
  local result
  started=$EPOCHREALTIME
  # shellcheck disable=SC2086
  timeout "$limit" "$bench" $plusargs +period_ns=10 > "$log" 2>&1
  status=$?
  if [[ $status -eq 0 ]] && [[ $(grep '^BENCH ' "$log" | tail -1) == 'BENCH PASS' ]] &&
     ! grep -q 'BENCH FAIL' "$log"; then
    result=pass
  elif grep -q '^BENCH FAIL' "$log"; then
    result=FAIL
  elif [[ $status -eq 124 ]]; then
    result=time-out
  else
    result="exit-$status"
  fi
  awk -v result="$result" -v start="$started" -v end="$EPOCHREALTIME" \
    'BEGIN { printf "%s %.1f\n", result, end - start }' > "${log%.log}.status"
}

for index in "${!runs[@]}"; do
  for side in old new; do
    bench=$old_bench
    [[ $side == new ]] && bench=$new_bench
    run_one "$out_dir/$(printf 'run_%02d_%s.log' "$index" "$side")" "$bench" "${runs[$index]}" &
    while [[ $(jobs -r | wc -l) -ge $jobs ]]; do
      sleep 1
    done
  done
done
wait

# ============================================================================
# Summary
# ============================================================================

# Each run must fail on the released RTL and pass on the mended one
summary=$out_dir/summary.txt
printf '%-4s %-54s %-9s %8s  %-9s %8s\n' run plusargs old seconds new seconds > "$summary"
bad=0
for index in "${!runs[@]}"; do
  read -r old_result old_time < "$out_dir/$(printf 'run_%02d_old.status' "$index")"
  read -r new_result new_time < "$out_dir/$(printf 'run_%02d_new.status' "$index")"
  printf '%-4s %-54s %-9s %8s  %-9s %8s\n' "$index" "${runs[$index]}" \
    "$old_result" "$old_time" "$new_result" "$new_time" >> "$summary"
  if [[ $old_result != FAIL || $new_result != pass ]]; then
    bad=$((bad + 1))
  fi
done
echo "$bad of ${#runs[@]} runs do not fail on the released RTL and pass on the mended RTL" >> "$summary"
cat "$summary"

[[ $bad -eq 0 ]]
