#!/usr/bin/env bash
# usage: tests/run_bench.sh [--taps N] [--acc-gate] [--exchange] [--build DIR] [--rtl DIR] [--jobs N] [test ...]
#        tests/run_bench.sh --exchange-bad [--build DIR]
#        tests/run_bench.sh --acc-gate-bad [--build DIR]
#        tests/run_bench.sh --all
set -u
cd "$(dirname "$0")/.."

build=build/bench
built=$(sed -n 's/^`define DDC_TAPS \([0-9]*\).*/\1/p' rtl/ddc_config.vh)
taps=$built
period=0.88889
acc_gate=0
exchange=0
exchange_bad=0
acc_gate_bad=0
jobs=4
rtl=rtl
all=0
tests=()
while [ $# -gt 0 ]; do
  case "$1" in
    --taps) taps=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --acc-gate) acc_gate=1; shift ;;
    --exchange) exchange=1; shift ;;
    --exchange-bad) exchange_bad=1; shift ;;
    --acc-gate-bad) acc_gate_bad=1; shift ;;
    --rtl) rtl=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --all) all=1; shift ;;
    *) tests+=("$1"); shift ;;
  esac
done

every_test=(workload impulse startup loop disable gaps resets reset_random fullscale snapshot axi)
sources=("$rtl"/*.v tests/cell_models.v)
failed=0

compile() {
  local top=$1 dir=$2
  shift 2
  mkdir -p "$dir"
  if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -I"$rtl" --top-module "$top" -Mdir "$dir" "$@" \
       "${sources[@]}" -o sim > "$dir/build.log" 2>&1; then
    echo "BUILD FAIL $dir (see $dir/build.log)"
    return 1
  fi
}

# a run passes when its last line, past the simulator's own summary, is BENCH PASS
run_one() {
  local dir=$1 name=$2
  shift 2
  local log=$dir/$name.log
  local start end verdict
  start=$(date +%s.%N)
  timeout 300 "$dir/sim" "$@" +period_ns=$period > "$log" 2>&1
  local status=$?
  end=$(date +%s.%N)
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    verdict="FAIL"
    failed=1
  else
    verdict="PASS"
  fi
  printf '%-8s %-14s %6.2f s  %s\n' "t$taps" "$name" "$(echo "$end - $start" | bc)" "$verdict"
  grep '^FIGURE' "$log" | sed 's/^/                          /'
}

bench_set() {
  local dir=$build/t$taps
  local defines=()
  [ "$taps" != "$built" ] && defines=(+define+DDC_TAPS=$taps)
  compile fulda_ddc_tb "$dir" "${defines[@]}" tb/fulda_ddc_tb.v || { failed=1; return; }
  local name extra
  for name in "$@"; do
    extra=()
    [ "$name" = reset_random ] && extra=(+verilator+rand+reset+2 +verilator+seed+7)
    run_one "$dir" "$name" +test=$name "${extra[@]}"
  done
}

# The benches that look inside the design are split and built without
# optimisation, in about 90 seconds. Built whole at -Os, acc_gate_tb took
# 33 to 45 minutes.
split_build=(--output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O1)

acc_gate_run() {
  local dir=$1
  compile acc_gate_tb "$dir" "${split_build[@]}" tb/fulda_ddc_tb.v tests/acc_gate_tb.v || return 1
  timeout 300 "$dir/sim" +test=loop +period_ns=$period > "$dir/acc_gate.log" 2>&1
  echo $? > "$dir/acc_gate.log.status"
}

acc_gate() {
  local dir=$build/acc_gate
  acc_gate_run "$dir" || { failed=1; return; }
  local log=$dir/acc_gate.log
  grep '^acc gate\|^ACC GATE' "$log"
  if [ "$(cat "$log.status")" -ne 0 ] || ! grep -q '^ACC GATE PASS' "$log" || grep -q 'ACC GATE FAIL' "$log"; then
    echo "acc_gate FAIL"
    failed=1
  else
    echo "acc_gate PASS"
  fi
}

# The same check on a copy of the RTL in which ctl_acc_run reaches lane 2 through
# one more register, so that its gate opens a cycle after the others. It passes
# only when the check fails there.
acc_gate_bad() {
  local dir=$build/acc_gate_bad
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.v rtl/*.vh "$dir/rtl/"
  sed -i -e 's/^\( *\)ddc_lane u_lane2 ($/\1reg acc_run_late;\n\1always @(posedge clk_core) acc_run_late <= lane[2].ctl_acc_run;\n\n\1ddc_lane u_lane2 (/' \
    -e 's/^\( *\.ctl_acc_run *\)(lane\[2\]\.ctl_acc_run),$/\1(acc_run_late),/' "$dir/rtl/fulda_ddc.v"
  if [ "$(diff rtl/fulda_ddc.v "$dir/rtl/fulda_ddc.v" | grep -c '^[<>]')" -ne 5 ]; then
    echo "acc_gate_bad FAIL: the extra register was not added to fulda_ddc.v"
    failed=1
    return
  fi
  rtl=$dir/rtl
  sources=("$rtl"/*.v tests/cell_models.v)
  acc_gate_run "$dir" || { failed=1; return; }
  grep '^acc gate\|^ACC GATE' "$dir/acc_gate.log" | head -n 5
  grep '^ACC GATE FAIL [0-9]* faults' "$dir/acc_gate.log"
  if grep -q '^ACC GATE FAIL: the four accumulator gates did not open on one edge' "$dir/acc_gate.log" \
     && grep -q '^ACC GATE FAIL [0-9]* faults' "$dir/acc_gate.log"; then
    echo "acc_gate_bad PASS: the check fails on the copy with lane 2's gate a cycle late"
  else
    echo "acc_gate_bad FAIL: the check did not fail on the copy with lane 2's gate a cycle late (see $dir/acc_gate.log)"
    failed=1
  fi
}

# Every exchange slot is timed from its source pin on traffic, and the next
# ports are held to the next cycle's slot 0 through a disable and the resets.
exchange_runs=(workload disable resets reset_random)

exchange_run() {
  local dir=$1 name=$2
  local log=$dir/exchange_$name.log
  local extra=()
  [ "$name" = workload ] && extra=(+latency)
  [ "$name" = reset_random ] && extra=(+verilator+rand+reset+2 +verilator+seed+7)
  timeout 300 "$dir/sim" +test=$name "${extra[@]}" +period_ns=$period > "$log" 2>&1
  echo $? > "$log.status"
}

exchange() {
  local dir=$build/exchange
  compile exchange_latency_tb "$dir" "${split_build[@]}" tb/fulda_ddc_tb.v tests/exchange_latency_tb.v || { failed=1; return; }
  local name log verdict
  for name in "${exchange_runs[@]}"; do
    exchange_run "$dir" "$name"
    log=$dir/exchange_$name.log
    grep '^EXCHANGE' "$log" | head -n 12
    verdict=$(grep -E '^EXCHANGE (PASS|FAIL)' "$log" | tail -n 1)
    if [ "$(cat "$log.status")" -ne 0 ] || [[ "$verdict" != "EXCHANGE PASS"* ]] || grep -q '^EXCHANGE FAIL' "$log" \
       || ! grep -q '^BENCH PASS' "$log"; then
      echo "exchange $name FAIL"
      failed=1
    else
      echo "exchange $name PASS"
    fi
  done
}

# The same check on a copy of the RTL with one more register behind x lane 3's
# wrapped slot. It passes only when the check fails there.
exchange_bad() {
  local dir=$build/exchange_bad
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.v rtl/*.vh "$dir/rtl/"
  sed -i 's/^\( *\)assign lane_in\[BASE + 16\*slot +: 16\] = hold_q;$/\1reg [15:0] late_q;\n\1always @(posedge clk) late_q <= hold_q;\n\1assign lane_in[BASE + 16*slot +: 16] = (NEIGHBOURS_ONLY == 0 \&\& lane == 3 \&\& relative == 1 \&\& slot == 1) ? late_q : hold_q;/' \
    "$dir/rtl/ddc_exchange.v"
  if [ "$(diff rtl/ddc_exchange.v "$dir/rtl/ddc_exchange.v" | grep -c '^>')" -ne 3 ]; then
    echo "exchange_bad FAIL: the extra register was not added to ddc_exchange.v"
    failed=1
    return
  fi
  rtl=$dir/rtl
  sources=("$rtl"/*.v tests/cell_models.v)
  compile exchange_latency_tb "$dir" "${split_build[@]}" tb/fulda_ddc_tb.v tests/exchange_latency_tb.v || { failed=1; return; }
  exchange_run "$dir" workload
  local log=$dir/exchange_workload.log
  grep '^EXCHANGE' "$log" | head -n 12
  if grep -q '^EXCHANGE FAIL x lane 3 relative 1 slot 1: 4 cycles' "$log" && grep -q '^EXCHANGE FAIL faults: 1$' "$log"; then
    echo "exchange_bad PASS: the check fails on the copy with one register more"
  else
    echo "exchange_bad FAIL: the check did not fail on the copy with one register more (see $log)"
    failed=1
  fi
}

if [ $exchange_bad -eq 1 ]; then
  exchange_bad
  exit $failed
fi

if [ $acc_gate_bad -eq 1 ]; then
  acc_gate_bad
  exit $failed
fi

if [ $all -eq 1 ]; then
  taps=$built
  bench_set "${every_test[@]}"
  for taps in 5 9 13; do
    [ "$taps" != "$built" ] && bench_set workload impulse
  done
  taps=$built
  acc_gate
  exchange
else
  [ ${#tests[@]} -gt 0 ] && bench_set "${tests[@]}"
  [ $acc_gate -eq 1 ] && acc_gate
  [ $exchange -eq 1 ] && exchange
  [ ${#tests[@]} -eq 0 ] && [ $acc_gate -eq 0 ] && [ $exchange -eq 0 ] && bench_set "${every_test[@]}"
fi

exit $failed
