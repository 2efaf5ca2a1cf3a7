#!/bin/sh
set -u
netlist=$1
log=$2
models="build/backend/sim/cells.v sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v"

mkdir -p "$(dirname "$log")"
iverilog -g2012 -o "$log.vvp" -s x_check scripts/x_check.sv "$netlist" $models > "$log" 2>&1 || {
    cat "$log"
    echo "X CHECK FAIL: the netlist does not compile"
    exit 1
}
vvp -n "$log.vvp" > "$log" 2>&1
grep -v 'finish called' "$log" | tail -n 8
grep -v 'finish called' "$log" | tail -n 1 | grep -q '^X CHECK PASS'
