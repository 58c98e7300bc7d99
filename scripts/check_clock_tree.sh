#!/usr/bin/env bash
# ============================================================================
# check_clock_tree.sh  Clock tree checks of the final layout
# ============================================================================

set -uo pipefail

def=$1
out_dir=$2

# The layout tool's command comes from the Makefile
: "${TIMER:?TIMER must hold the layout tool command}"

root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=RM_IHPSG13_2P_1024x32_c2_bm_bist

# ============================================================================
# Views
# ============================================================================

export CLOCK_DEF=$def
export CLOCK_OUT=$out_dir
export CLOCK_LEFS="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
  $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef $kit/sg13g2_sram/lef/$sram.lef"
export CLOCK_RC_RULES=$platform/rcx_patterns.rules
export CLOCK_SET_RC=$platform/setRC.tcl

declare -A corner_libs=(
  [slow]="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
          $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
          $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
  [typ]="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
         $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
         $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
  [fast]="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
          $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
          $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"
)

# The specification's limits, at the slow corner
export CLOCK_SLOW_CORNER=slow
export CLOCK_SKEW_LIMIT=${CLOCK_SKEW_LIMIT:-0.6}
export CLOCK_INSERTION_LIMIT=${CLOCK_INSERTION_LIMIT:-3.5}

# ============================================================================
# One session for each mode and corner
# ============================================================================

mkdir -p "$out_dir"
failed=0
for mode in ${CLOCK_MODES:-func shift bist}; do
  for corner in ${CLOCK_CORNERS:-slow typ fast}; do
    export CLOCK_MODE=$mode
    export CLOCK_CORNER=$corner
    export CLOCK_LIBS=${corner_libs[$corner]}
    export CLOCK_SDC="$root/constraints/drtx_$mode.sdc ${CLOCK_EXTRA_SDC:-}"
    rm -f "$out_dir/${mode}_$corner.rpt"
    $TIMER -exit "$root/scripts/check_clock_tree.tcl" > "$out_dir/${mode}_$corner.log" 2>&1
    status=$?
    if [[ ! -s $out_dir/${mode}_$corner.rpt ]]; then
      echo "Error: the $mode $corner session wrote no report (see $out_dir/${mode}_$corner.log)" >&2
      failed=1
      continue
    fi
    cat "$out_dir/${mode}_$corner.rpt"
    echo
    if [[ $status -ne 0 ]]; then
      failed=1
    fi
  done
done

if [[ $failed -ne 0 ]]; then
  echo "Clock tree check FAILED"
  exit 1
fi
echo "Clock tree check passed"
