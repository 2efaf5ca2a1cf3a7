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

Placement figures come from run place-level-e, the placement that `.ci/run`
made on a clean clone of commit f49e18d, whose RTL is that of main; the main
build repeated it exactly. Clock tree, routing, power and sign-off figures come
from the second pass (route-b), which carried that placement to a routed GDS
with setup open and ran the whole sign-off on it. Timing is at SS (0.63 V, 100 C)
with 5% OCV and the specification's uncertainty. The SRAM models have a typical
view only, so every timing figure that involves a macro is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup, `core_clk` 1.111 ns | slack >= 0 at sign-off, >= -56 ps after placement | -330.9 ps, TNS -181 ns (placement, ideal clock) | runs: place-level-e |
| setup at sign-off | slack >= 0 | -756.2 ps at SS, -77.9 ps at FF (extracted) | runs: route-b |
| hold at SS and FF | slack >= 0 | -360.9 ps at SS, -235.1 ps at FF (extracted) | runs: route-b |
| clock skew and insertion (team limits 60 ps, 450 ps) | | 466.7 ps and 860.8 ps at SS after routing (141.1 and 496.6 after the tree) | runs: route-b |
| event rate without contention | >= 1.0 per cycle | 1.0 | bench run `workload` |
| fills per cycle per lane | >= 0.5 | 0.5 (2 lanes, 1.0 fills per cycle) | bench run `workload` |
| event-to-update latency | <= 11 cycles | 9 cycles in the workload, 10 for an event with a late level read, 11 for a lone configuration beat | bench runs |
| SLVT share | <= 32% of cells | 6.0% after placement | runs: place-level-e |
| starting utilization | 46% | 46% at the floorplan, 49% after placement | runs: place-level-e |
| outline | 4:1 | 520.0 x 131.8 um core | runs: place-level-e |
| size | about 50,000 instances | 89,044 cells at synthesis, 95,183 after placement | runs: place-level-e |
| static IR drop | <= 3% per rail | passes `signoff` ir, fed over the M9 pins | runs: route-b |
| routing and DRC | no marker | 0 router markers; 8,899 V6.S.1-2-3 markers in DRC | runs: route-b |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 (commit 3c042cf) | `make mutants` |
| RTL coverage | 90% of lines and branches | 99.5% lines, 99.1% branches (earlier RTL) | `make coverage` |


## Status

The design is not signed off. What stands:

- The RTL of every unit is complete at full size with two fill lanes, and the
  self-checking testbench passes all twelve runs against its reference model
  (`make test`), including the cases of the second review of the plan.
  Mutants and coverage pass their bars.
- The three Murphi models pass (`make model`), and their decisions are in the
  specification. The pipeline and level models contain the level read stage
  and the bound-check hold. They found ORET freezes of up to five cycles in a
  row and at most four level buffer entries in use, and neither needs an RTL
  change (*Bushtit-SBR design review*, findings of the pipeline and level
  models).
- The flow runs from synthesis through floorplan, power grid, scan-flop swap
  and global placement. `signoff run --early` on the placed database gives
  SIGNOFF PARTIAL with nothing failing, and the floorplan check passes.
- The back end has run from placement to a routed GDS with no router marker
  (route-b), and the whole `signoff run` has been made on it: SIGNOFF FAIL,
  with 23 checks passing (function, logic, gate simulation, placement, grid,
  power, IR drop, LVS) and drc, electrical, clocks and slack missed, each
  listed in signoff/pending (run record 2026-12-23-second-pass). The scan
  shift, four-state and SLVT checks pass on the final netlist.

Open:

- Placed timing misses the placement bar by 275 ps. The worst path runs from
  the level update's issue decision across the core to ``ev_ready`` at the
  west edge, and the lane forwarding fan-out follows (run record
  2026-12-23-level-stage).
  Placement's timing repair is skipped while the worst slack is beyond a
  tenth of the period.
- The clock tree misses the team's skew and insertion limits, far more on
  routed parasitics than on placement estimates, and hold is short by
  360.9 ps behind 26,491 hold buffers.
- RTL freeze is not declared, because placed timing still needs RTL
  changes. The closure RTL is merged (run record 2026-12-23-closure) now that
  the mutant run passes without an exemption, after two new bench checks
  (run record 2026-12-23-verification).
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
