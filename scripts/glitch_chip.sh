#!/usr/bin/env bash
# ============================================================================
# glitch_chip.sh  Glitch power of the routed chip at virus activity
# ============================================================================

# Usage: glitch_chip.sh OUT_DIR FINAL_DEF TYPICAL_SPEF
#
# The chip testbench runs the virus test on the routed netlist twice: without
# delays, and with the typical-corner SDF of the sign-off extraction. Both
# runs count every net over the bench's virus window, and a power session
# with the same inputs prices each count at the typical corner. The difference of the core logic
# power of the two is the glitch power.

set -euo pipefail

out_dir=$1
def=$2
spef=$3

# Tool commands and sources come from the Makefile
: "${SIM_ZERO:?SIM_ZERO must hold the simulator command without delays}"
: "${SIM_TIMED:?SIM_TIMED must hold the simulator command with the SDF}"
: "${TIMER:?TIMER must hold the power and timing session command}"
: "${SIM_LOG_SUMMARY:?SIM_LOG_SUMMARY must name the simulator log summary}"
: "${GLITCH_SOURCES:?GLITCH_SOURCES must list the bench sources and the macro model}"
sdf_after_ns=${GLITCH_SDF_NS:-100}

for file in "$def" "$spef"; do
  if [[ ! -s $file ]]; then
    echo "Error: $file is missing" >&2
    exit 1
  fi
done

root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
def=$(realpath "$def")
spef=$(realpath "$spef")
summary_tool=$(realpath "$SIM_LOG_SUMMARY")
rm -rf "$out_dir"
mkdir -p "$out_dir"
out_dir=$(realpath "$out_dir")

sources=()
for file in $GLITCH_SOURCES; do
  sources+=("$(realpath "$file")")
done
sources+=(
  "$root/tests/cases/glitch_chip_probe.sv"
  "$out_dir/chip.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
)
plusargs=(+test=virus +period_ns=10)

# ============================================================================
# Netlist, SDF and nets
# ============================================================================

GLITCH_ROOT=$root GLITCH_OUT=$out_dir GLITCH_DEF=$def GLITCH_SPEF=$spef \
  $TIMER -exit "$root/scripts/glitch_chip_prep.tcl" > "$out_dir/prep.log" 2>&1 \
  || { tail -n 20 "$out_dir/prep.log"; exit 1; }
grep -q '^GLITCH CHIP PREP DONE' "$out_dir/prep.log"
cat "$out_dir/prep.txt"

# ============================================================================
# Window
# ============================================================================

# The bench prints its virus window. A run without delays and without a
# dump finds it on this netlist.
mkdir -p "$out_dir/window"
(cd "$out_dir/window" && $SIM_ZERO "${sources[@]}" "${plusargs[@]}" > sim.log 2>&1) || true
if ! grep -q '^BENCH PASS' "$out_dir/window/sim.log"; then
  tail -n 20 "$out_dir/window/sim.log"
  echo "Error: the window run failed" >&2
  exit 1
fi
from_ns=$(awk '$1 == "FIGURE" && $2 == "virus_start_ns" {print $3}' "$out_dir/window/sim.log")
to_ns=$(awk '$1 == "FIGURE" && $2 == "virus_end_ns" {print $3}' "$out_dir/window/sim.log")
if [[ -z $from_ns || -z $to_ns ]]; then
  echo "Error: the bench printed no virus window" >&2
  exit 1
fi
echo "virus window $from_ns to $to_ns ns"

# ============================================================================
# Runs without and with delays
# ============================================================================

# The dump reaches 20 ns past each end of the window, which the counts keep to
window=(+from_ns=$(awk -v t="$from_ns" 'BEGIN {print t - 20}') +to_ns=$(awk -v t="$to_ns" 'BEGIN {print t + 20}'))
mkdir -p "$out_dir/zero" "$out_dir/timed"
(cd "$out_dir/zero" && $SIM_ZERO "${sources[@]}" "${plusargs[@]}" "${window[@]}" +vcd=run.vcd \
   > sim.log 2>&1) || true &
zero_job=$!
(cd "$out_dir/timed" && $SIM_TIMED "${sources[@]}" "${plusargs[@]}" "${window[@]}" +vcd=run.vcd \
   +sdf="$out_dir/typ.sdf" +sdf_ns="$sdf_after_ns" > sim.log 2>&1) || true &
timed_job=$!
wait $zero_job
wait $timed_job

for run in zero timed; do
  log=$out_dir/$run/sim.log
  if ! grep -q '^BENCH PASS' "$log"; then
    grep -v 'timing check' "$log" | tail -n 20
    echo "Error: the $run run failed" >&2
    exit 1
  fi
  # Both runs see the bench's window at the same times
  for name in virus_start_ns virus_end_ns; do
    if [[ $(awk -v name=$name '$1 == "FIGURE" && $2 == name {print $3}' "$log") \
          != $(awk -v name=$name '$1 == "FIGURE" && $2 == name {print $3}' "$out_dir/window/sim.log") ]]; then
      echo "Error: the $run run moved $name" >&2
      exit 1
    fi
  done
  "$summary_tool" "$log" > "$out_dir/$run/sim_messages.txt"
done

# ============================================================================
# Counts and power
# ============================================================================

# A run-time copy of the SRAM's typical view for the power session (see
# glitch_chip_power.tcl): its read arcs as combinational
sed 's/timing_type *: *rising_edge *;/timing_type : combinational ;/' \
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib" > "$out_dir/sram_power.lib"
if [[ $(grep -c 'timing_type : combinational ;' "$out_dir/sram_power.lib") -lt 2 ]]; then
  echo "Error: the SRAM view's read arcs were not found" >&2
  exit 1
fi

for run in zero timed; do
  (
    python3 "$root/scripts/glitch_chip_count.py" "$out_dir/$run/run.vcd" --nets "$out_dir/nets.tsv" \
      --from-ns "$from_ns" --to-ns "$to_ns" --json "$out_dir/$run/count.json" \
      --activity "$out_dir/$run/net_activity.tcl" > "$out_dir/$run/count.txt" 2>&1
    mkdir -p "$out_dir/$run/layout"
    ln -sf ../../chip.v "$out_dir/$run/layout/final.v"
    GLITCH_ROOT=$root GLITCH_DEF=$def GLITCH_SPEF=$spef GLITCH_SRAM_LIB=$out_dir/sram_power.lib \
      GLITCH_ACTIVITY=$out_dir/$run/net_activity.tcl GLITCH_RUN=$out_dir/$run \
      $TIMER -exit "$root/scripts/glitch_chip_power.tcl" > "$out_dir/$run/power.log" 2>&1
    grep -q '^GLITCH CHIP POWER DONE' "$out_dir/$run/power.log"
  ) &
  eval "${run}_job=\$!"
done
status=0
for run in zero timed; do
  job=${run}_job
  if ! wait ${!job}; then
    tail -n 5 "$out_dir/$run/count.txt" "$out_dir/$run/power.log" 2>/dev/null
    echo "Error: the $run count or power run failed" >&2
    status=1
  fi
done
[[ $status == 0 ]] || exit 1
for run in zero timed; do
  rm -f "$out_dir/$run/run.vcd"
done

# ============================================================================
# Summary
# ============================================================================

python3 "$root/scripts/power_breakdown.py" --run zero="$out_dir/zero" --run timed="$out_dir/timed" \
  --json "$out_dir/breakdown.json" > "$out_dir/breakdown.txt"
python3 "$root/scripts/glitch_chip_summary.py" "$out_dir" --from-ns "$from_ns" --to-ns "$to_ns" \
  ${GLITCH_SIGNOFF_REPORT:+--signoff-report "$GLITCH_SIGNOFF_REPORT"} | tee "$out_dir/summary.txt"
