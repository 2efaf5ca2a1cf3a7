#!/usr/bin/env bash
# Usage: property_proof.sh HARNESS OUTDIR PATCH|-
set -euo pipefail

harness=$1
out=$2
case_patch=$3
root=$(pwd)
name=$(basename "$out")
template=formal/$harness.sby
seconds=${PROOF_SECONDS:-900}

for tool in sby yosys yosys-abc patch; do
  command -v "$tool" > /dev/null || { echo "property $name: $tool is not installed"; exit 2; }
done
test -f "$template" || { echo "property $name: no template $template"; exit 2; }

# RTL COPY
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"
if [ "$case_patch" != - ]; then
  test -f "$case_patch" || { echo "property $name: no patch $case_patch"; exit 2; }
  patch -s -d "$out" -p0 < "$case_patch" || { echo "property $name: $case_patch does not apply"; exit 2; }
fi

# PROOF
sed -e "s|@ROOT@|$root|g" -e "s|@RTL@|$root/$out/rtl|g" "$template" > "$out/proof.sby"
status=0
(cd "$out" && timeout "$seconds" sby -f proof.sby > proof.log 2>&1) || status=$?
if [ "$status" -eq 124 ]; then
  echo "property $name: undecided after $seconds s"
  exit 2
fi
result=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$out/proof.log" | tail -1)
case "$result" in
  PASS)
    grep -q 'Property proved' "$out/proof.log" || { echo "property $name: PASS without a proof, see $out/proof.log"; exit 2; }
    echo "property $name: proved, $(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' "$out/proof.log" | tail -1) s" ;;
  FAIL)
    # The witness name of a labelled assertion ends in its label.
    rules=$(sed -n "s/.*summary: *failed assertion $harness\.\([a-z_]*\) at .*step \([0-9]*\).*/\1 (step \2)/p" "$out/proof.log" \
            | sort -u | paste -sd ',' | sed 's/,/, /g')
    test -n "$rules" || { echo "property $name: failed with no labelled assertion, see $out/proof.log"; exit 2; }
    echo "property $name: counterexample, $rules"
    exit 1 ;;
  *)
    echo "property $name: no result ($result), see $out/proof.log"
    exit 2 ;;
esac
