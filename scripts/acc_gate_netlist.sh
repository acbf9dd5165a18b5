#!/usr/bin/env bash
# usage: scripts/acc_gate_netlist.sh [--bad] [--build DIR] [--jobs N] LANE_DATABASE TOP_DATABASE
#        a netlist (.v) may stand in place of either database
set -u
cd "$(dirname "$0")/.."

build=build/acc_gate/netlist
jobs=3
bad=0
while [ $# -gt 0 ]; do
  case "$1" in
    --build) build=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --bad) bad=1; shift ;;
    *) break ;;
  esac
done
lane_input=${1:-}
top_input=${2:-}
period=0.88889
report=$build/acc_gate_netlist.rpt
rm -rf "$build"
mkdir -p "$build"
: > "$report"

fail() {
  echo "FAIL $*" | tee -a "$report"
  echo "acc_gate_netlist: FAIL" | tee -a "$report"
  exit 1
}

[ -n "$lane_input" ] && [ -n "$top_input" ] || fail "usage: $0 [--bad] [--build DIR] [--jobs N] LANE_DATABASE TOP_DATABASE"

# netlists of both levels
for level in ddc_lane fulda_ddc; do
  input=$lane_input
  [ "$level" = fulda_ddc ] && input=$top_input
  [ -f "$input" ] || fail "no $level input $input"
  if [[ "$input" == *.v ]]; then
    cp "$input" "$build/$level.v"
  else
    DATABASE=$input NETLIST=$build/$level.v openroad -no_init -exit -threads 2 scripts/write_netlist.tcl \
      > "$build/$level.netlist.log" 2>&1 || fail "no $level netlist (see $build/$level.netlist.log)"
  fi
  echo "$level: $input" >> "$report"
done

# The probes name the lane's clock gate cell and its ctl_acc_run port, so both must be in the lane netlist.
grep -q '^ *ICG[A-Za-z0-9_]* \\u_accumulator_gate/u_icg ' "$build/ddc_lane.v" \
  || fail "no clock gate cell u_accumulator_gate/u_icg in the lane netlist"
grep -q '^ *input ctl_acc_run;' "$build/ddc_lane.v" || fail "no input ctl_acc_run in the lane netlist"
for lane in 0 1 2 3; do
  grep -q "^ *ddc_lane u_lane$lane " "$build/fulda_ddc.v" || fail "no lane instance u_lane$lane in the top netlist"
done

# The bad copy delays lane 2's ctl_acc_run by one register below the lane, on the lane's own clock tap.
if [ $bad -eq 1 ]; then
  mv "$build/fulda_ddc.v" "$build/fulda_ddc.good.v"
  awk '
    $1 == "ddc_lane" && $2 == "u_lane2" { inside = 1 }
    inside && match($0, /\.clk_core\([^)]*\)/) { clock = substr($0, RSTART + 10, RLENGTH - 11) }
    inside && match($0, /\.ctl_acc_run\([^)]*\)/) {
      run = substr($0, RSTART + 13, RLENGTH - 14)
      sub(/\.ctl_acc_run\([^)]*\)/, ".ctl_acc_run(late_acc_run)")
    }
    inside && /\);/ { inside = 0 }
    /^endmodule/ && run != "" && clock != "" && !added {
      print " wire late_acc_run;"
      print " wire late_acc_run_n;"
      print " DFFHQNx1_ASAP7_75t_R late_acc_run_flop (.CLK(" clock "), .D(" run "), .QN(late_acc_run_n));"
      print " INVx1_ASAP7_75t_R late_acc_run_inverter (.A(late_acc_run_n), .Y(late_acc_run));"
      added = 1
    }
    { print }
  ' "$build/fulda_ddc.good.v" > "$build/fulda_ddc.v"
  [ "$(diff "$build/fulda_ddc.good.v" "$build/fulda_ddc.v" | grep -c '^>')" -eq 5 ] \
    || fail "the bad copy did not get its register on lane 2's ctl_acc_run"
  diff "$build/fulda_ddc.good.v" "$build/fulda_ddc.v" | grep '^>' >> "$report"
fi

# cell models from the typical Liberty of the three flavours
libraries=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for flavour in LVT RVT SLVT; do
    libraries+=($FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*)
  done
done
[ ${#libraries[@]} -eq 15 ] || fail "expected 15 Liberty files, found ${#libraries[@]}"
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "no Liberty file $library"
  echo "read_liberty -ignore_miss_func -overwrite $library"
done > "$build/cells.ys"
echo "write_verilog -noattr $build/cells.v" >> "$build/cells.ys"
yosys -q -s "$build/cells.ys" > "$build/cells.log" 2>&1 || fail "yosys could not read the Liberty files (see $build/cells.log)"

# read_liberty leaves out the clock gates, whose latch Liberty states only as a clock-gating attribute.
# tests/cell_models.v already holds the one that the RTL instantiates, with the snapshot memory.
sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tests/cell_models.v | sort > "$build/own_models.txt"
for library in "${libraries[@]}"; do
  zcat -f "$library" | sed -n 's/^ *cell *( *\(ICGx[0-9A-Za-z]*_ASAP7_75t_[A-Z]*\) *).*/\1/p'
done | sort -u | comm -23 - "$build/own_models.txt" > "$build/clock_gates.txt"
[ -s "$build/clock_gates.txt" ] || fail "no ICG cell found in the Liberty files"
while read -r gate; do
  cat <<EOF
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
done < "$build/clock_gates.txt" >> "$build/cells.v"

# build
# Verilator looks for missing modules in its include folders, so the bench takes its one header from a
# folder of its own and can never fall back on a lane or top from rtl/.
mkdir -p "$build/include"
cp rtl/ddc_config.vh "$build/include/"
split_build=(--output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O1)
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -I"$build/include" --top-module acc_gate_tb \
  -Mdir "$build/sim" +define+ACC_GATE_NETLIST "${split_build[@]}" \
  tb/fulda_ddc_tb.v tests/acc_gate_tb.v tests/cell_models.v "$build/cells.v" "$build/ddc_lane.v" "$build/fulda_ddc.v" \
  -o sim > "$build/build.log" 2>&1 \
  || fail "the bench does not build on the netlists (see $build/build.log): $(grep -m 3 '%Error' "$build/build.log")"
echo "build: $((SECONDS - start)) s" | tee -a "$report"

# run
start=$SECONDS
log=$build/acc_gate.log
timeout 7200 "$build/sim/sim" +test=loop +period_ns=$period > "$log" 2>&1
status=$?
echo "run: $((SECONDS - start)) s, exit status $status" | tee -a "$report"
grep '^acc gate\|^ACC GATE\|^BENCH' "$log" | tee -a "$report"

# verdict
if [ $bad -eq 1 ]; then
  if grep -q '^ACC GATE FAIL: the four accumulator gates did not open on one edge' "$log"; then
    echo "acc_gate_netlist bad: PASS, the test fails on the copy with lane 2's ctl_acc_run a cycle late" | tee -a "$report"
    exit 0
  fi
  echo "acc_gate_netlist bad: FAIL, the test did not fail on the copy with lane 2's ctl_acc_run a cycle late" | tee -a "$report"
  exit 1
fi
# The bench's own checks must pass too, to show that the netlists behave as the RTL does.
if [ $status -ne 0 ] || ! grep -q '^ACC GATE PASS' "$log" || grep -q 'ACC GATE FAIL' "$log" \
   || ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
  echo "acc_gate_netlist: FAIL" | tee -a "$report"
  exit 1
fi
echo "acc_gate_netlist: PASS" | tee -a "$report"
