# Bushtit-SBR

Bushtit-SBR is the speculative order-book reconciler of one market-data
channel of a futures feed-handler ASIC. It takes one decoded event per cycle
from the decoder, keeps the order table and the price levels of 32
instruments, applies trade-summary fills at once and journals them, and
confirms or rolls back each fill when the exchange's own delete or modify
arrives or its timeout expires. Every change leaves as an update beat towards
the trigger engine. The block is flat, in ASAP7, with one 900 MHz clock, 21
SRAM macros and about 90,000 standard cells.

![Routed layout](runs/img/routed.png)

## Targets and results

Figures come from the third pass (runs place-c and route-c), which carried
the RTL of commit 3804da5 from synthesis to a routed GDS with setup open and
ran the whole sign-off on it, with the flow of commit ed12972. Timing is at
SS (0.63 V, 100 C) with 5% OCV and the specification's uncertainty. The SRAM
models have a typical view only, so every timing figure that involves a
macro is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup, `core_clk` 1.111 ns | slack >= 0 at sign-off, >= -56 ps after placement | -223.2 ps, TNS -38 ns (placement, ideal clock) | runs: place-c |
| setup at sign-off | slack >= 0 | -631.4 ps at SS, -199.4 ps at TT (extracted) | runs: route-c |
| hold at SS, TT and FF | slack >= 0 | -118.3 ps at SS, -128.5 ps at FF (extracted) | runs: route-c |
| clock skew and insertion (team limits 60 ps, 450 ps) | | 271.5 ps and 635.3 ps at SS after routing | runs: route-c |
| event rate without contention | >= 1.0 per cycle | 1.0 | bench run `workload` |
| fills per cycle per lane | >= 0.5 | 0.5 (2 lanes, 1.0 fills per cycle) | bench run `workload` |
| event-to-update latency | <= 11 cycles | 9 cycles in the workload, 10 for an event with a late level read, 11 for a lone configuration beat | bench runs |
| SLVT share | <= 32% of cells | 4.7% after routing | runs: route-c |
| starting utilization | 46% | 46% at the floorplan, 48.4% after placement | runs: place-c |
| outline | 4:1 | core 525.9 x 129.6 um (68,157 um2), die 530.2 x 133.9 um (71,002 um2) | runs: place-c |
| size | about 50,000 instances | 87,170 cells at synthesis, 89,598 after placement, 124,563 after routing | runs: route-c |
| power on the workload | | 162.5 mW | runs: route-c |
| static IR drop | <= 3% per rail | passes `signoff` ir, fed over the M9 pins | runs: route-c |
| routing and DRC | no marker | 0 router markers; 8,641 V6.S.1-2-3 markers in DRC | runs: route-c |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 (commit 3c042cf) | `make mutants` |
| RTL coverage | 90% of lines and branches | 99.4% lines, 98.7% branches | runs: route-c, `make coverage` |


## Status

The design is not signed off. What stands:

- The RTL of every unit is complete at full size with two fill lanes, and the
  self-checking testbench passes all twelve runs against its reference model
  (`make test`), including the cases of the second review of the plan and
  the event-rate checks under TIMEOUT beats. Mutants and coverage pass their
  bars.
- The three Murphi models pass (`make model`), and their decisions are in the
  specification.
- The flow runs from synthesis to the GDS. `.ci/run` places the design and
  runs `signoff run --early` and the floorplan check on it.
- The whole `signoff run` on the third pass's routed GDS gives SIGNOFF OPEN:
  24 checks pass (function, logic, gate simulation, equivalence, placement,
  grid, routing, power, IR drop, LVS, constraints) and drc, electrical,
  clocks and slack miss, each listed in signoff/pending (run record
  2026-12-23-third-pass). The scan shift, four-state, SLVT, latency and
  floorplan checks pass on the final netlist, and each fails on its bad
  input.

Open:

- Placed timing misses the placement bar by 167 ps. The worst paths run
  from the level update's issue registers to the enables of the bank and
  issue clock gates, and through the LCHK bound check and the ORET decision.
  A further RTL change placed at -189.5 ps (place-closure-h) for 10,000 more
  cells, but stays on branch closure-rtl because its mutant run catches 25
  of 30 (run record 2026-12-23-closure).
- The clock tree misses the team's insertion limit. With the
  resistance-aware global route and delay stages in place of gate balancing,
  it reads 54.5 ps of skew and 459.5 ps of insertion at SS at global route,
  against 230.1 and 614.9 ps before (run record 2026-12-23-clock-tree-2).
  No routed database has been made with the new tree yet.
- The DRC markers lie in the core grid's via stacks. The flow now spaces
  their cuts, but no GDS has been made with that grid yet.
- RTL freeze is not declared, because placed timing still needs RTL
  changes. The outline above is the latest at 46%, not a frozen one.
- The block has about 1.8 times the planned 50,000 instances, mostly
  registers in the bank ports, the lanes and the output FIFO.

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
| `make model` | the Murphi models and their broken copies |
| `make signoff` | rebuilds to GDS from a clean checkout, then runs the sign-off command and the own checks |
| `make final ROUTE_OPEN_TIMING=1` | a first pass to the GDS that carries open setup and routing violations on, so that every later check runs |

`.ci/run` installs what it uses and runs `make ci` (test, coverage, mutants,
placement, early sign-off and the floorplan checks). Build results go to `build/`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and the
  derivations of sizes and margins.
- `doc/interface.rst`: ports, beat layouts, event rules, registers and
  contention, written to verify from.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the runs table and a record of each run that decided something.
