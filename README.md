# Bushtit-SBR

Bushtit-SBR is the speculative order-book reconciler of one market-data
channel of a futures feed-handler ASIC. It takes one decoded event per cycle
from the decoder, keeps the order table and the price levels of 32
instruments, applies trade-summary fills at once and journals them, and
confirms or rolls back each fill when the exchange's own delete or modify
arrives or its timeout expires. Every change leaves as an update beat towards
the trigger engine. The block is flat, in ASAP7, with one 900 MHz clock, 21
SRAM macros and about 94,000 standard cells.

![Placed layout](runs/img/placed.png)

## Targets and results

FIGURES

## Status

STATUS

## Building and testing

The project needs these installed tools:

| tool | use |
| --- | --- |
| `signoff` (1.6) | the sign-off command: bench, mutants, coverage, timing, layout, decks; only `SIGNOFF PASS` is signed off |
| Verilator, Yosys (with `read_slang`), OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, KLayout | simulation, synthesis, layout |
| Icarus Verilog | the four-state check of the netlist |
| rumur (Debian package) | the protocol models, `make model`, outside CI |

| command | what it does |
| --- | --- |
| `make test` | the test command: `signoff run signoff/sbr.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | mutation testing and coverage of the testbench |
| `make place` | synthesis, floorplan, power grid, scan-flop swap and global placement, each stage rebuilt only when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `make check-floorplan-fails` | the floorplan and scan check on the placed design, and on a bad floorplan that it must reject |
| `make model` | both Murphi models and their broken copies |
| `make signoff` | rebuilds to GDS from a clean checkout, then runs the sign-off command and the own checks |

`.ci/run` installs what it uses and runs `make ci` (test, mutants, placement,
early sign-off and the floorplan checks). Build results go to `build/`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and the
  derivations of sizes and margins.
- `doc/interface.rst`: ports, beat layouts, event rules, registers and
  contention, written to verify from.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the runs table and a record of each run that decided something.
