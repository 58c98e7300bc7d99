#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh  Scan shift simulation of the stitched netlist
# ============================================================================

set -euo pipefail

netlist=$1
chain_report=$2
out_dir=$3

# The simulator command comes from the Makefile
: "${SIM:?SIM must hold the simulator command}"

root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out_dir"

# Chain lengths from the stitch report rows: chain, clock, in, out, length
lengths=()
while read -r chain clock scan_in scan_out length rest; do
  if [[ $chain =~ ^[0-7]$ ]]; then
    lengths+=("+length${chain}=${length}")
  fi
done < "$chain_report"
if [[ ${#lengths[@]} -ne 8 ]]; then
  echo "Error: $chain_report does not list eight chains" >&2
  exit 1
fi

sources=(
  "$root/scripts/scan_shift_sim.sv"
  "$(realpath "$netlist")"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$root/tb/drtx_sram_model.sv"
)

log=$out_dir/scan_shift_sim.log
cd "$out_dir"
$SIM "${sources[@]}" "${lengths[@]}" 2>&1 | tee "$(basename "$log")"

if ! grep -q '^SCAN SHIFT PASS' "$(basename "$log")"; then
  echo "Error: scan shift simulation failed, see $log" >&2
  exit 1
fi
