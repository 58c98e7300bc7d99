#!/usr/bin/env bash
# ============================================================================
# x_check.sh  Four-state simulation for unknown outputs after reset
# ============================================================================

set -euo pipefail

# Arguments: the output folder, then design files and plusargs
out_dir=$1
shift

# The simulator command comes from the Makefile
: "${SIM:?SIM must hold the simulator command}"

root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

sources=(
  "$root/scripts/x_check.sv"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$root/tb/drtx_sram_model.sv"
)
plusargs=()
for word in "$@"; do
  if [[ $word == +* ]]; then
    plusargs+=("$word")
  else
    sources+=("$(realpath "$word")")
  fi
done

mkdir -p "$out_dir"
cd "$out_dir"
$SIM "${sources[@]}" "${plusargs[@]}" 2>&1 | tee x_check.log

if ! grep -q '^X CHECK PASS' x_check.log; then
  echo "Error: unknown control outputs after reset, see $out_dir/x_check.log" >&2
  exit 1
fi
