#!/usr/bin/env bash
# ============================================================================
# test_check_floorplan.sh : the floorplan check must fail on a bad database
# ============================================================================

set -euo pipefail

db=${1:?placed database}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

export FLOW_DIR=flow
DB=$db BAD_DB=$work/bad.odb openroad -exit -no_init tests/cases/bad_floorplan.tcl > "$work/make.log" 2>&1

# The check must end FLOORPLAN FAIL, naming the orientation
if DB=$work/bad.odb openroad -exit -no_init scripts/check_floorplan.tcl > "$work/check.log" 2>&1; then
  echo "test_check_floorplan: the check passed a database with a turned macro"
  exit 1
fi
if ! grep -q "^FAIL  macro_orientation" "$work/check.log" || ! grep -q "^FLOORPLAN FAIL" "$work/check.log"; then
  echo "test_check_floorplan: the check failed, but not on the macro orientation"
  tail -5 "$work/check.log"
  exit 1
fi
echo "test_check_floorplan: PASS (the turned macro was reported)"
