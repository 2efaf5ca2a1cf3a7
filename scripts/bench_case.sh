#!/usr/bin/env bash
# Usage: bench_case.sh CASE.patch OUTDIR "PLUSARGS" "EXPECTED MESSAGE"
set -euo pipefail

case_patch=$1
out=$2
plusargs=$3
expected=$4
name=$(basename "$case_patch" .patch)
jobs=${BENCH_CASE_JOBS:-4}

for tool in verilator patch python3; do
  command -v "$tool" > /dev/null || { echo "bench case $name: $tool is not installed"; exit 2; }
done

# PATCHED COPY
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"
patch -s -d "$out" -p0 < "$case_patch"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# BUILD AND RUN
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" --Mdir "$out/obj" \
  --top-module sbr_tb -o bench -Itb -I"$out/rtl" formal/icg_model.sv sim/fakeram_256x128.v sim/fakeram_256x64.v \
  sim/fakeregfile_128x64.v $(for file in $files; do echo "$out/$file"; done) $bench > "$out/build.log" 2>&1 || {
  echo "bench case $name: the bench does not build, see $out/build.log"
  exit 2
}
status=0
timeout 300 "$out/obj/bench" +verilator+seed+1 $plusargs +period_ns=1.111 > "$out/run.log" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
  echo "bench case $name: the run timed out"
  exit 2
fi
if grep -q "^BENCH PASS" "$out/run.log" || ! grep -qF "$expected" "$out/run.log"; then
  echo "bench case $name: the run did not fail with \"$expected\", see $out/run.log"
  exit 1
fi
echo "bench case $name: fails as expected, $(grep -m1 -F "$expected" "$out/run.log" | cut -c1-140)"
