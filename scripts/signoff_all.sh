#!/bin/bash
# Full sign-off of both levels
#
# Builds each level to GDS, runs the sign-off command on both, then the
# project's own checks on the final layouts, each also on its bad case. The
# partition's sign-off run and checks go on while the top is built, and the
# top's checks while the top's sign-off run goes on. Every step logs to
# build/signoff_all/STEP.log and adds one line to build/signoff_all/steps.txt;
# the last line counts the steps.

set -u
cd "$(dirname "$0")/.."
out=build/signoff_all
jobs=${SIGNOFF_JOBS:-8}
rm -rf $out
mkdir -p $out
steps=$out/steps.txt
: > $steps

# run one step and record its outcome
step() {
  local name=$1
  shift
  echo "signoff_all: $name: $*"
  local start=$SECONDS
  if "$@" > $out/$name.log 2>&1; then
    echo "$name passed" >> $steps
    echo "signoff_all: $name passed in $((SECONDS - start)) s"
  else
    echo "$name FAILED" >> $steps
    echo "signoff_all: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -15 $out/$name.log
  fi
}

# Sign-off command and own checks of the partition's final layout
partition_checks() {
  step signoff_chan signoff run signoff/txhm_chan.toml -j 4
  step clocks_chan make check-clocks LEVEL=chan TIMING_STAGE=final
  step clocks_bad make check-clocks-bad LEVEL=chan
  step crossings_chan make check-crossings LEVEL=chan TIMING_STAGE=final
  step crossings_bad make check-crossings-bad LEVEL=chan
  step hold_chan make check-hold-buffers LEVEL=chan TIMING_STAGE=final
  step hold_bad make check-hold-buffers-bad LEVEL=chan TIMING_STAGE=final
  step floorplan_chan make check-floorplan LEVEL=chan CHECK_STAGE=9_eco
  step scan_chan make scan-sim LEVEL=chan NETLIST=build/txhm_chan/final/txhm_chan.v
  step scan_bad make scan-sim-bad LEVEL=chan NETLIST=build/txhm_chan/final/txhm_chan.v
  # Four-state reset and divider checks, and their faults
  step fourstate sim/run_fourstate.sh
  for fault in --bad --bad-phase --bad-gate --bad-release; do
    step fourstate_${fault#--} sim/run_fourstate.sh $fault
  done
}

# Own checks of the top's final layout, and of both levels together
top_checks() {
  step clocks_top make check-clocks LEVEL=top TIMING_STAGE=final
  step crossings_top make check-crossings LEVEL=top TIMING_STAGE=final
  step flat make check-flat
  step flat_bad make check-flat-bad
  step hold_top make check-hold-buffers LEVEL=top TIMING_STAGE=final
  step channels make check-channels CHECK_STAGE=9_eco
  step channels_bad make check-channels-bad CHECK_STAGE=9_eco
  step cells make check-cells-final
  step cells_bad make check-cells-bad
  step scan_top make scan-sim LEVEL=top NETLIST=build/txhm_top/final/txhm_top.v CHAN_NETLIST=build/txhm_chan/final/txhm_chan.v
}

# The partition to GDS and its views; the top waits for them
step build_chan make chan
if grep -q "^build_chan passed" $steps; then
  partition_checks &
  partition_pid=$!
  # The top to GDS. Its views and the hand-off folder of both levels are
  # written beside the top's sign-off run, which reads the layout only.
  step build make top
  wait $partition_pid
  if grep -q "^build passed" $steps; then
    (step handoff make handoff; top_checks) &
    top_pid=$!
    step signoff_top signoff run signoff/txhm_top.toml -j $jobs
    wait $top_pid
  fi
fi

passed=$(grep -c " passed$" $steps)
failed=$(grep -c " FAILED$" $steps)
[ $failed -gt 0 ] && echo "signoff_all: failed steps: $(grep " FAILED$" $steps | cut -d' ' -f1 | tr '\n' ' ')"
# a build that failed leaves its checks unrun, which is a failure too
grep -q "^build passed" $steps || { echo "signoff_all: the build failed, so no check ran on its layout"; failed=$((failed + 1)); }
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
