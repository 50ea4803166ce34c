#!/bin/bash
# Four-state reset and divider phase checks in Icarus
#
# Usage: sim/run_fourstate.sh [--bad | --bad-phase | --bad-gate | --bad-release]
# --bad runs both checks on a copy of the RTL whose reset synchronizer never
# asserts, and passes only if both checks then fail. --bad-phase adds one
# reset stage in front of the partitions' dividers, and passes only if the
# phase check then fails. --bad-gate opens the partitions' gates in reset and
# passes only if the phase check fails. --bad-release releases the partitions'
# logic with their dividers and passes only if both checks fail.
# FOURSTATE_OUT overrides the build folder.

set -u
cd "$(dirname "$0")/.."
out=${FOURSTATE_OUT:-build/sim/fourstate}
mode=${1:-good}
rtl=rtl
mkdir -p $out

# fakeram models with a plain write, as the kit's OR each write into the word
for ram in fakeram_256x64 fakeram_256x128; do
  sed -e '/^ *specify/,/^ *endspecify/d' -e 's/<= *(wd_in) *| *(mem\[addr_in\]);/<= wd_in;/' "$FLOW_HOME/platforms/asap7/verilog/$ram.v" > $out/$ram.v
  grep -q "<= wd_in;" $out/$ram.v || { echo "FAIL: could not fix the write of $ram"; exit 1; }
done

# copy of the RTL with a reset synchronizer that never asserts
if [ "$mode" = "--bad" ]; then
  rm -rf $out/bad_rtl
  cp -r rtl $out/bad_rtl
  sed -i 's/if (!arst_n) begin/if (1'"'"'b0) begin/' $out/bad_rtl/common/txhm_rst_sync.sv
  grep -q "if (1'b0)" $out/bad_rtl/common/txhm_rst_sync.sv || { echo "FAIL: patch did not apply"; exit 1; }
  rtl=$out/bad_rtl
fi
if [ "$mode" = "--bad-phase" ]; then
  rm -rf $out/bad_rtl
  cp -r rtl $out/bad_rtl
  sed -i 's/    divider_reset_n <= rst_n_pin;/    rst_n_extra <= rst_n_pin;\n    divider_reset_n <= rst_n_extra;/; s/  logic       rst_n_pin;/  logic       rst_n_pin;\n  logic       rst_n_extra;/' $out/bad_rtl/chan/txhm_chan_reset.sv
  [ "$(grep -c "rst_n_extra" $out/bad_rtl/chan/txhm_chan_reset.sv)" -eq 3 ] || { echo "FAIL: patch did not apply"; exit 1; }
  rtl=$out/bad_rtl
fi

if [ "$mode" = "--bad-gate" ]; then
  rm -rf $out/bad_rtl
  cp -r rtl $out/bad_rtl
  sed -i 's/assign enable_div2 = phase\[0\];/assign enable_div2 = !reset_n || phase[0];/; s/assign enable_div4 = (phase == 2'"'"'d3);/assign enable_div4 = !reset_n || (phase == 2'"'"'d3);/' $out/bad_rtl/chan/txhm_chan_clkgen.sv
  [ "$(grep -c "!reset_n ||" $out/bad_rtl/chan/txhm_chan_clkgen.sv)" -eq 2 ] || { echo "FAIL: patch did not apply"; exit 1; }
  rtl=$out/bad_rtl
fi
if [ "$mode" = "--bad-release" ]; then
  rm -rf $out/bad_rtl
  cp -r rtl $out/bad_rtl
  sed -i 's/assign reset_n = release_stage\[1\];/assign reset_n = divider_reset_n;/' $out/bad_rtl/chan/txhm_chan_reset.sv
  grep -q "assign reset_n = divider_reset_n;" $out/bad_rtl/chan/txhm_chan_reset.sv || { echo "FAIL: patch did not apply"; exit 1; }
  rtl=$out/bad_rtl
fi

echo "fourstate: compiling with Icarus ($rtl)"
iverilog -g2012 -o $out/sim.vvp -s fourstate_tb \
  sim/asap7_cells.v $out/fakeram_256x64.v $out/fakeram_256x128.v tb/models/fakeram7_64x256.sv \
  $rtl/common/txhm_pkg.sv $rtl/common/txhm_icg.sv $rtl/common/txhm_clk_mux.sv \
  $rtl/common/txhm_sync.sv $rtl/common/txhm_rst_sync.sv $rtl/chan/*.sv $rtl/top/*.sv \
  sim/fourstate_tb.sv > $out/compile.log 2>&1
if [ $? -ne 0 ]; then
  cat $out/compile.log
  echo "FAIL: compile"
  exit 1
fi

failed=0
for test in phase xcheck; do
  echo "fourstate: running $test"
  timeout 1200 vvp -n $out/sim.vvp +test=$test +seed=7 > $out/$test.log 2>&1
  tail -3 $out/$test.log
  if ! grep -q "^FOURSTATE PASS $test$" $out/$test.log || grep -q "^FOURSTATE FAIL" $out/$test.log; then
    failed=$((failed + 1))
  fi
done

if [ "$mode" = "--bad-phase" ]; then
  if grep -q "^FOURSTATE FAIL phase" $out/phase.log; then
    echo "fourstate: the phase check caught the extra reset stage"
    exit 0
  fi
  echo "FAIL: the phase check passed with an extra reset stage"
  exit 1
fi
if [ "$mode" = "--bad-gate" ]; then
  if grep -q "^FOURSTATE FAIL phase" $out/phase.log; then
    echo "fourstate: the phase check caught the gates opened in reset"
    exit 0
  fi
  echo "FAIL: the phase check passed with the gates opened in reset"
  exit 1
fi
if [ "$mode" = "--bad-release" ]; then
  if [ $failed -eq 2 ]; then
    echo "fourstate: both checks caught the early release"
    exit 0
  fi
  echo "FAIL: a check passed with the early release"
  exit 1
fi
if [ "$mode" = "--bad" ]; then
  if [ $failed -eq 2 ]; then
    echo "fourstate: both checks caught the broken reset synchronizer"
    exit 0
  fi
  echo "FAIL: a check passed on the broken reset synchronizer"
  exit 1
fi
[ $failed -eq 0 ] && echo "fourstate: PASS" || echo "fourstate: FAIL ($failed checks)"
exit $failed
