#!/bin/sh
set -u
netlist=$1
chains=$2
log=$3
models="build/backend/sim/cells.v sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v"

mkdir -p "$(dirname "$log")"
iverilog -g2012 -o "$log.vvp" -s scan_shift_check scripts/scan_shift_check.sv "$netlist" $models > "$log" 2>&1 || {
    cat "$log"
    echo "SCAN SHIFT FAIL: the netlist does not compile"
    exit 1
}

# One plusarg a chain, with its length from the stitch stage
lengths=$(awk '{ printf "+chain%d=%d ", $1, $2 }' "$chains") || exit 1
vvp -n "$log.vvp" $lengths > "$log" 2>&1
grep -v 'finish called' "$log" | tail -n 20
grep -v 'finish called' "$log" | tail -n 1 | grep -q '^SCAN SHIFT PASS'
