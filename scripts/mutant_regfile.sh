#!/usr/bin/env bash
# ============================================================================
# mutant_regfile.sh  Counter latch stuck-at mutants against the register file testbench
# ============================================================================

set -uo pipefail
shopt -u patsub_replacement 2>/dev/null

# Arguments: the register file, the output folder and the counters to mutate.
# BENCH_MAKE is the make command that runs target regfile-tb.
rtl=$1
out_dir=$2
shift 2
counters=("$@")
if [[ ${#counters[@]} -eq 0 ]]; then
  counters=(FRAMES0 FRAMES1 DISCARDS0 DISCARDS1)
fi
bench_make=${BENCH_MAKE:-}

if [[ -z $bench_make ]]; then
  echo "Error: BENCH_MAKE gives no command for the testbench" >&2
  exit 1
fi
if [[ ! -f $rtl ]]; then
  echo "Error: no register file at $rtl" >&2
  exit 1
fi
rm -rf "$out_dir"
mkdir -p "$out_dir"

# ============================================================================
# Mutated copy
# ============================================================================

# The latch enable of a counter's high half, read_now stuck at 1. The edit
# must match exactly once and change exactly one line.
mutate() {
  local counter=$1
  local copy=$2
  local old="read_now && command_address == ADDR_${counter}_LO"
  local new="1'b1 && command_address == ADDR_${counter}_LO"
  local matches
  local source
  local changed

  matches=$(grep -oF -- "$old" "$rtl" | wc -l)
  if [[ $matches -ne 1 ]]; then
    echo "Error: '$old' occurs $matches times in $rtl" >&2
    return 1
  fi
  source=$(< "$rtl")
  printf '%s\n' "${source/"$old"/"$new"}" > "$copy"
  changed=$(diff "$rtl" "$copy" | grep -c '^>')
  if [[ $changed -ne 1 ]] || [[ $(grep -cF -- "$new" "$copy") -ne 1 ]]; then
    echo "Error: the edit for $counter changes $changed lines" >&2
    return 1
  fi
  grep -F -- "$new" "$copy" | sed "s/^ */  $counter: /"
}

# ============================================================================
# Testbench runs
# ============================================================================

# Prints pass, fail, or none when the bench gave no verdict (a build error
# or a crash). The verdict is the last BENCH line of the run log.
run_bench() {
  local source=$1
  local run_dir=$2
  local status
  local verdict

  $bench_make regfile-tb REGFILE_RTL="$source" REGFILE_DIR="$run_dir" > "$run_dir.log" 2>&1
  status=$?
  verdict=$(grep -s '^BENCH ' "$run_dir/run.log" | tail -1)
  if [[ $status -eq 0 && $verdict == 'BENCH PASS' ]]; then
    echo pass
  elif [[ $status -ne 0 && $verdict == 'BENCH FAIL' ]]; then
    echo fail
  else
    echo none
  fi
}

failed=0

for counter in "${counters[@]}"; do
  copy=$out_dir/drtx_regfile_${counter}.sv
  if ! mutate "$counter" "$copy"; then
    failed=$((failed + 1))
    continue
  fi
  verdict=$(run_bench "$copy" "$out_dir/$counter")
  if [[ $verdict == fail ]]; then
    printf '%-10s killed\n' "$counter"
    grep -m 3 'ERROR' "$out_dir/$counter/run.log" | sed 's/^/  | /'
  else
    printf '%-10s NOT KILLED (bench verdict: %s, log %s.log)\n' "$counter" "$verdict" \
      "$out_dir/$counter"
    failed=$((failed + 1))
  fi
done

# The unmutated register file must pass the same build
verdict=$(run_bench "$rtl" "$out_dir/original")
if [[ $verdict == pass ]]; then
  printf '%-10s passes\n' "original"
else
  printf '%-10s FAILS (bench verdict: %s, log %s.log)\n' "original" "$verdict" "$out_dir/original"
  failed=$((failed + 1))
fi

echo "register file mutants: ${#counters[@]} tried, $failed failures"
[[ $failed -eq 0 ]]
