#!/usr/bin/env bash
# ============================================================================
# read_views.sh  Read-back of every hand-off view
# ============================================================================

set -uo pipefail

views=$1
top=$2
def=$3
out=$4

# Tools, modes and corners come from the Makefile
: "${STA:?STA must hold the static timer command}"
: "${ROUTER:?ROUTER must hold the layout tool command}"
: "${MODES:?MODES must list the modes of the views}"
: "${CORNERS:?CORNERS must list the corners of the views}"

root=$(cd "$(dirname "$0")/.." && pwd)
export READ_ROOT=$root READ_VIEWS=$views READ_TOP=$top READ_OUT=$out
READ_DIE=$(awk '/^UNITS DISTANCE MICRONS/ { unit = $4 }
  /^DIEAREA/ { print $3 / unit, $4 / unit, $7 / unit, $8 / unit; exit }' "$def")
export READ_DIE

rm -rf "$out"
mkdir -p "$out"
failed=0

# A session passes with exit status 0, a passed item, its closing line, no
# fault, and no warning or error of the tool that read the view
check() {
  local name=$1
  shift
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  grep -h "^READ \(PASS\|FAIL\)\|^CLOCK TO OUTPUT" "$out/$name.log"
  if [[ $status -ne 0 ]] || ! grep -q "^READ DONE .* faults 0$" "$out/$name.log" \
     || ! grep -q "^READ PASS" "$out/$name.log" \
     || grep -qi "^\[\?\(warning\|error\)" "$out/$name.log"; then
    echo "READ FAIL $name (see $out/$name.log)"
    grep -i "^\[\?\(warning\|error\)" "$out/$name.log" | head -n 5
    failed=1
  fi
}

# ============================================================================
# Netlist and parasitics
# ============================================================================

for corner in $CORNERS; do
  READ_PART=netlist READ_CORNER=$corner check netlist_$corner $STA -exit "$root/scripts/read_views.tcl"
done
if [[ ! -s $out/ports.txt ]]; then
  echo "READ FAIL the netlist gave no port list"
  exit 1
fi

# ============================================================================
# Layout views
# ============================================================================

check lef $ROUTER -exit "$root/scripts/read_views_lef.tcl"
check gds klayout -b -r "$root/scripts/read_views_gds.py" \
  -rd gds="$views/$top.gds" -rd top="$top" -rd die="$READ_DIE"

# ============================================================================
# Constraints of each mode
# ============================================================================

for mode in $MODES; do
  READ_PART=mode READ_MODE=$mode READ_CORNER=${CORNERS%% *} check sdc_$mode $STA -exit "$root/scripts/read_views.tcl"
done

# ============================================================================
# Liberty of each mode and corner
# ============================================================================

for mode in $MODES; do
  for corner in $CORNERS; do
    READ_PART=model READ_MODE=$mode READ_CORNER=$corner check lib_${mode}_$corner $STA -exit "$root/scripts/read_views.tcl"
  done
done

# A timing view that the build no longer writes, such as one of an earlier
# release, must not be handed off beside the others
libs=" "
for mode in $MODES; do
  for corner in $CORNERS; do
    libs+="$views/${top}_${mode}_$corner.lib "
  done
done
for lib in "$views/$top"_*.lib; do
  if [[ -e $lib && $libs != *" $lib "* ]]; then
    echo "READ FAIL $lib is no view of this build"
    failed=1
  fi
done

# One corner a session keeps the fast view's clock-to-output its own. It
# must come out well below the slow one in every mode.
for mode in $MODES; do
  read -r slow fast < <(awk -v mode="$mode" '/^CLOCK TO OUTPUT/ && $4 == mode { delay[$5] = $7 }
    END { print ("slow" in delay ? delay["slow"] : "none"), ("fast" in delay ? delay["fast"] : "none") }' "$out"/lib_*.log)
  if [[ $slow == none || $fast == none ]] || ! awk -v slow="$slow" -v fast="$fast" 'BEGIN { exit !(fast < 0.8 * slow) }'; then
    echo "READ FAIL $mode clock-to-output of lane0_data[0] is $fast ns at fast against $slow ns at slow"
    failed=1
  else
    echo "READ PASS $mode clock-to-output of lane0_data[0]: $fast ns at fast, $slow ns at slow"
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "View read-back FAILED"
  exit 1
fi
echo "View read-back passed"
