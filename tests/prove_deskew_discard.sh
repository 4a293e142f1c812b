#!/usr/bin/env bash
# ============================================================================
# prove_deskew_discard.sh : induction proof that discard excludes partial
# ============================================================================
#
# Usage: tests/prove_deskew_discard.sh OUT [PATCH]
# Proves !(discard[i] && partial[i]) for every lane of rxeq_deskew by a 1-step
# induction with yosys sat, on copies of the RTL in OUT/src with PATCH applied
# when one is given. The clock gates are modelled as enable flops
# (tests/cases/rxeq_icg_enable.v).
# Exit status: 0 proved; 1 the solver found a counterexample to the base case
# or to the induction step; 2 undecided: a missing tool or file, a patch that
# does not apply exactly, a tool error, a time-out or a log line not found.

set -uo pipefail

out=${1:?output folder}
patch_file=${2:-}
sat_timeout=${PROOF_SAT_TIMEOUT:-600}
run_timeout=${PROOF_RUN_TIMEOUT:-1200}

undecided() {
  echo "prove_deskew_discard: UNDECIDED: $*"
  exit 2
}

for tool in yosys timeout patch; do
  command -v "$tool" > /dev/null || undecided "$tool is not installed"
done

# Run-time copies in the layout of the repository, so that a patch applies with -p1
rm -rf "$out/src"
mkdir -p "$out/src/rtl" || undecided "cannot make $out/src"
for file in rxeq_pkg.sv rxeq_deskew.sv rxeq_deskew_select.sv rxeq_icg.sv; do
  cp "rtl/$file" "$out/src/rtl/" || undecided "cannot copy rtl/$file"
done

# A patch must apply exactly: no fuzz, no offset and no rejected hunk
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || undecided "no patch $patch_file"
  applied=$(patch -p1 -F0 -N --no-backup-if-mismatch -r - -d "$out/src" < "$patch_file" 2>&1)
  status=$?
  echo "$applied"
  if [ $status -ne 0 ] || echo "$applied" | grep -q -E 'offset|fuzz|FAILED|ignored|Reversed'; then
    undecided "$patch_file does not apply cleanly"
  fi
  if cmp -s rtl/rxeq_deskew.sv "$out/src/rtl/rxeq_deskew.sv"; then
    undecided "$patch_file left rxeq_deskew.sv unchanged"
  fi
fi

lanes=$(sed -n 's/^ *localparam int NUM_LANES *= *\([0-9][0-9]*\);.*/\1/p' "$out/src/rtl/rxeq_pkg.sv")
[ -n "$lanes" ] || undecided "NUM_LANES not found in rxeq_pkg.sv"

log=$out/yosys.log
rm -f "$log"
yosys_status=0
PROOF_SRC=$out/src/rtl PROOF_CASES=tests/cases PROOF_LANES=$lanes PROOF_SAT_TIMEOUT=$sat_timeout \
  timeout "$run_timeout" yosys -q -l "$log" -c tests/prove_deskew_discard.tcl \
  > "$out/yosys.out" 2>&1 || yosys_status=$?
[ -s "$log" ] || undecided "yosys wrote no log (exit status $yosys_status)"
[ $yosys_status -ne 124 ] || undecided "yosys ran past $run_timeout s"

# Figures that the script prints; each must be there
count() {
  sed -n "s/^PROOF $1 \([0-9][0-9]*\)\$/\1/p" "$out/yosys.out"
}
gates=$(count gates)
gated=$(count gated_flops)
on_clk=$(count clk_flops)
asserts=$(count asserts)
if [ -z "$gates" ] || [ -z "$gated" ] || [ -z "$on_clk" ] || [ -z "$asserts" ]; then
  cat "$out/yosys.out"
  undecided "the model's counts are not in $out/yosys.out (exit status $yosys_status)"
fi
[ "$asserts" = "$lanes" ] || undecided "$asserts assertions for $lanes lanes"
model="$gates gates, $gated flops on them as enable flops, $on_clk flops on clk"

if grep -q 'Interrupted SAT solver: TIMEOUT!' "$log"; then
  undecided "a SAT solve ran past $sat_timeout s"
fi

if [ $yosys_status -eq 0 ] \
   && grep -q '^Base case for induction length 1 proven\.$' "$log" \
   && grep -q '^\[induction step 1\] Solving problem' "$log" \
   && grep -q '^Induction step proven: SUCCESS!$' "$log" \
   && ! grep -q '^ERROR' "$log"; then
  echo "prove_deskew_discard: PROVED: !(discard && partial) for each of $lanes lanes," \
    "base case from reset and 1-step induction ($model)"
  exit 0
fi

last_error=$(grep '^ERROR' "$log" | tail -n 1)
if [ $yosys_status -ne 0 ] && [ "$last_error" = "ERROR: Called with -verify and proof did fail!" ]; then
  if grep -q '^SAT temporal induction proof finished - model found for base case: FAIL!$' "$log"; then
    echo "prove_deskew_discard: FAILED: base case, a state after reset with discard && partial ($model)"
    exit 1
  fi
  if grep -q '^Induction step failed\.' "$log" \
     && grep -q '^Reached maximum number of time steps -> proof failed\.$' "$log"; then
    echo "prove_deskew_discard: FAILED: induction step 1, a counterexample in $log ($model)"
    exit 1
  fi
fi

tail -n 5 "$log"
undecided "no verdict found in $log (exit status $yosys_status)"
