#!/usr/bin/env bash
# ============================================================================
# test_clock_report.sh : the clock report must fail on bad input
# ============================================================================

set -euo pipefail

db=${1:?routed database}
spef=${2:?SPEF extracted from that database}
: "${LIB_DIR:?LIB_DIR names the run-time Liberty copies}"
: "${SDC_FILE:?SDC_FILE names the functional constraints}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

export FLOW_DIR=flow BUILD_DIR=$work CORNER=SS PARASITICS=extracted
openroad="openroad -exit -no_init -threads ${THREADS:-2}"
status=0

# expect_fail NAME LINE: the report must exit non-zero and print LINE
expect_fail() {
  local name=$1 line=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "test_clock_report: $name: the report passed"
    status=1
  elif ! grep -q -- "$line" "$work/$name.log" || ! grep -q "^CLOCK REPORT SS FAIL" "$work/$name.log"; then
    echo "test_clock_report: $name: the report failed, but without '$line'"
    tail -5 "$work/$name.log"
    status=1
  else
    echo "test_clock_report: $name: failed as expected:"
    grep -- "$line" "$work/$name.log" | head -3
  fi
}

# One lane 3 leaf buffer made weak: rx_clk3 fails, rx_clk0 still passes
DB=$db BAD_DB=$work/bad.odb $openroad tests/cases/bad_clock.tcl > "$work/make.log" 2>&1 || {
  tail -5 "$work/make.log"
  exit 1
}
grep "^bad_clock:" "$work/make.log"
expect_fail weak_leaf '^rx_clk3 .* FAIL$' \
  env DB="$work/bad.odb" SPEF="$spef" $openroad scripts/clock_report.tcl
if ! grep -q '^rx_clk0 .* PASS$' "$work/weak_leaf.log"; then
  echo "test_clock_report: weak_leaf: rx_clk0 did not pass beside the weak leaf"
  status=1
fi

# Shift mode: scan_clk on every clock root, core_clk's sinks the latest. The
# limits are raised to 10 ps above the good database's own figures, so that the
# good database passes and slow buffers ahead of core_clk's mux fail them.
: "${SHIFT_SDC:?SHIFT_SDC names the shift mode constraints}"
DB=$db BAD_DB=$work/bad_scan.odb $openroad tests/cases/bad_scan_clock.tcl > "$work/make_scan.log" 2>&1 || {
  tail -5 "$work/make_scan.log"
  exit 1
}
grep "^bad_scan_clock:" "$work/make_scan.log"
env DB="$db" SPEF="$spef" MODE=shift SDC_FILE="$SHIFT_SDC" \
  $openroad scripts/clock_report.tcl > "$work/shift_good_spec.log" 2>&1 || true
figures=$(awk '$1 == "scan_clk" && $2 == "SS" {print $5, $11}' "$work/shift_good_spec.log")
if [ -z "$figures" ]; then
  echo "test_clock_report: shift: no scan_clk line in the report of the good database"
  tail -5 "$work/shift_good_spec.log"
  exit 1
fi
read -r insertion skew <<< "$figures"
shift_insertion=$(awk -v v="$insertion" 'BEGIN {printf "%.1f", v + 10}')
shift_skew=$(awk -v v="$skew" 'BEGIN {printf "%.1f", v + 10}')
echo "test_clock_report: shift: good database scan_clk insertion $insertion ps, skew $skew ps at SS;" \
  "limits raised to $shift_insertion and $shift_skew ps"
if ! env DB="$db" SPEF="$spef" MODE=shift SDC_FILE="$SHIFT_SDC" INSERTION_MAX_PS=$shift_insertion \
     SKEW_MAX_PS=$shift_skew $openroad scripts/clock_report.tcl > "$work/shift_good.log" 2>&1 ||
   ! grep -q '^CLOCK REPORT SS shift PASS' "$work/shift_good.log"; then
  echo "test_clock_report: shift: the good database did not pass within the raised limits"
  tail -5 "$work/shift_good.log"
  status=1
fi
if env DB="$work/bad_scan.odb" SPEF="$spef" MODE=shift SDC_FILE="$SHIFT_SDC" INSERTION_MAX_PS=$shift_insertion \
     SKEW_MAX_PS=$shift_skew $openroad scripts/clock_report.tcl > "$work/shift_slow.log" 2>&1 ||
   ! grep -q '^scan_clk .* FAIL$' "$work/shift_slow.log" ||
   ! grep -q '^CLOCK REPORT SS shift FAIL' "$work/shift_slow.log"; then
  echo "test_clock_report: shift: the slow scan_clk buffers did not fail scan_clk"
  tail -5 "$work/shift_slow.log"
  status=1
else
  echo "test_clock_report: shift: failed as expected:"
  grep '^scan_clk' "$work/shift_slow.log"
fi

# A SPEF without nets: the trees have no wires
expect_fail no_wires 'clock tree drivers without parasitics' \
  env DB="$db" SPEF=tests/cases/no_nets.spef $openroad scripts/clock_report.tcl

# Extracted parasitics without a SPEF
if env DB="$db" SPEF= $openroad scripts/clock_report.tcl > "$work/no_spef.log" 2>&1 ||
   ! grep -q "PARASITICS extracted needs SPEF" "$work/no_spef.log"; then
  echo "test_clock_report: no_spef: the report ran without a SPEF"
  status=1
else
  echo "test_clock_report: no_spef: stopped as expected"
fi

if [ $status -ne 0 ]; then
  echo "test_clock_report: FAIL"
  exit 1
fi
echo "test_clock_report: PASS (a weak leaf, slow scan_clk buffers, a SPEF without nets and a missing SPEF were reported)"
