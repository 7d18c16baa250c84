#!/bin/bash
# Equivalence of the arbiter's winner select against an earlier commit's
# arbiter, by Yosys's equiv passes (induction over 5 steps, assertions left
# out). Usage: tests/cases/arbiter_equiv.sh COMMIT [--bad]
# With --bad the source index's two halves are swapped in the new arbiter
# first, and the proof must fail.
set -euo pipefail
commit=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git show "$commit:rtl/rob_arbiter.sv" | sed 's/^module rob_arbiter/module arb_gold/' > "$work/gold.sv"
sed 's/^module rob_arbiter/module arb_gate/' rtl/rob_arbiter.sv > "$work/gate.sv"
if [ "${2:-}" = "--bad" ]; then
  sed -i "s/{3'(g), local_index\[g\]}/{local_index[g], 3'(g)}/" "$work/gate.sv"
  grep -q "{local_index\[g\], 3'(g)}" "$work/gate.sv" || { echo "arbiter_equiv: the bad edit did not apply"; exit 2; }
fi
cat > "$work/equiv.ys" <<YS
read_slang $work/gold.sv $work/gate.sv -D SYNTHESIS
proc; opt_clean
equiv_make arb_gold arb_gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
YS
if yosys -q "$work/equiv.ys" > "$work/log" 2>&1; then
  echo "arbiter_equiv: PASS: the arbiter equals that of $commit"
else
  grep -m 3 -i "unproven\|error" "$work/log" || tail -3 "$work/log"
  echo "arbiter_equiv: FAIL against $commit"
  exit 1
fi
