#!/usr/bin/env bash
# ============================================================================
# directed_runs.sh  Directed runs of the built testbench, four at once
# ============================================================================

set -uo pipefail

# Arguments: the built bench, the list of runs, the output folder and the
# ADC clock period in ns
bench=$1
cases=$2
out_dir=$3
period=$4
jobs=${DIRECTED_JOBS:-4}
limit=${DIRECTED_TIMEOUT:-1200}

if [[ ! -x $bench ]]; then
  echo "Error: no testbench at $bench" >&2
  exit 1
fi
if [[ ! -f $cases ]]; then
  echo "Error: no run list at $cases" >&2
  exit 1
fi
mkdir -p "$out_dir"
rm -f "$out_dir"/run_*.log "$out_dir"/run_*.status

# Runs, one line of plusargs each, without comments and blank lines
runs=()
while IFS= read -r line; do
  line=${line%%#*}
  line=$(echo "$line" | xargs)
  [[ -n $line ]] && runs+=("$line")
done < "$cases"
if [[ ${#runs[@]} -eq 0 ]]; then
  echo "Error: $cases lists no run" >&2
  exit 1
fi

# A run passes only if its last BENCH line is BENCH PASS, no BENCH FAIL
# appears and the bench exits 0. A time-out fails.
run_one() {
  local number=$1
  local plusargs=$2
  local log
  local started
  local status
  log=$out_dir/$(printf 'run_%02d.log' "$number")
  started=$SECONDS
  # shellcheck disable=SC2086
  timeout "$limit" "$bench" $plusargs "+period_ns=$period" > "$log" 2>&1
  status=$?
  if [[ $status -eq 0 ]] && [[ $(grep '^BENCH ' "$log" | tail -1) == 'BENCH PASS' ]] &&
     ! grep -q 'BENCH FAIL' "$log"; then
    echo "pass $((SECONDS - started))" > "${log%.log}.status"
  elif [[ $status -eq 124 ]]; then
    echo "FAIL $((SECONDS - started)) time-out" > "${log%.log}.status"
  else
    echo "FAIL $((SECONDS - started)) exit $status" > "${log%.log}.status"
  fi
}

for index in "${!runs[@]}"; do
  while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
    wait -n
  done
  run_one "$((index + 1))" "${runs[$index]}" &
done
wait

# Summary
passed=0
failed=0
for index in "${!runs[@]}"; do
  log=$out_dir/$(printf 'run_%02d.log' "$((index + 1))")
  read -r verdict seconds reason < "${log%.log}.status" || verdict=FAIL
  printf '%-4s %4ss  %s%s\n' "$verdict" "${seconds:-?}" "${runs[$index]}" "${reason:+, $reason}"
  grep -E '^FIGURE|^lane [01] hold' "$log" | sed 's/^/       /'
  if [[ $verdict == pass ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -m 5 'ERROR' "$log" | sed 's/^/     | /'
  fi
done

echo "directed runs: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
