#!/usr/bin/env bash
# ==============================================================================
# ci.sh  Checks run on every landing
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
passed=0
failed=0
failures=()

# Every step runs, so one miss does not hide the others
step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($(tail -1 "$LOG_DIR/$name.log"))"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL, last lines of $LOG_DIR/$name.log:"
    tail -25 "$LOG_DIR/$name.log" | sed 's/^/   | /'
  fi
}

# ==============================================================================
# Function
# ==============================================================================

step model_selftest python3 model/drtx_model.py --self-test
step counter_tb make counter-tb
step regfile_tb make regfile-tb regfile-mutants
step function signoff run signoff/drtx.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}" -j 8 \
  --out "$LOG_DIR/signoff_function"

# Release 1.1: the patched copy of the sources and its testbench
step eco_sources make eco-sources
step eco_function signoff run signoff/drtx_eco.toml --only lock,design,bench -j 8 \
  --out "$LOG_DIR/signoff_eco_function"

# Release 1.2: the same sources, under its own configuration
step power_function signoff run signoff/drtx_power.toml --only lock,design,bench -j 8 \
  --out "$LOG_DIR/signoff_power_function"

# Release 2.1: its own patched copy of the sources and its testbench, and
# the resets during BIST that fail on release 2.0.1
step drtx2_sources make LAYOUT=drtx2 drtx2-sources
step drtx2_function signoff run signoff/drtx2.toml --only lock,design,bench -j 8 \
  --out "$LOG_DIR/signoff_drtx2_function"
step drtx2_counter_tb make LAYOUT=drtx2 counter-tb
step drtx2_reset_runs make LAYOUT=drtx2 reset-handshake-runs

# ==============================================================================
# Flow through global placement
# ==============================================================================

step flow make ci-flow
step early signoff run signoff/drtx.toml --early build/drtx/place/drtx_chip.def \
  --out "$LOG_DIR/signoff_early"
step floorplan python3 scripts/check_floorplan.py build/drtx/place/drtx_chip.def
step scan_shift make scan-sim

# Release 2.0's flow, held to release 1.1's die
step drtx2_flow make LAYOUT=drtx2 ci-flow
step drtx2_early signoff run signoff/drtx2.toml --early build/drtx2/place/drtx_chip.def \
  --out "$LOG_DIR/signoff_drtx2_early"
step drtx2_floorplan python3 scripts/check_floorplan.py build/drtx2/place/drtx_chip.def \
  --netlist build/drtx2/synth/drtx_chip.v --die 2769x3175
step drtx2_scan_shift make LAYOUT=drtx2 scan-sim

echo "checks: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
