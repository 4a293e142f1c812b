#!/usr/bin/env bash
# ============================================================================
# test_clock_compare.sh : failure tests of the clock comparison
# ============================================================================
# Usage: eco/turnaround/test_clock_compare.sh RELEASE_LOG_DIR ECO_LOG_DIR
# Copies of the ECO's reports with one domain's insertion set to 351.0 ps, with
# a domain dropped and with an unknown line must each fail the comparison.
set -euo pipefail

release=${1:?release log folder}
eco=${2:?ECO log folder}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 eco/turnaround/clock_compare.py "$release" "$eco" > /dev/null || {
  echo "test_clock_compare: FAIL, the comparison of the given reports does not pass"; exit 1; }

failures=0
expect_fail() {
  local label=$1
  if python3 eco/turnaround/clock_compare.py "$release" "$work/$label" > "$work/$label.out" 2>&1; then
    echo "test_clock_compare: $label passed where it must fail"
    failures=$((failures + 1))
  else
    echo "test_clock_compare: $label fails as it must: $(tail -n 1 "$work/$label.out")"
  fi
}

for label in over_limit dropped_domain unknown_line; do
  mkdir -p "$work/$label"
  cp "$eco"/clock_report_final_SS.log "$eco"/clock_report_final_FF.log "$work/$label/"
done
sed -i -E '0,/^core_clk +SS/{s/^(core_clk +SS +[0-9]+ +[0-9]+ +)[0-9.]+ ps/\1351.0 ps/}' "$work/over_limit/clock_report_final_SS.log"
grep -q '^core_clk  *SS .* 351.0 ps' "$work/over_limit/clock_report_final_SS.log" || {
  echo "test_clock_compare: FAIL, the over-limit copy was not made"; exit 1; }
sed -i '/^reg_clk /d' "$work/dropped_domain/clock_report_final_FF.log"
echo "core_clk  SS  unexpected text" >> "$work/unknown_line/clock_report_final_SS.log"

expect_fail over_limit
expect_fail dropped_domain
expect_fail unknown_line
if [ "$failures" -gt 0 ]; then
  echo "TEST CLOCK COMPARE FAIL"
  exit 1
fi
echo "TEST CLOCK COMPARE PASS"
