# Bushtit-SBR

Bushtit-SBR is the speculative order-book reconciler of one market-data
channel of a futures feed-handler ASIC. It takes one decoded event per cycle
from the decoder, keeps the order table and the price levels of 32
instruments, applies trade-summary fills at once and journals them, and
confirms or rolls back each fill when the exchange's own delete or modify
arrives or its timeout expires. Every change leaves as an update beat towards
the trigger engine. The block is flat, in ASAP7, with one 900 MHz clock, 21
SRAM macros and about 90,000 standard cells.

![Routed layout of run base-q](runs/img/routed.png)

The block is not signed off. The base is run base-q, the flow's own layout
of the present RTL and constraints from an empty build, which carries every
RTL and constraint change of the present commit. eco1 and eco2 have no
finished layout of the present patches (see *Revisions*).

## Revisions

| revision | content | sources | how it is built | last finished layout |
| --- | --- | --- | --- | --- |
| base | the RTL frozen at commit 7c02c2c, with the ingress's wait behind configuration beats and the head held at DEC in a split fill's bubble and in a pacing cycle | `rtl/`, `constraints/` | `make gds ROUTE_OPEN_TIMING=1 FLOW_THREADS=14 BACKEND_THREADS=14`: synthesis to GDS in `build/flow` | run base-q (commit 63c86ba): carries every change of the present RTL and constraints |
| eco1 | base with ECO 1, split-fill confirmation, its partial flag qualified by the lane's valid bit | `eco/eco1/*.patch` on the base | `make eco1 ECO1_AFTER=`: the patched RTL synthesised, its changed endpoints patched into the base's final database, routed again whole | none on base-q. Run eco1-p (commit f819607, on run round-p, the base's ECO round on run rebuild-n) has every mend and finished its final stage, not signed off; run eco1-n (commit 1e46384, on rebuild-n) is signed off and lacks DEC's holds in the bubble and the pacing cycle |
| eco2 | eco1 with ECO 2, sticky journal-overflow flag (STATUS bit 0) | `eco/eco2/*.patch` on eco1 | `make eco2`: as eco1, on eco1's final database | none of the present patches. Run eco2-j (commit fdff826, on eco1-i) lacks the partial flag's qualification, the configuration wait, DEC's two holds and `scan_en` timing |

Each revision's RTL, testbench and document changes are patches that make
applies to a copy in `build/`, so the base's sources stay as they are.

The base's ECO round, which made run round-p (`eco/round/registers.txt`,
and `make round-gds` with run rebuild-n in `build/start/flow`), is not part
of the build: it runs at commit f819607.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, as the whole `signoff run` reads it on the GDS. The SRAM models
have a typical view only, so every timing figure that involves a macro is an
estimate. Each figure names its run; the runs table is `runs/runs.rst` and
the sign-off figures are in `runs/signoff.csv`.

### Base

Run base-q (record *The base laid out from the present RTL*): `make gds
ROUTE_OPEN_TIMING=1` on 14 threads from an empty build. The flow's own
figures are read at SS after the final stage's threshold swap; the whole
`signoff run` figures are recorded in `runs/signoff.csv`.

| target | specification | run base-q | run swap-i (frozen RTL, before the mends) |
| --- | --- | --- | --- |
| size | about 50,000 instances | 90,073 cells at synthesis, 120,671 after routing | 90,282, 118,628 |
| setup after placement, at global route | >= -56 ps; within about 20 ps | +0.3 ps; -29.2 ps, overflow 0 | +2.3 ps; -20.8 ps |
| routing | no marker | 0 markers (the final stage routed the one net that the whole route left with a marker again) | 0 markers |
| setup at sign-off | slack >= 0 | -26.3 ps at SS on 37 endpoints (`oret_body_q[71]` to `u_level_update.issue_decision[241]`, the ORET decision path) | +4.5 ps |
| hold at sign-off | slack >= 0 | -1.4 ps at SS on 5 (`ev_data` into the ingress skid), -2.0 ps at FF on 1 (order bank 7's newest-data register to its return data) | -0.8 ps at SS, -1.0 ps at FF |
| slew and load at sign-off | Liberty and SDC limits | 1,106 slew misses at SS (worst 0.75 ns against 0.32 ns), no load miss | 1,177 |
| clock-pin slew at sign-off | at most 60 ps at TT | 322.3 ps on 4,984 of 15,331 register clock pins | 243.7 ps on 4,970 |
| port skew at sign-off | the port budget, 55.6 ps | 120.5 ps at SS, 88.6 ps at TT, 71.0 ps at FF at `u_level_update.ahead_at_q[12]`, the register that drives `scan_out[10]` | met |
| whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: slack, clocks, electrical open; 25 passed, equivalence with the present RTL, gate simulation, DRC, LVS, routing, IR drop and mutants among them | open: slack, clocks, electrical; 25 passed |
| power | | 161.4 mW at TT on the workload | 161.3 mW |
| clock skew and insertion (the team's 60 ps and 450 ps, `make clock-report`) | | 199.9 ps (fails) and 422.8 ps (passes) at SS | 218.2 ps and 437.8 ps |
| scan, four-state, SLVT share, latency (own checks) | every chain shifts; <= 32%; <= 11 cycles | 16 chains shift; four-state passes (`ev_ready` known after 416 cycles); 7.4% of 120,671 cells; 9 cycles | 16 chains, passes, 7.9%, 9 cycles |
| `scan_en` in mode `shift` | slack >= 0 | hold +24.11 ps at SS, +13.15 ps at FF (`make handoff-base`, flow SDC) | not timed |
| hand-off views (`make handoff-base`) | every revision | built: 20 port paths agree with the flow SDC in each of six checks; the Liberty model reads at most 45.1 ps better than the block, and 7.67 ps worse at `scan_out` hold at SS (0.84 ps at TT) | built |
| outline, utilization, spare room (`make check-floorplan`) | 71,823 um2; 46%; 250 instances beside the journal match | passes: 48.3% after placement, 80.9 of 84.0 um2 free | passes |

The block has about 90,000 cells at synthesis against about 50,000 planned;
the outline was fixed from the synthesis of the frozen RTL.

### Function

| target | specification | result |
| --- | --- | --- |
| event rate, fills per lane | >= 1.0, >= 0.5 per cycle | 1.0 and 0.5 (bench run `workload`, `make test`) |
| event-to-update latency | <= 11 cycles | 9 in the workload; every beat around configuration beats, split fills and pacing cycles within 11 (bench run `config`) |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 (`make mutants`) |
| RTL coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches (`make coverage`) |
| eco1 and eco2 benches | every run passes | all runs on both, and the runs after a modify and from power-up state at four fill lanes (`make eco-test`); hand mutants 20 of 22 (`make eco-mutants`) |

### eco1 and eco2

No layout of the present patches is finished on base-q. Run eco1-q (ECO 1
on base-q) has run its patch stage; the earlier runs of the present patches
are on starts that the present base replaces:

| target | specification | eco1-q (on base-q) | eco1-p (on round-p) | eco1-n (on rebuild-n) | eco2-n (on eco1-n) |
| --- | --- | --- | --- | --- | --- |
| instances added or moved | at most 250 per ECO | 1,139 added, 96 resized, 0 moved (patch stage) | 1,230 added, 65 resized (patch stage) | 1,290 added, 54 moved | 37 added, 17 removed (patch stage) |
| patched netlist against the new RTL | every endpoint | ECO CHECK passes; 16 chains shift | passes | passes | passes |
| routing | no marker | not routed | 0 markers | 0 markers | not routed |
| setup | slack >= 0 | -5.4 ps on 2 endpoints on placement estimates | -145.4 ps on 160 endpoints (final stage, flow's reading) | -243.3 ps on 157 (sign-off) | |
| hold | slack >= 0 | +2.6 ps on placement estimates | -8.9 ps (final stage) | -3.4 ps at FF, -2.4 ps at SS (sign-off) | |
| slew | Liberty limits | 0 misses on placement estimates | 1,943 misses (final stage) | 1,676, one load miss | |
| whole sign-off | SIGNOFF PASS | not run | not run | failed (mutants and gate simulation on a bench race since mended); open slack, clocks, electrical | not run |

The layouts of ECO 1 before the partial flag's qualification gave: run eco1-j
(commit 856e8ae) setup -82.0 ps at SS, hold -4.3 ps at SS and -1.6 ps at
FF, 1,223 slew misses, 1,248 cells added and 77 moved; run eco2-j (commit
fdff826) setup -320.7 ps, hold -11.2 ps at FF and -3.3 ps at SS, 960 slew
misses, 40 added and 20 moved. The last finished eco1 layout is therefore
eco1-p (commit f819607), which has every mend but is not signed off; the
last signed-off one is eco1-n (commit 1e46384), which lacks DEC's holds in
the bubble and the pacing cycle. The last finished eco2 layout is eco2-j
(commit fdff826), which lacks the partial flag's qualification, the
configuration wait, DEC's two holds and `scan_en` timing.

## Open

Each has a row in `signoff/pending` with its attempts.

- Base (base-q), against the base of the frozen RTL (swap-i), which the
  specification's targets are held to: setup -26.3 ps at 37 endpoints
  (swap-i +4.5 ps) on the ORET decision path, where the threshold swap's
  passes ran out of cells while three LVT cells stayed on the path; hold
  -1.4 ps at SS and -2.0 ps at FF (swap-i -0.8 ps and -1.0 ps); clock-pin
  slew 322.3 ps (swap-i 243.7 ps); port skew 120.5 ps at SS at the register
  that drives `scan_out[10]` (swap-i met). Liberty slew (1,106 misses
  against 1,177), the team's clock skew (199.9 ps against 218.2 ps) and
  insertion (422.8 ps against 437.8 ps) are better than swap-i's, and
  `scan_en` meets its budget. These are worse than swap-i in setup, hold,
  clock-pin slew and port skew, so the base of every mend is not yet at
  the figures that the frozen base had.
- eco1 and eco2 are not laid out on base-q beyond eco1's patch stage, and
  not signed off on the present patches. ECO 1 adds more than the
  specification's 250 instances (1,139 in eco1-q): its partial flag is
  formed for both ways and both entries ahead of the late selects, which
  took setup from -295.2 ps to -82.0 ps and doubled the patch.
- The stages up to placement hash their thread count with their command,
  so every `make` on a build must name the thread count that made it
  (`FLOW_THREADS=14` for base-q), or synthesis runs again.
- Three mutant survivors (`sbr_ingress.sv` line 191, `sbr_bank_port.sv`
  lines 70 and 81) move TIMEOUT beats and sweep reads within the interface's
  freedom, so the bench cannot catch them; `make proofs` proves the rules
  that they break as unit properties and gives each a counterexample. A
  forced sweep can start with one buffer entry while a write arrives, and
  only the two-cycle spacing of writes to one bank keeps the buffer from
  overflowing.
- CI takes 21 to 33 minutes in a clean clone, against the 20-minute aim;
  the placement stage is 16 of them.

## Release 1.0

Release 1.0 is commit ae9dce9, tagged `v1.0`: the frozen RTL, the flow that
routes it (run route-h), the two late changes as patches with the scripts
that build their revisions, and the hand-off views' build. It is not signed
off. The commits after it are not a release.

## Building and testing

The project needs these installed tools:

| tool | use |
| --- | --- |
| `signoff` (1.6) | the sign-off command: bench, mutants, coverage, timing, layout, decks; only `SIGNOFF PASS` is signed off |
| Verilator, Yosys (with `read_slang`), OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, KLayout | simulation, synthesis, layout |
| Icarus Verilog | the four-state check of the netlist |
| rumur (Debian package) | the protocol models, `make model`, outside CI |
| SymbiYosys (`sby`) | the mutant proofs and unit properties, `make proofs` |

| command | what it does |
| --- | --- |
| `make test` | the test command: `signoff run signoff/sbr.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | mutation testing and coverage of the testbench |
| `make bench-cases` | the bench on broken copies of the RTL in `tests/cases/bench`, each of which must fail with its check's message |
| `make proofs` | equivalence proofs of surviving mutants against the RTL, and the changes in `tests/cases/formal` that must give a counterexample; the unit properties of `formal/props_*.sv`, proved on the RTL and failed by each mutant in `tests/cases/formal/properties.txt` |
| `make place` | synthesis, floorplan, power grid, scan-flop swap and global placement, each stage rebuilt only when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `make check-floorplan-fails` | the floorplan and scan check on the placed design, and on a bad floorplan that it must reject |
| `make gds ROUTE_OPEN_TIMING=1` (base-q: `FLOW_THREADS=14 BACKEND_THREADS=14`) | the base to GDS: chains, clock tree, global and detailed route, the ECO round on the extracted wires with its whole re-route, fill and the threshold swap; open setup at the global route and a failed ECO route are carried on, so that every later check runs |
| `make signoff` | `make gds`, then the base's whole `signoff run` and the own checks |
| `make model` | the Murphi models and their broken copies |
| `make eco1-src`, `make eco2-src` | the late changes' patches in `eco/` applied to a copy in `build/` |
| `make eco-mutants` | hand mutations of the lines that the late changes touch, each of which the patched bench must catch |
| `make eco-test` | the benches of eco1 and eco2 (`signoff run` on their configurations, lock, design and bench), then `make eco-four-lanes` |
| `make eco-four-lanes` | each revision's bench built again with four fill lanes, where the late change's tests of events after a modify and of the first events after power-up must pass |
| `make eco1`, `make eco2` | the late-change revisions: the patched RTL synthesised as the base, its changed endpoints patched into the previous revision's final database and repaired, the block routed again whole, and the final stage's threshold swap; views and GDS in `build/eco1/flow/stages` and `build/eco2/flow/stages` |
| `make eco1-signoff`, `make eco2-signoff` | a revision's whole `signoff run` on `signoff/sbr_eco1.toml` or `sbr_eco2.toml`, then its own checks |
| `make eco1-checks`, `make eco2-checks`, `make eco-count-fails` | scan shift, four-state and latency checks of a revision, its cells added and moved against the specification's 250, and the count on a bad DEF pair that it must reject |
| `make eco-select-fails` | the patch of `tests/cases/eco_select`, whose wrong cofactor must leave its endpoint to be copied whole |
| `make handoff`, `make handoff-base` (`-eco1`, `-eco2`) | the hand-off views of each revision in `build/handoff/`: GDS, abstract, netlists, scan chains, and SPEF, Liberty model and SDCs at SS, TT and FF, each corner in sessions of its own, with the SDCs' port timing checked against the flow's |
| `make pin-order-check`, `make pin-order-check-fails` | the revisions' abstracts agree pin for pin with the pin table of the integration notes, and two swapped pins fail |

`.ci/run` installs what it uses and runs `make ci`. The function checks (test,
the revisions' benches, coverage, mutants, bench cases and mutant proofs, at
6 jobs) run beside the placement, the early sign-off and the floorplan
checks, which keep the flow's 8 threads. Each part prints its output as one
block when it ends, and a failure in either fails the target. Build results
go to `build/`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and the
  derivations of sizes and margins.
- `doc/interface.rst`: ports, beat layouts, event rules, registers and
  contention, written to verify from.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration, with the pin order
  (`doc/pin_order.inc`, generated by `make pin-order-table`).
- `runs/`: the runs table and a record of each run that decided something.
