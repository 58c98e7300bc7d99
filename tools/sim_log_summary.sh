#!/usr/bin/env bash
# ============================================================================
# sim_log_summary.sh  The simulator's own messages of a log, in plain words
# ============================================================================

# Usage: sim_log_summary.sh LOG
# Prints one line for the SDF entries that the simulator did not apply, and
# one line for each timing check that it reported as failed, with the time
# in the simulator's ticks and the instance:
#   sdf_unapplied N
#   timing_check TICK CHECK INSTANCE
# Scripts outside this folder read only these lines.

set -euo pipefail

log=$1
if [[ ! -s $log ]]; then
  echo "Error: $log is missing or empty" >&2
  exit 1
fi

unapplied=$(sed -n 's/^poppy: warning: .*: \([0-9][0-9]*\) entries were not applied$/\1/p' "$log" | awk '{sum += $1} END {print sum + 0}')
echo "sdf_unapplied $unapplied"
sed -n 's/^.*warning: timing check \(\$[a-z]*\) failed in \(.*\) at tick \([0-9][0-9]*\) .*$/timing_check \3 \1 \2/p' "$log"
