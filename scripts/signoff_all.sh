#!/bin/bash
# Full sign-off of both levels
#
# Builds each level to GDS, runs the sign-off command on both, then the
# project's own checks on the final layouts, each also on its bad case. Every
# step logs to build/signoff_all/STEP.log; the last line counts the steps.

set -u
cd "$(dirname "$0")/.."
out=build/signoff_all
jobs=${SIGNOFF_JOBS:-8}
mkdir -p $out
passed=0
failed=0
failures=""

# run one step and count it
step() {
  local name=$1
  shift
  echo "signoff_all: $name: $*"
  local start=$SECONDS
  if "$@" > $out/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "signoff_all: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "signoff_all: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -15 $out/$name.log
  fi
}

# Build both levels to GDS and the hand-off views
step build make handoff

# Sign-off command, partition first because the top needs its verdict
step signoff_chan signoff run signoff/txhm_chan.toml -j $jobs
step signoff_top signoff run signoff/txhm_top.toml -j $jobs

# Clock trees, crossings and flat timing of the final layouts
step clocks_chan make check-clocks LEVEL=chan TIMING_STAGE=final
step clocks_top make check-clocks LEVEL=top TIMING_STAGE=final
step clocks_bad make check-clocks-bad LEVEL=chan
step crossings_chan make check-crossings LEVEL=chan TIMING_STAGE=final
step crossings_top make check-crossings LEVEL=top TIMING_STAGE=final
step crossings_bad make check-crossings-bad LEVEL=chan
step flat make check-flat
step flat_bad make check-flat-bad

# Hold buffers by path class
step hold_chan make check-hold-buffers LEVEL=chan TIMING_STAGE=final
step hold_top make check-hold-buffers LEVEL=top TIMING_STAGE=final
step hold_bad make check-hold-buffers-bad LEVEL=chan TIMING_STAGE=final

# Floorplan, channels and SLVT share
step floorplan_chan make check-floorplan LEVEL=chan CHECK_STAGE=9_eco
step channels make check-channels CHECK_STAGE=9_eco
step channels_bad make check-channels-bad CHECK_STAGE=9_eco
step cells make check-cells-final
step cells_bad make check-cells-bad

# Scan shift through every chain of the final netlists
step scan_chan make scan-sim LEVEL=chan NETLIST=build/txhm_chan/final/txhm_chan.v
step scan_top make scan-sim LEVEL=top NETLIST=build/txhm_top/final/txhm_top.v CHAN_NETLIST=build/txhm_chan/final/txhm_chan.v
step scan_bad make scan-sim-bad LEVEL=chan NETLIST=build/txhm_chan/final/txhm_chan.v

# Four-state reset and divider checks, and their faults
step fourstate sim/run_fourstate.sh
for fault in --bad --bad-phase --bad-gate --bad-release; do
  step fourstate_${fault#--} sim/run_fourstate.sh $fault
done

[ -n "$failures" ] && echo "signoff_all: failed steps:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
