#!/usr/bin/env bash
# ============================================================================
# check_utilisation.sh : utilisation at the floorplan against its limit
# ============================================================================
# Usage: scripts/check_utilisation.sh build/rxeq/reports/floorplan.txt
# The floorplan stage writes "utilisation <fraction>" and "limit <fraction> <state>";
# the check fails when either line is missing or the utilisation lies above the limit.

set -euo pipefail

report=${1:?floorplan report}
if [ ! -s "$report" ]; then
  echo "check_utilisation: $report is missing or empty: FAIL"
  exit 1
fi
used=$(awk '$1 == "utilisation" && NF == 2 {print $2}' "$report")
limit=$(awk '$1 == "limit" && NF == 3 {print $2}' "$report")
if [ -z "$used" ] || [ -z "$limit" ]; then
  echo "check_utilisation: no utilisation or limit line in $report: FAIL"
  exit 1
fi
if awk -v u="$used" -v l="$limit" 'BEGIN {exit !(u > l)}'; then
  echo "check_utilisation: cells and macros fill $used of the core at the floorplan, above the limit $limit: FAIL"
  exit 1
fi
echo "check_utilisation: cells and macros fill $used of the core at the floorplan, limit $limit: PASS"
