Placed timing after the bound check in the level banks
======================================================

These runs place the RTL of the branch closure-rtl4 after each group of
changes, with ``make place FLOW_THREADS=4`` and the flow of the third pass.
Timing is read at SS with 5% OCV and 33 ps of setup uncertainty, with ideal
clocks and placement parasitics. The branch starts from main at commit
2144251, whose RTL is that of place-c (commit 3804da5). A fresh placement of
main's RTL in this branch's build repeated place-c exactly (-223.2 ps,
-38.3 ns, 89,598 cells).

The place stage runs ``repair_timing`` once the worst slack is within a tenth
of the period (111 ps). From place-closure-l on it did, so each of those runs
has two figures: the worst slack of the legal placement before repair, read
from ``4_place_legal.odb`` with the stage's own parasitics, and the figure at
the end of the stage. Only the first compares with the earlier runs.

Causes in main's placement
--------------------------

- The LCHK loop. The level word left the macro at 240 ps and reached the level
  update after the bank's correction and the eight-bank AND-OR at about
  650 ps. ABC had then mapped the limit compares as a chain of 10 to 14 MAJ
  and AO cells (about 390 ps) and the 24-bit level sum as an AND-OR chain
  (590 ps in 15 gates), because it times the macro outputs as registers. The
  saturation flag (-223.2 ps), the lanes' refusal register (-222.1 ps), the
  LUPD report (-204.3 ps) and the level results (-201.2 ps) all ended there.
- The ORET decision. The lanes' refusal register drove the posted-half
  selects of both lanes through three buffers (200 ps before the set AND-OR),
  the fill quantity compare sat behind the way select, and the merge of a fill
  pair at one level fanned out to both levels. Level B's bank ended at
  -196.2 ps and the decision registers at -187.4 ps.
- The ORET freeze. It was formed about 760 ps into the cycle, after the bank
  and row compares of the two levels in JM and their long wires, and then
  crossed the block to the ingress (-92.2 ps) and to the order banks' row
  gates (-80.2 ps).

What we changed
---------------

place-closure-j:

- The level arithmetic of LCHK is two sums for each half of a slot's word:
  the level plus the change, and the level plus the rollback quantity. Their
  carries out of 24 bits give every bound, so the limits of the plan and their
  adders in JM are gone. A rising change that carries passes the quantity
  bound, a falling one that does not carry goes below 0, and a rollback
  quantity that carries saturates.
- The sums are Sklansky trees (``sbr_level_adder``) whose nodes
  (``sbr_carry_node``) keep their outputs through synthesis, so ABC maps the
  trees as written.
- An event checks at most one level, because a modify that moves checks only
  its new level. Its change, rollback quantity and flags are registered at the
  end of JM and go to every level bank, and each bank compares its own
  corrected word with carry trees (``sbr_level_carry``). Only the fail flags
  cross to the level update.
- The lanes compare the fill quantity, the price and the quantity of a modify
  for both ways, in parallel with the tag compare, and the way selects the
  results.
- The refusal picks the taken or the kept half of each lane's posted write as
  the posted selects are registered, and each lane registers it per half for
  its own write.

place-closure-k:

- The bank and row compare of the two levels of an event is made at ORET: in
  the lane for both ways of a modify, across the lanes for a fill pair. The
  freeze then meets no compare.

place-closure-l:

- A fill pair is compared for all four pairs of ways, for the merge and for
  the book of the second fill.
- Level B's bank comes from its geometry before the merge, because the merge
  only clears a level that is then not valid.
- The freeze picks the bank thresholds with banks decoded at ORET, and each
  lane decodes the bank of its order write one cycle ahead of the bank ports'
  deposit selects.

place-closure-m:

- The LCHK word selects are registered one cycle ahead. The slots that enter
  LCHK are compared in JM with those that enter LUPD at the same edge, and the
  outcome of the LUPD event's bound check is folded into the selects of its
  taken and kept results.
- A checked word forwarded from LUPD is compared with carry trees in the level
  update.
- Each level bank takes its deposit valid and row from registers of its own,
  which load only for a write to that bank, so the row compares of the eight
  buffers share no net.
- The clash of a fill pair is compared for all four pairs of ways, and the
  read valids join the clash in JM.

place-closure-n:

- The merge of a fill pair is registered alone at ORET and applied to both
  levels at JM (``merged_levels`` in the package), in the level update and in
  the JM report.
- The journal match decodes the bank of its journal write for the bank
  ports' deposit selects.
- The outcome of the bound check is registered once more for each LUPD slot,
  which splits the fan-out of the result select.

place-closure-o:

- The expiry of the two entries of a sweep read is checked in the journal
  bank, next to the corrected data, and only the flags cross to the rollback
  sequencer, which no longer needs the timeout.

place-closure-p (taken back):

- The configuration block decodes the register of an access one cycle
  ahead, from the address of the beat in JM, into one-hot selects for the
  read mux, the window gates and the counter clears.

None of these changes is visible at the ports, and the pipeline and its
latency stay as the specification gives them. ``make test`` passes on every
commit and prints the same figures as main's RTL (9 cycles).

Tool lines
----------

.. code-block:: text

   place-main       [WARNING FLW-0017] worst slack -223.2 ps is beyond a tenth of the period: timing repair skipped
                    tns max -38336.7
                    cells 89598
   place-closure-j  [WARNING FLW-0017] worst slack -131.0 ps is beyond a tenth of the period: timing repair skipped
                    tns max -4870.4
                    cells 92136
   place-closure-k  Floorplan: core 521.964 x 131.760 um
                    [WARNING FLW-0017] worst slack -122.0 ps is beyond a tenth of the period: timing repair skipped
                    tns max -6941.6
                    cells 91767
   place-closure-l  Floorplan: core 521.478 x 131.760 um
                    0* |  0 |   0 |  0 | 0 | 0 | +0.0% |  -68.796 | -23388.5 | -3461.7 | 128 | u_level_update.issue_decision_q\[185\]$_SDFF_PN0_/D
                    worst slack max 0.0
                    cells 91499
   place-closure-m  Floorplan: core 521.640 x 131.760 um
                    0* |  0 |   0 |  0 | 0 | 0 | +0.0% |  -81.605 | -23033.3 | -4529.6 | 125 | u_rollback_seq.queue_q\[1\]\[19\]$_DFFE_PP_/D
                    worst slack max 0.1
                    cells 91514
   place-closure-n  Floorplan: core 523.422 x 131.760 um
                    0* |  0 |   0 |  0 | 0 | 0 | +0.0% | -101.299 | -20682.9 | -7777.7 | 262 | lupd_report\[13\]$_SDFFCE_PN0N_/D
                    worst slack max 1.2
                    cells 91421
   place-closure-o  Floorplan: core 523.476 x 131.760 um
                    0* |  0 |   0 |  0 | 0 | 0 | +0.0% |  -39.461 | -20458.5 |  -309.7 |  35 | lupd_report\[12\]$_SDFFCE_PN0N_/D
                    worst slack max 2.3
                    tns max 0.0
                    Design area 33523 um^2 49% utilization.
                    cells 90737
   place-closure-p  Floorplan: core 521.100 x 131.760 um
                    [WARNING FLW-0017] worst slack -136.7 ps is beyond a tenth of the period: timing repair skipped
                    tns max -11906.5
                    cells 91160

The row of each repaired run is the first line of the repair table, which
gives the worst slack and TNS of the legal placement.

=========================== ======== ========= ========= ========= ========= ========= ========= =========
Figure                      main     closure-j closure-k closure-l closure-m closure-n closure-o closure-p
=========================== ======== ========= ========= ========= ========= ========= ========= =========
Commit                      2144251  7b742cc   6383455   6d6ae1a   0802025   9ea0ac1   9741a0f   07ec311
Cells at synthesis          87,170   90,119    not kept  89,330    89,355    90,456    90,303    88,857
WNS before repair (ps)      -223.2   -131.0    -122.0    -68.8     -81.6     -101.3    -39.5     -136.7
TNS before repair (ns)      -38.3    -4.9      -6.9      -3.5      -4.5      -7.8      -0.3      -11.9
WNS after the stage (ps)    -223.2   -131.0    -122.0    0.0       +0.1      +1.2      +2.3      -136.7
Cells after placement       89,598   92,136    91,767    91,499    91,514    91,421    90,737    91,160
SLVT share                  6.2%     8.4%      7.7%      7.2%      7.1%      8.2%      7.5%      5.5%
Core (um)                   525.9 x  522.6 x   522.0 x   521.5 x   521.6 x   523.4 x   523.5 x   521.1 x
                            129.6    131.8     131.8     131.8     131.8     131.8     131.8     131.8
=========================== ======== ========= ========= ========= ========= ========= ========= =========

The main column is the placement of main's RTL in this build. Its cells at
synthesis are those of the third layout run, as the specification gives them
in its *Floorplan* section.

Worst slack of the endpoint groups before any timing repair, in ps. Met
groups are shown as met.

=============================== ====== ====== ====== ====== ====== ====== ====== ======
Endpoint group                  main   j      k      l      m      n      o      p
=============================== ====== ====== ====== ====== ====== ====== ====== ======
saturation flag                 -223.2 -3.3   -33.9  -18.2  met    met    met    -119.1
lane refusal and posted selects -222.1 -42.3  -14.3  -55.2  -34.2  met    met    -84.9
LCHK results                    -201.2 -40.3  -112.6 -17.3  met    met    met    -103.7
LUPD report and counts          -204.3 -30.6  met    met    -21.4  -101.3 -39.5  -30.3
ORET decision and level banks   -196.2 -83.5  -72.4  -68.8  -73.9  -35.0  -0.3   -136.7
ORET freeze terms               -66.9  -33.6  -122.0 -53.7  -0.1   met    met    -92.8
freeze consumers                -92.2  -131.0 -31.2  -20.7  met    -30.7  met    -35.0
bank port returns and buffers   -25.1  -81.7  met    -67.9  -42.6  -40.1  met    -80.2
level bank buffers              met    -45.3  -30.9  -2.5   met    met    met    met
rollback queue                  -64.4  -16.8  met    -64.1  -81.6  met    met    -46.0
configuration access            met    met    met    met    met    -60.5  -15.9  met
=============================== ====== ====== ====== ====== ====== ====== ====== ======

The freeze terms are the registers of the level update that feed the freeze
(``issue_late`` in place-closure-k, ``issue_clash`` from place-closure-m on, and the thresholds). The freeze consumers are the order and
journal bank ports, the ingress, the issue stage, the lanes' select
registers and the rollback sequencer's turn.

Diagnosis
---------

The kept trees did what the kept nets of place-closure-h did at a quarter of
the cells. place-closure-j placed 2,538 cells more than main (place-closure-h
9,176), and place-closure-o 1,139 more. The LCHK results, the saturation flag
and the refusal left the top of the list in place-closure-j and stayed within
about 60 ps of met, apart from place-closure-k, where the forward compare of
the LCHK word selects placed badly (-112.6 ps at the results). From
place-closure-m on, with the selects from registers, all three are met.

Once the LCHK loop was off the top, the freeze led in place-closure-j
(-131.0 ps at the order banks' row gates). The thresholds were looked up by
level B's bank, which is a register of the level update, and the freeze net
then ran to the west end of the block. place-closure-k took the compares off
it, and from then on the freeze consumers stay within 31 ps of met (the
ingress credit count in place-closure-n).

From place-closure-j to -m the ORET decision stayed near -70 ps. Its worst
paths started at the bank
ports' return registers or the lanes' posted selects, crossed the set AND-OR,
the tag compare and the way select, and ended with 100 to 180 ps of wire from
the lanes to the level update's issue registers. In place-closure-l and -m
the merge of a fill pair was still on them, since it fans out to both
levels. place-closure-n registers it alone.

place-closure-n took the merge off and brought the ORET decision to
-35.0 ps, and place-closure-o to -0.3 ps. In place-closure-n the worst path
was a configuration read (-101.3 ps at the LUPD report's data), which the
changes of this pass did not touch. It starts at the configuration address of
the LCHK report, fans out through three buffers to the address decode of the
per-instrument registers and returns through the read mux, with 220 ps on a
single AND4 that drives a long wire. The same path leads place-closure-o at
-39.5 ps. It was not among the worst 1,000 endpoints of the earlier runs, so
we read it as a placement of the configuration block that moved with the
rest of the netlist.

The sweep path of the rollback sequencer reached -64.1 ps in
place-closure-l and -81.6 ps in place-closure-m with no change to its logic.
It ran from a journal bank's return row through the buffer correction and a
long wire to the expiry check, whose 9-bit age subtract and compare ABC maps
as a chain of eight MAJ cells. With the check in the journal bank
(place-closure-o) only two flags take the long wire, and the group is met.

place-closure-p decoded the configuration access one cycle ahead. The
configuration read was met (+93.0 ps), but the rest of the netlist placed
about 100 ps worse than in place-closure-o: the ORET decision at -136.7 ps
(``issue_merge_q``), the saturation flag at -119.1 ps and the LCHK results at
-103.7 ps, none of which the change touched, and the SLVT share fell from
7.5% to 5.5%. We read this as the spread of the global placement rather than
a cost of the change, but a single run cannot show that, so commit adeb18a
takes it back and the branch ends at the RTL of place-closure-o.

The stage's ``repair_timing`` closed every run from place-closure-l on in at
most 276 iterations, with no cell growth worth naming (place-closure-o: 39
iterations, one buffer removed and one inserted, one cell swapped to a
faster threshold voltage, pins swapped on one cell).

Verification
------------

``make test`` passes on every commit. The twelve bench runs print the same
figures as on main's RTL (one event per cycle, 0.5 fills per cycle per lane,
9 cycles of latency). Mutants and coverage were run on the RTL of
place-closure-m, -o (the branch's final RTL) and -p:

=========================== ========= ============ ============ ============
Check                       Bar       closure-m    closure-o    closure-p
=========================== ========= ============ ============ ============
mutants, all                26 of 30  25 of 30     25 of 30     25 of 30
mutants, control            14 of 20  16 of 20     16 of 20     17 of 20
line coverage               90%       not run      99.5%        99.5%
branch coverage             90%       not run      98.7%        98.7%
=========================== ========= ============ ============ ============

The whole draw now fails its bar. Three survivors are those of main's
draw: ``!gap`` stuck at 1 in the ready logic of the ingress, bit 0 of the
outstanding-write count held at 0 in the threshold of level bank 0, and the
occupancy write enable held at 1. Two are new, in the carry trees of the
bound check, and no test reaches them yet:

- The propagate of the low group held at 1 in the node of bits 18 and 19 at
  the first level of the tree that compares a forwarded word in the level
  update (``sbr_carry_node``, the node ``g_group[9]`` of
  ``u_forward_beyond``). It matters only for a bound check on a level that
  the event one cycle ahead wrote, where the carry into the bound runs
  through bit 19 and bit 18 does not propagate.
- Bit 10 of the change held at 0 in the propagate of the level banks' tree
  for the quantity bound (``sbr_level_carry``, ``u_beyond``). It matters only
  for a refusal whose carry into bit 24 runs through bit 10 of a level with
  that bit at 0 and a change with it at 1.

The bench's bound cases bring levels to 7 or 16 contracts below the bound,
where every bit that the carry crosses is already 1 in the level. A bound
case whose carry crosses a single propagating bit in the middle of the
quantity, on a read word and on a forwarded word, would catch both. The control draw keeps survivors in the journal bank ports' sweep
conditions and the rollback sequencer's wait count. Its fourth survivor of
place-closure-m and -o, the order bank port's write with ``!init_active``
held at 1, was set aside by the sign-off rule for RAM pins in the run on
place-closure-p.

Not checked
-----------

Hold (before the clock tree), congestion after global route, gate-level
simulation of the new netlists, and the routed timing of the clock gate
enables. The freeze now leaves the level update after a short AND-OR of
registers, which should help the paths to the gate enables that the third
pass found at global route, but no run of this pass built the clock tree.

Next fix
--------

- The configuration read decodes the address of the LCHK report. The one-hot
  decode of place-closure-p took it off the read and should be placed again,
  with a second seed of the RTL of place-closure-o beside it to measure the
  spread.
- The ORET decision ends with up to 180 ps of wire from the lanes to the
  level update. The level plan could start from the JM copy of the decision
  next to the lanes, so that fewer decision bits cross at the end of ORET.
- The run-to-run spread of unrelated paths is 40 ps or more at this size
  (the rollback sweep between place-closure-l and -m, the level section
  between place-closure-o and -p), so a single placement does not settle a
  gain below that.
