# Bushtit-SBR

Bushtit-SBR is the speculative order-book reconciler of one market-data
channel of a futures feed-handler ASIC. It takes one decoded event per cycle
from the decoder, keeps the order table and the price levels of 32
instruments, applies trade-summary fills at once and journals them, and
confirms or rolls back each fill when the exchange's own delete or modify
arrives or its timeout expires. Every change leaves as an update beat towards
the trigger engine. The block is flat, in ASAP7, with one 900 MHz clock, 21
SRAM macros and about 100,000 standard cells.

![Placed layout](runs/img/placed.png)

## Targets and results

Figures come from the runs named in the last column, on the RTL of commit
2e3e153. Timing is at SS (0.63 V, 100 C) with 5% OCV and the specification's
uncertainty. The SRAM models have a typical view only, so every timing figure
that involves a macro is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup, `core_clk` 1.111 ns | slack >= 0 at sign-off, >= -56 ps after placement | -678.5 ps, TNS -1,471 ns (placement, ideal clock) | runs: place-lanes2-c |
| hold at SS and FF | slack >= 0 | not run (no clock tree yet) | |
| event rate without contention | >= 1.0 per cycle | 1.0 | bench run `workload` |
| fills per cycle per lane | >= 0.5 | 0.5 (2 lanes, 1.0 fills per cycle) | bench run `workload` |
| event-to-update latency | <= 11 cycles | 9 cycles | bench run `workload` |
| SLVT share | <= 32% of cells | 9.0% after placement | runs: place-lanes2-c |
| starting utilization | 46% | 46% at the floorplan, 50% after placement | runs: place-lanes2-c |
| outline | 4:1 | 534.2 x 131.8 um core | runs: place-lanes2-c |
| size | about 50,000 instances | 99,420 cells at synthesis, 109,678 after placement | runs: place-lanes2-c |
| static IR drop | <= 3% per rail | not run | |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | `make mutants` |
| RTL coverage | 90% of lines and branches | 99.5% lines, 99.1% branches | `make coverage` |


## Status

The design is not signed off. What stands:

- The RTL of every unit is complete at full size with two fill lanes, and the
  self-checking testbench passes all eleven runs against its reference model
  (`make test`). Mutants and coverage pass their bars.
- Both Murphi models pass (`make model`), and their decisions are in the
  specification.
- The flow runs from synthesis through floorplan, power grid, scan-flop swap
  and global placement. `signoff run --early` on the placed database gives
  SIGNOFF PARTIAL with nothing failing, and the floorplan check passes.

Open:

- Placed timing misses the placement bar by a wide margin. The level read now
  has a stage of its own and its path is off the top, but the placement of
  that RTL gives -684.1 ps against -56 ps, with the late level read in LUPD,
  the ORET remainder and the freeze crossing to the west edge as the worst
  paths (run record 2026-12-23-level-stage). Synthesis gives 107,209 cells,
  above the ceiling of 100,000.
- The block has about twice the planned 50,000 instances, mostly registers in
  the bank ports, the lanes and the output FIFO.
- Scan stitching (16 chains) passed the shift check and the four-state check
  on a placed database of this pass. The first clock tree missed the team's
  skew limit (130.5 ps) and needed 13,091 hold buffers (run record
  2026-12-22-scan-cts). Routing, GDS, power, IR drop, DRC and LVS are scripted
  but have not run on this design, and no whole `signoff run` has been made.
- RTL freeze is not declared.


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
