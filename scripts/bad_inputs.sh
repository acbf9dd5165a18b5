#!/usr/bin/env bash
# usage: [CHECKS_DIR=build/checks] scripts/bad_inputs.sh
#
# Runs each of the project's own checks on an input that is wrong on purpose
# and expects it to fail. A case passes only when its check exits with an
# error and prints a FAIL line; a case whose bad input cannot be made, or
# whose check passes on it, fails. The bad inputs are made from the routed
# levels (build/ddc_lane/final.odb and sign-off's netlists and parasitics in
# build/signoff), so the script runs after `make signoff` or `make checks`.
set -u
cd "$(dirname "$0")/.."

checks=${CHECKS_DIR:-build/checks}
work=$checks/bad_inputs
report=$checks/bad_inputs.rpt
rm -rf "$work"
mkdir -p "$work"
: > "$report"

lane_database=build/ddc_lane/final.odb
lane_netlist=build/signoff/ddc_lane/layout/final.v
top_netlist=build/signoff/fulda_ddc/layout/final.v
lane_spef=build/signoff/ddc_lane/parasitics/SS.spef
top_spef=build/signoff/fulda_ddc/parasitics/SS.spef
platform=build/fulda_ddc/platform.tcl
lanes="u_lane0 u_lane1 u_lane2 u_lane3"

failed=0
note() { echo "$*" | tee -a "$report"; }

# case NAME BAD_INPUT LOG COMMAND...: the command must exit with an error and
# its output must hold a FAIL line.
case_run() {
  local name=$1 bad=$2 log=$3
  shift 3
  "$@" > "$log" 2>&1
  local status=$?
  local first
  first=$(grep -m 1 -E '(^|[^A-Za-z])FAIL' "$log")
  if [ $status -ne 0 ] && [ -n "$first" ]; then
    note "PASS $name: failed on $bad (exit status $status): $first"
  else
    note "FAIL $name: did not fail on $bad (exit status $status, see $log)"
    failed=$((failed + 1))
  fi
}

# setup FAIL NAME TEXT: a bad input could not be made
setup_failed() {
  note "FAIL $1: no bad input, $2"
  failed=$((failed + 1))
}

for input in "$lane_database" "$lane_netlist" "$top_netlist" "$lane_spef" "$top_spef" "$platform"; do
  if [ ! -s "$input" ]; then
    note "FAIL missing input $input"
    note "bad_inputs: FAIL"
    exit 1
  fi
done

# bad databases, made from the routed lane
cat > "$work/make_bad.tcl" <<'EOF'
# Written by scripts/bad_inputs.sh. A wrong copy of the routed lane, one a session.
read_db $::env(LANE_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
switch $::env(BAD) {
    slvt {
        # every cell with an SLVT twin takes it
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} continue
            set twin [$db findMaster ${base}_ASAP7_75t_SL]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr swapped
        }
        puts "slvt: $swapped cells moved to SLVT"
    }
    utilisation {
        # The core loses a fifth of its height, so the same cells fill a
        # quarter more of it.
        set core [$block getCoreArea]
        set rect [odb::Rect]
        $rect init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + ([$core yMax] - [$core yMin]) * 4 / 5}]
        $block setCoreArea $rect
        puts "utilisation: core height from [$core dy] to [$rect dy] dbu"
    }
    scan {
        # one scan flop's SE is tied low, so in shift it takes D and not SI
        set flop ""
        foreach inst [$block getInsts] {
            if {[string match SDF* [[$inst getMaster] getName]]} { set flop $inst; break }
        }
        if {$flop eq ""} { puts "ERROR no scan flop"; exit 1 }
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] bad_scan_tie]
        set net [odb::dbNet_create $block bad_scan_tie_net]
        [$tie findITerm L] connect $net
        set se [$flop findITerm SE]
        $se disconnect
        $se connect $net
        puts "scan: SE of [$flop getName] tied low"
    }
}
write_db $::env(WORK)/$::env(BAD).odb
EOF
made=1
for bad in slvt utilisation scan; do
  if ! BAD=$bad LANE_DATABASE=$lane_database WORK=$work openroad -no_init -exit -threads 2 "$work/make_bad.tcl" \
      > "$work/make_$bad.log" 2>&1 || [ ! -s "$work/$bad.odb" ]; then
    made=0
    setup_failed "$bad database" "see $work/make_$bad.log"
  fi
done
if [ $made -eq 1 ]; then
  grep -hE '^(slvt|utilisation|scan):' "$work"/make_*.log | sed 's/^/  /' | tee -a "$report"
  case_run check_slvt "the lane with every cell in SLVT" "$work/slvt.log" \
    env LEVEL=ddc_lane DATABASE="$work/slvt.odb" openroad -no_init -exit -threads 2 scripts/check_slvt.tcl
  case_run check_utilisation "the lane with a core a fifth lower" "$work/utilisation.log" \
    env LEVEL=ddc_lane DATABASE="$work/utilisation.odb" openroad -no_init -exit -threads 2 scripts/check_utilisation.tcl
  case_run check_floorplan "the lane with a core a fifth lower" "$work/floorplan.log" \
    env LEVEL=ddc_lane DATABASE="$work/utilisation.odb" openroad -no_init -exit -threads 2 scripts/check_floorplan.tcl
  case_run scan_shift "the lane with one scan flop's SE tied low" "$work/scan.log" \
    env CHECKS_DIR="$work/scan_checks" scripts/scan_shift.sh "$work/scan.odb"
fi

# reset: out_valid's register loses its reset and holds its value.
mkdir -p "$work/rtl"
cp rtl/*.v rtl/*.vh "$work/rtl/" 2>/dev/null
sed -i -e "s/valid_q <= 1'b0;/valid_q <= valid_q;/" \
  -e "s/valid_q <= enable_q \& valid_pipe_q\[8\];/valid_q <= valid_q | (enable_q \& valid_pipe_q[8]);/" "$work/rtl/ddc_output.v"
if [ "$(diff rtl/ddc_output.v "$work/rtl/ddc_output.v" | grep -c '^>')" -ne 2 ]; then
  setup_failed reset_x "the two edits of ddc_output.v did not both apply"
else
  case_run reset_x "RTL whose out_valid register has no reset" "$work/reset_x.log" \
    env CHECKS_DIR="$work/reset_checks" scripts/reset_x.sh "$work/rtl"
fi

# parasitics: a lane SPEF cut off in the middle, and one in picofarads
lines=$(wc -l < "$lane_spef")
head -n $((lines / 2)) "$lane_spef" > "$work/lane_cut.spef"
case_run flat_spef "the lane's SS SPEF cut off after half its lines" "$work/flat_spef.log" \
  python3 scripts/flat_spef.py --lane "$work/lane_cut.spef" --top "$top_spef" --lane-netlist "$lane_netlist" \
    --top-netlist "$top_netlist" --instances $lanes --output "$work/flat_cut.spef"

sed '0,/^\*R_UNIT/s/^\*R_UNIT 1 OHM$/*R_UNIT 1 KOHM/' "$lane_spef" > "$work/lane_kohm.spef"
if ! grep -q '^\*R_UNIT 1 KOHM$' "$work/lane_kohm.spef"; then
  setup_failed flat_timing "no '*R_UNIT 1 OHM' line in $lane_spef"
elif ! python3 scripts/flat_spef.py --lane "$work/lane_kohm.spef" --top "$top_spef" --lane-netlist "$lane_netlist" \
    --top-netlist "$top_netlist" --instances $lanes --output "$work/flat_kohm.spef" > "$work/flat_kohm.log" 2>&1; then
  setup_failed flat_timing "the stitch of the kilohm SPEF failed (see $work/flat_kohm.log)"
else
  # the lane's resistances read a thousand times too large
  flat_env=(FLAT_CORNER=slow FLAT_MODE=func FLAT_CLOCKS=propagated FLAT_PARASITICS=required FLAT_WORK="$work"
    FLOW_PLATFORM="$platform" LANE_NETLIST="$lane_netlist" TOP_NETLIST="$top_netlist" FLAT_SPEF="$work/flat_kohm.spef")
  case_run flat_timing "the flat SPEF with the lane's resistances in kohm for ohm" "$work/flat_timing.log" \
    env "${flat_env[@]}" timeout 1800 sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl
  case_run trunk_report "the flat SPEF with the lane's resistances in kohm for ohm" "$work/trunk.log" \
    env "${flat_env[@]}" timeout 1800 sta -no_init -no_splash -threads 2 -exit scripts/trunk_report.tcl
fi

if [ $failed -eq 0 ]; then note "bad_inputs: PASS"; else note "bad_inputs: FAIL ($failed)"; fi
test $failed -eq 0
