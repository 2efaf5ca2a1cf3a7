#!/usr/bin/env bash
# Usage: mutant_proof.sh CASE.patch OUTDIR [NAME=VALUE]
set -euo pipefail

case_patch=$1
out=$2
setting=${3:--}
root=$(pwd)
name=$(basename "$case_patch" .patch)
template=formal/equiv_${name%%-*}.sby
seconds=${PROOF_SECONDS:-900}

for tool in sby yosys yosys-abc patch; do
  command -v "$tool" > /dev/null || { echo "proof $name: $tool is not installed"; exit 2; }
done
test -f "$template" || { echo "proof $name: no template $template"; exit 2; }

# MUTANT COPY
# Every module of the copied files is renamed, so that both copies stand in one design.
rm -rf "$out"
mkdir -p "$out/mutant/rtl"
files=$(sed -n 's/^# mutant: //p' "$template")
for file in $files; do
  cp "rtl/$file" "$out/mutant/rtl/$file"
done
patch -s -d "$out/mutant" -p0 < "$case_patch"
modules=$(cd "$out/mutant/rtl" && sed -n 's/^module \([a-z_0-9]*\).*/\1/p' $files)
for file in $files; do
  script=""
  for module in $modules; do
    script="$script s/\\b$module\\b/${module}_mutant/g;"
  done
  sed "$script" "$out/mutant/rtl/$file" > "$out/mutant/mutant_$file"
done

# PROOF
width=${setting#WIDTH=}
sed -e "/^# mutant:/d" -e "s|@ROOT@|$root|g" -e "s|@MUTANT@|$root/$out/mutant|g" -e "s|@WIDTH@|$width|g" \
  "$template" > "$out/proof.sby"
status=0
(cd "$out" && timeout "$seconds" sby -f proof.sby > proof.log 2>&1) || status=$?
if [ "$status" -eq 124 ]; then
  echo "proof $name: undecided after $seconds s"
  exit 2
fi
result=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$out/proof.log" | tail -1)
case "$result" in
  PASS) echo "proof $name: proved, $(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' "$out/proof.log" | tail -1) s" ;;
  FAIL) echo "proof $name: counterexample, $(grep -o 'failed assertion.*' "$out/proof.log" | head -1)"
        exit 1 ;;
  *)    echo "proof $name: no result ($result), see $out/proof.log"
        exit 2 ;;
esac
