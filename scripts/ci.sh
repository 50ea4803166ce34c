#!/bin/bash
# Checks run on every landing
#
# Each step logs to build/ci/STEP.log. The last line counts the steps.

set -u
cd "$(dirname "$0")/.."
out=build/ci
jobs=${CI_JOBS:-8}
mkdir -p $out
passed=0
failed=0
failures=""

# run one step and count it
step() {
  local name=$1
  shift
  echo "ci: $name: $*"
  local start=$SECONDS
  if "$@" > $out/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -25 $out/$name.log
  fi
}

# reference model; a failing test passes CI only while signoff/pending lists it
model_tests() {
  python3 model/test_model.py
  local status=$?
  local listed failing
  listed=$(sed -n 's/^model_\(test_[A-Za-z0-9_]*\) .*/\1/p' signoff/pending | sort)
  failing=$(grep -o '^FAIL test_[A-Za-z0-9_]*' $out/model.log | cut -c6- | sort)
  if ! grep -q "^[0-9]* passed, [0-9]* failed$" $out/model.log; then
    echo "model: no summary line"
    return 1
  fi
  if [ "$listed" != "$failing" ]; then
    echo "model: failing tests and signoff/pending differ"
    echo "failing: $failing"
    echo "listed: $listed"
    return 1
  fi
  [ -n "$failing" ] && echo "model: listed misses: $failing"
  [ $status -eq 0 ] || [ -n "$failing" ]
}
step model model_tests

# function of both levels on the RTL, with mutants
step chan_function signoff run signoff/txhm_chan.toml --only lock,design,bench,coverage,mutants --out $out/chan_function -j $jobs
step top_function signoff run signoff/txhm_top.toml --only lock,design,bench,coverage,mutants --out $out/top_function -j $jobs

# partition flow through global placement, with the flow and floorplan checks
step chan_flow make ci-flow

# constraints and taps of every level
step chan_early signoff run signoff/txhm_chan.toml --early build/txhm_chan/5_1_global.odb --out $out/chan_early -j $jobs
step top_synth make top-synth CHAN_START_SOURCE=5_1_global
step top_flow make ci-top-flow CHAN_START_SOURCE=5_1_global
step top_early signoff run signoff/txhm_top.toml --early build/txhm_top/1_synth.v -D chan_views=build/txhm_chan/views_5_1_global --out $out/top_early -j $jobs

# four-state reset and divider phase checks, and the phase fault
step fourstate sim/run_fourstate.sh
step fourstate_fault sim/run_fourstate.sh --bad-phase
step fourstate_gate_fault sim/run_fourstate.sh --bad-gate
step fourstate_release_fault sim/run_fourstate.sh --bad-release

[ -n "$failures" ] && echo "ci: failed steps:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
