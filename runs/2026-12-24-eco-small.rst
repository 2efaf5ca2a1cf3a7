ECO 1 patch size
================

ECO 1 is patched into the routed frozen base (run route-g, its final
database). The patch stage synthesises the patched RTL with the base's
synthesis, finds the endpoints whose next state changed, and copies their
cones from the new netlist into the database until each cone meets a net that
the database already has. The specification allows each ECO at most 250
instances added or moved.

Cause
-----

ABC maps the patched RTL afresh, so the changed cones of the new netlist share
little structure with the base even where the logic did not change. On the
netlists synthesised on this branch, 110 endpoints changed (64 bits of the
lane 0 journal write data, 40 quantity bits of the lane 0 wait data, two bits
of the level check decision and four of the check report). Their cones held 926
functions that the database lacks by structure, and the copy took 807 cells
(``scripts/eco_cone.py`` run alone on the route-g database, before this
change). The patch of the earlier ECO 1 RTL had 578.

Method
------

ECO 1 changes its endpoints only where the lane 0 partial confirmation holds.
Elsewhere each endpoint keeps its base function, and the database already
has that function on its own D net. The patch therefore puts a mux in front
of that net::

    new = select ? cofactor : old

The selects and cofactors come from more syntheses of the patched RTL, run
with the flow's own script (``flow/eco_synth.tcl``) and one Yosys edit of the
flattened netlist ahead of mapping:

- ``eco/eco1/select.ys`` brings the select terms out to ports: the partial flag
  (taken with ``price_kept`` tied, which the flag implies, so that its adder
  loses the operand mux), the ``price_kept`` terms, the journal entry, the wait
  way and the action bits.
- Each ``eco/eco1/cofactor*.ys`` ties the wires of one select, and its
  ``# select`` line names the select as a product of the ports above. The
  journal bits take a select refined by the entry half that they belong to,
  and the wait bits one refined by the way, so that most cofactors are
  register outputs of the base.

An endpoint takes a mux only where ``select ? cofactor : old`` is proved equal
to its cone in the new netlist by ABC's SAT sweep. A constant cofactor takes
an AND or an OR gate instead, and a register that synthesis removed from a
cofactor netlist tries both constants. Any other endpoint is copied whole as
before. The select and cofactor cones are then copied like any other cone, so
they reuse every database net found by structure or by proof. The patched
database is proved afterwards at every endpoint against the plain new netlist
(ECO CHECK), as before. ECO 2 has no select files and is patched as before.

``make eco-select-fails`` runs the patch on ``tests/cases/eco_select``, a
register whose next state selects ``c`` in place of ``a & b``. With a wrong
cofactor (``!c``) the endpoint is copied whole, and with the right one it takes
the mux.

Result
------

Patch stage of ECO 1 on the route-g database (``make eco1-patch ECO1_AFTER=``,
``build/eco1/flow/logs/8_patch.log``)::

    changed cones: 454 functions not in the database by structure, 22 found there by proof, 120 as complements
    patch: 536 cells to add, 768 database nets reused, 110 pins reconnected
    SCAN SHIFT PASS: 16 chains
    ECO CHECK PASS: 17800 endpoints and 15328 register clocks match the new netlist, 10470 of them by proof
    [INFO FLW-0815] 536 cells added, 0 removed, 0 resized, 0 moved; 853 nets changed, 317 wires cleared

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole cones (before)
     - Muxes on the database nets (after)
   * - Changed endpoints
     - 110
     - 110 (110 as muxes)
   * - Cells added
     - 807
     - 536
   * - Cells removed, resized, moved
     - not run through the stage
     - 0, 0, 0
   * - Database nets reused
     - 929
     - 768
   * - ECO CHECK
     - not run
     - pass, 17,800 endpoints

The "before" column is the cone script alone on the same netlists and the
dump of the same database. It was not run through OpenROAD, so its removed
cells and its ECO CHECK are not known.

Floor
-----

536 cells is still over the specification's 250. The added cells split as
follows (``by source`` line of the cone script):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Why
   * - muxes and select gates
     - 119
     - one AO22 (or AND, OR) for each of the 110 endpoints, and the products of the selects
   * - inverters
     - 132
     - mostly the true value of base registers, whose scan flops have QN only, and the inverse of each select
   * - select cone
     - 234
     - the partial flag: ``f >= q``, ``n < q + e`` and the way and entry muxes of ``q`` and ``e``, of which the database holds only part
   * - cofactor cones
     - 51
     - the kept quantity ``f - q`` of the journal entry

The muxes alone take 110 cells, because each changed register needs its own
new D net. The partial flag needs two 20-bit compares, and the kept quantity a
20-bit subtract, none of which the base computes. As ripple logic with one
majority gate a bit for each compare and an XOR a bit for the difference, that
is about 60 cells, and the wait and journal bits whose cofactor is the true
value of a register take an inverter each (about 70 here). With the select
products, a patch that keeps every base cell and only adds logic in front of
the changed endpoints therefore needs about 250 cells by this estimate even if mapped by hand,
and 536 as the tools map it now. Going lower needs one of these, none of which
was tried:

- mapping the copied region again for area, with the database nets that it
  meets as free inputs, so that inverters fold into the gates;
- rewiring inside the base cones (the clear and merge terms of the journal
  entry select, and the adder output of the pending sum) instead of at the
  endpoints, which needs a search for such points and a proof of each;
- spare cells placed before the freeze, which the specification does not
  provide.

Not checked
-----------

- No detailed route, no timing of the patched database and no sign-off run.
  The selects put two 20-bit compares in front of the journal write data and
  the wait data, which is longer than the base's path to them.
- ECO 2 was not patched through OpenROAD, since it starts from the routed
  database of ECO 1. Its cone script alone, on the dump of the ECO 1 patched
  database (``build/eco1/flow/reports/8_patch_done.txt``) with the ECO 1 and
  ECO 2 netlists of this branch, gave ``patch: 36 cells to add, 54 database
  nets reused, 4 pins reconnected`` (4 changed endpoints, one new register).
  ECO 2 has no select files, so its patch is made as before. Its placement,
  scan shift and ECO CHECK were not run.
- The patch stage ran with 8 threads: ``flow/backend.mk`` sets ``SBR_THREADS``
  from ``BACKEND_THREADS``, so a thread count must be given as
  ``BACKEND_THREADS=3`` on make's command line.
- The measured patch stage predates the one-site padding of new cells that
  the patch stage now has. Padding changes where the cells are placed, not
  what the patch contains, but the stage has not been run again with it.
- The extra syntheses add six runs of about four minutes each to ``make
  eco1-synth`` (three at a time).
