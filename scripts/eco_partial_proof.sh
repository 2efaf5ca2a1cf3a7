#!/usr/bin/env bash
# Usage: eco_partial_proof.sh CASE.patch|- OUTDIR
set -euo pipefail

case_patch=$1
out=$2
root=$(pwd)
name=$(basename "$out")
patched=build/eco1/src/rtl
seconds=${PROOF_SECONDS:-900}
files="sbr_pkg.sv sbr_clock_gate.sv sbr_journal_match.sv sbr_fill_lane.sv"

for tool in yosys patch; do
  command -v "$tool" > /dev/null || { echo "proof $name: $tool is not installed"; exit 2; }
done
for file in $files; do
  test -f "$patched/$file" || { echo "proof $name: no $patched/$file, run make eco1-src"; exit 2; }
done

# REFERENCE AND PATCHED COPIES
rm -rf "$out"
mkdir -p "$out/gold/rtl" "$out/gate/rtl"
for file in $files; do
  cp "rtl/$file" "$out/gold/rtl/$file"
  cp "$patched/$file" "$out/gate/rtl/$file"
done
patch -s -d "$out/gold" -p1 < formal/eco1_partial_reference.patch \
  || { echo "proof $name: formal/eco1_partial_reference.patch does not apply"; exit 2; }
if [ "$case_patch" != - ]; then
  patch -s -d "$out/gate" -p0 < "$case_patch" || { echo "proof $name: $case_patch does not apply"; exit 2; }
fi

# PROOF
sed -e "s|@ROOT@|$root|g" -e "s|@GOLD@|$root/$out/gold/rtl|g" -e "s|@GATE@|$root/$out/gate/rtl|g" \
  formal/equiv_eco1_partial.ys > "$out/proof.ys"
status=0
timeout "$seconds" yosys -q -l "$out/proof.log" "$out/proof.ys" > "$out/yosys.out" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
  echo "proof $name: undecided after $seconds s"
  exit 2
fi
total=$(sed -n 's/^Found \([0-9]*\) \$equiv cells in equiv:$/\1/p' "$out/proof.log" | tail -1)
unproven=$(sed -n 's/^  Of those cells [0-9]* are proven and \([0-9]*\) are unproven\.$/\1/p' "$out/proof.log" | tail -1)
if [ -z "$total" ] || [ -z "$unproven" ]; then
  echo "proof $name: no equivalence status (yosys exit $status), see $out/proof.log"
  exit 2
fi
if [ "$status" -eq 0 ] && [ "$unproven" -eq 0 ] && [ "$total" -gt 0 ]; then
  echo "proof $name: proved, $total signals equal"
  exit 0
fi
if [ "$unproven" -gt 0 ]; then
  signals=$(sed -n 's/^  Unproven \$equiv [^ ]* \\\([^ ]*\)_gold .*/\1/p' "$out/proof.log" | sort -u | paste -sd ' ')
  echo "proof $name: not proved, $unproven of $total signals unproved: $signals"
  exit 1
fi
echo "proof $name: no result (yosys exit $status), see $out/proof.log"
exit 2
