#!/usr/bin/env bash
# ============================================================================
# glitch_estimate.sh  Glitch power of the decimator per stage depth
# ============================================================================

set -euo pipefail

out_dir=$1
release_build=$2

# Tool commands come from the Makefile. SYNTH takes the netlist and then
# the sources, and both simulators take the testbench's top.
: "${SYNTH:?SYNTH must hold the block synthesis command}"
: "${SIM_ZERO:?SIM_ZERO must hold the simulator command without timing}"
: "${SIM_TIMED:?SIM_TIMED must hold the simulator command with timing}"
: "${STA:?STA must hold the timer command}"

levels_list=${GLITCH_LEVELS:-3 4 5 6 7 10}
fill=${GLITCH_FILL:-200}
window=${GLITCH_WINDOW:-2000}
seed=${GLITCH_SEED:-1}

# Parasitics and power of release 1.1, from its drop run and breakdown
spef=$release_build/ir/parasitics/typ_1p20V_25C.spef
instances=$release_build/ir/power/instances.tsv
breakdown=$release_build/power_breakdown.json
for file in "$spef" "$instances" "$breakdown"; do
  if [[ ! -s $file ]]; then
    echo "Error: $file is missing" >&2
    exit 1
  fi
done

root=$(cd "$(dirname "$0")/.." && pwd)
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out_dir"
out_dir=$(realpath "$out_dir")

# ============================================================================
# Wire capacitance
# ============================================================================

python3 "$root/scripts/glitch_wires.py" "$spef" --out "$out_dir/wires.txt"
per_load=$(awk '$1 == "wire_per_load_pf" {print $2}' "$out_dir/wires.txt")

# ============================================================================
# Stage depths
# ============================================================================

for levels in $levels_list; do
  dir=$out_dir/$levels
  rm -rf "$dir"
  mkdir -p "$dir"

  # Source copy
  sed "s/localparam int STAGE_LEVELS = [0-9]*;/localparam int STAGE_LEVELS = $levels;/" \
    "$root/rtl/drtx_decimator.sv" > "$dir/drtx_decimator.sv"
  if ! grep -q "localparam int STAGE_LEVELS = $levels;" "$dir/drtx_decimator.sv"; then
    echo "Error: STAGE_LEVELS not found in rtl/drtx_decimator.sv" >&2
    exit 1
  fi

  # Synthesis
  $SYNTH "$dir/synth.v" "$root/rtl/drtx_coef_pkg.sv" "$dir/drtx_decimator.sv" > "$dir/synth.log" 2>&1 \
    || { tail -n 20 "$dir/synth.log"; exit 1; }

  # SDF and net loads
  GLITCH_NETLIST=$dir/synth.v GLITCH_OUT=$dir GLITCH_WIRE_PER_LOAD=$per_load \
    $STA -exit "$root/scripts/glitch_sdf.tcl" > "$dir/sdf.log" 2>&1 \
    || { tail -n 20 "$dir/sdf.log"; exit 1; }
  test -s "$dir/typ.sdf"

  # Simulations, zero delay and annotated, on the same window
  sources=(
    "$root/tests/cases/glitch_decimator_tb.sv"
    "$dir/synth.v"
    "$models/sg13g2_udp.v"
    "$models/sg13g2_stdcell.v"
  )
  plusargs=("+fill=$fill" "+window=$window" "+seed=$seed")
  (cd "$dir" && $SIM_ZERO "${sources[@]}" "${plusargs[@]}" +vcd=zero.vcd > zero.log 2>&1)
  (cd "$dir" && $SIM_TIMED "${sources[@]}" "${plusargs[@]}" +vcd=timed.vcd +sdf=typ.sdf > timed.log 2>&1)

  for run in zero timed; do
    if ! grep -q '^GLITCH RUN PASS' "$dir/$run.log"; then
      echo "Error: $run simulation failed, see $dir/$run.log" >&2
      exit 1
    fi
  done

  # A timed run whose delays were not annotated shows no clock to output
  zero_delay=$(awk '/^GLITCH OUTPUT DELAY/ {print $4}' "$dir/zero.log")
  timed_delay=$(awk '/^GLITCH OUTPUT DELAY/ {print $4}' "$dir/timed.log")
  if ! awk -v zero="$zero_delay" -v timed="$timed_delay" 'BEGIN {exit !(zero == 0 && timed > 0.05)}'; then
    echo "Error: clock to output is $zero_delay ns without and $timed_delay ns with the SDF" >&2
    exit 1
  fi

  # Both runs must give the same outputs
  zero_signature=$(awk '/^GLITCH SIGNATURE/ {print $3}' "$dir/zero.log")
  timed_signature=$(awk '/^GLITCH SIGNATURE/ {print $3}' "$dir/timed.log")
  if [[ -z $zero_signature || $zero_signature != "$timed_signature" ]]; then
    echo "Error: outputs differ between the runs ($zero_signature, $timed_signature)" >&2
    exit 1
  fi

  # Transitions and power
  for run in zero timed; do
    python3 "$root/scripts/glitch_count.py" "$dir/$run.vcd" --nets "$dir/nets.tsv" \
      --json "$dir/${run}_switching.json" --activity "$dir/${run}_activity.tcl" | tee "$dir/${run}_count.txt"
    GLITCH_NETLIST=$dir/synth.v GLITCH_OUT=$dir GLITCH_ACTIVITY=$dir/${run}_activity.tcl \
      GLITCH_TABLE=$dir/${run}_power.tsv \
      $STA -exit "$root/scripts/glitch_power.tcl" > "$dir/${run}_power.log" 2>&1 \
      || { tail -n 20 "$dir/${run}_power.log"; exit 1; }
    rm -f "$dir/$run.vcd"
  done
done

# ============================================================================
# Summary
# ============================================================================

python3 "$root/scripts/glitch_summary.py" "$out_dir" --levels $levels_list \
  --instances "$instances" --breakdown "$breakdown" | tee "$out_dir/summary.txt"
