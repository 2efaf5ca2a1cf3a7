Fifth pass: new clock tree to GDS
=================================

The pass carries the same RTL as the fourth pass (commit 3804da5, before
the freeze) from that pass's scan-stitched placement to the GDS, with the
tree and route of the record *Clock tree at global route, second record*:
no gate balancing, BUFx4 delay stages in front of early branches, and a
resistance-aware global route. It was run with
``make gds BACKEND_THREADS=8 ROUTE_OPEN_TIMING=1`` on the flow of commit
90161c1. Synthesis, placement and stitching were taken from the fourth pass
unchanged, since their inputs had not changed.

Tree and global route
---------------------

.. code-block:: text

   [INFO FLW-0305] tree as built: 184 gates, gated flops from -77.0 to 10.6 ps, macros from -38.0 to -24.9 ps against the free flops
   [INFO FLW-0307] 191 delay buffers: gated flops from -20.0 to 7.1 ps, macros from -33.8 to 10.3 ps against the free flops
   [INFO FLW-0401] global route overflow 0
   [INFO RSZ-0032] Inserted 4249 hold buffers.
   Design area 35845 um^2 53% utilization.
   [INFO FLW-0402] global route: overflow 0, setup -274.4 ps, hold -0.4 ps

The stage figures repeat run groute-c of the tree record exactly. The
design has 114,824 cells after global route, 9,751 fewer than the fourth
pass, because far fewer hold buffers were needed.

Detailed route and final
------------------------

.. code-block:: text

   [INFO DRT-0267] cpu time = 06:23:26, elapsed time = 00:51:53, memory = 19920.62 (MB), peak = 21617.21 (MB)
   [INFO FLW-0501] detailed route: 0 violations
   [INFO FLW-0502] final: 0 route violations, setup -334.1 ps, hold -1.7 ps

The router ended with no marker after seven iterations. Against the fourth
pass, the tree gained 220.6 ps of final setup slack and 123.0 ps of hold:

================================ ================= =================
Final report, extracted          Fourth pass       Fifth pass
================================ ================= =================
setup at SS                      -554.7 ps         -334.1 ps
setup endpoints missed           3,796             1,027
hold (scan enable free)          -124.7 ps         -1.7 ps
hold endpoints missed            1,621             3
slew misses at SS                547               175
load misses                      0                 1
cells after global route         124,575           114,824
================================ ================= =================

ECO stage
---------

The ECO stage then ran on the routed database. The repair was small:

.. code-block:: text

   [INFO RSZ-0038] Inserted 80 buffers in 111 nets.
   [INFO RSZ-0032] Inserted 253 hold buffers.
   [INFO FLW-0702] 338 cells new, resized or moved (0 moved), 669 nets to route again
   [ERROR DRT-0206] checkConnectivity error.
   [ERROR FLW-0703] detailed route of the ECO failed after 1 attempts: DRT-0206

The detailed router did not keep the wiring of the untouched nets. Its
first iteration ended with 4,959,251 violations, and its connectivity check
listed 127,886 pins, among them pins of cells and nets that the repair had
not touched (the D pin of ``out_window_base[0]``, for example). The
stage had run the incremental global route only over the changed nets, so
the likely cause is that the router reads the wiring of every other net as
missing once its guides are gone, but this was not confirmed. The stage
was ended, and the final stage reads the routed database again, so that
``make gds`` and ``make signoff`` rebuild this GDS. The ECO stage stays in
the flow as ``make eco`` and is not part of the chain.

The fallback final database and GDS were made from the routed database with
the same final stage as the flow's, in a separate build folder.

Sign-off
--------

``signoff run signoff/sbr.toml -j 10 --record`` on the fallback GDS took 60
minutes, with the pending rows of the fourth pass:

.. code-block:: text

   SIGNOFF FAIL sbr (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       10 of 11 items passed, 3225 s
           fail pending/*: nothing fails under the pending row sbr:clocks: remove the row
   PASS  drc          3 of 3 items passed, 1044 s
           note: the deck ran on 152 of the die's 756 windows; --seed draws others

Clock-pin slew and port-register skew now pass at every corner, so the
clocks check failed only on its stale pending row, which is removed, as is
the row of the own clock report. DRC, routing, power (162.5 mW), IR drop and
LVS pass.

================================ ================= =================
Sign-off figure                  Fourth pass       Fifth pass
================================ ================= =================
setup at SS                      -554.7 ps         -334.1 ps (1,027 endpoints)
setup at TT                      -150.9 ps         passes
hold at SS                       -124.7 ps         -8.6 ps (4 endpoints)
hold at TT                       -119.2 ps         -6.7 ps (5 endpoints)
hold at FF                       -115.5 ps         -9.5 ps (14 endpoints)
clock-pin slew at TT             195.7 ps          passes
port-register skew at SS         90.2 ps           passes
slew misses at SS, TT, FF        547, 165, 133     175, 18, 31
load misses                      1 pin, 23.28 fF   1 pin, 24.39 fF
================================ ================= =================

The worst setup path now runs from lane 1's refusal register
(``rejected_q``) to the level update's ``bank_b[1]``, one of the paths that
the frozen RTL reworks. The hold misses are input paths from ``ev_data`` to
the ingress skid entries, by at most 9.5 ps.

Own checks
----------

On the fallback final database: the scan shift simulation passes on all 16
chains, the four-state check passes, SLVT is 5.1% of 114,824 cells, latency
is 9 cycles against 11, and the own clock report passes for the first time
(58.9 ps of skew and 447.4 ps of insertion at SS, 41.7 and 285.5 ps at FF,
against 60 and 450 ps). Each of these checks failed on its bad input. The
floorplan check was not run on this pass, because its placement is the
fourth pass's, where it passed.

Not checked
-----------

- Whether a full global route and detailed route after the ECO's repair,
  with every wire taken out, would finish in the time and memory at hand.
- The routed timing of the frozen RTL, which this pass does not carry.
