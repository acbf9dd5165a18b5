#!/usr/bin/env bash
# usage: tests/run_bench.sh [--taps N] [--acc-gate] [--build DIR] [test ...]
#        tests/run_bench.sh --all
set -u
cd "$(dirname "$0")/.."

build=build/bench
built=$(sed -n 's/^`define DDC_TAPS \([0-9]*\).*/\1/p' rtl/ddc_config.vh)
taps=$built
period=0.88889
acc_gate=0
all=0
tests=()
while [ $# -gt 0 ]; do
  case "$1" in
    --taps) taps=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --acc-gate) acc_gate=1; shift ;;
    --all) all=1; shift ;;
    *) tests+=("$1"); shift ;;
  esac
done

every_test=(workload impulse startup loop disable gaps resets reset_random fullscale snapshot axi)
sources=(rtl/*.v tests/cell_models.v)
failed=0

compile() {
  local top=$1 dir=$2
  shift 2
  mkdir -p "$dir"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Irtl --top-module "$top" -Mdir "$dir" "$@" \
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

acc_gate() {
  local dir=$build/acc_gate
  compile acc_gate_tb "$dir" tb/fulda_ddc_tb.v tests/acc_gate_tb.v || { failed=1; return; }
  local log=$dir/acc_gate.log
  timeout 300 "$dir/sim" +test=loop +period_ns=$period > "$log" 2>&1
  grep '^acc gate\|^ACC GATE' "$log"
  if ! grep -q '^ACC GATE PASS' "$log" || grep -q 'ACC GATE FAIL' "$log"; then
    echo "acc_gate FAIL"
    failed=1
  else
    echo "acc_gate PASS"
  fi
}

if [ $all -eq 1 ]; then
  taps=$built
  bench_set "${every_test[@]}"
  for taps in 5 9 13; do
    [ "$taps" != "$built" ] && bench_set workload impulse
  done
  taps=$built
  acc_gate
else
  [ ${#tests[@]} -gt 0 ] && bench_set "${tests[@]}"
  [ $acc_gate -eq 1 ] && acc_gate
  [ ${#tests[@]} -eq 0 ] && [ $acc_gate -eq 0 ] && bench_set "${every_test[@]}"
fi

exit $failed
