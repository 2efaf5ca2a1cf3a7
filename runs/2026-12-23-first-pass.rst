First pass from placement to GDS
================================

The pass carries the placed database of run place-lanes2-c (RTL of commit
2e3e153, worst setup slack -678.5 ps after placement) through scan
stitching, the clock tree, global and detailed routing and the GDS, with setup
open (``make final ROUTE_OPEN_TIMING=1``, eight threads). Its purpose is to
run every later stage and check on this design, so that every miss is known.
Timing is read at SS and FF with 5% OCV and the specification's uncertainty,
on placement or global-route parasitics as named.

SRAM clock pins
---------------

The tree is built for the registers only, and each SRAM clock pin is hung on
it afterwards. Three ways of doing that were run on the same stitched
database:

============================================== ================= ================= ==================
SRAM clock pin                                 Latest SRAM (SS)  Worst setup (ps)  Worst hold (ps)
============================================== ================= ================= ==================
joined to the branch of the nearest leaf       820 ps            -757.9            -316.5
own BUFx12 placed on the pin                   580 ps            -727.3            -133.1
own BUFx12 beside the pin, moved with the      483 ps            -772.2            -154.1
gated branches to the net of matching arrival
============================================== ================= ================= ==================

Joined directly, the SRAM pin loaded a branch net that reached 185 um across
the core. A buffer placed on the pin lies inside the macro and was legalized
to the core edge 80 um away. The last version places the buffer in the pin
channel and lets the balancing pass that already moves the clock gates choose
its driving net, aiming 25 ps ahead of the free-running flops for the SRAM
input hold. It leaves the SRAMs from -25.8 to +95.5 ps against the mean of
the free-running flops:

.. code-block:: text

   [INFO FLW-0304] pass 2: 79 gates, gated flops from -59.2 to 19.6 ps, macros from -25.8 to 95.5 ps against the free flops (aimed at -25), 7 buffers removed

The project's clock report on that tree (placement parasitics):

======= ============ ============ ============ ======== ===========
Corner  Free flops   Gated flops  SRAM pins    Skew     Insertion
======= ============ ============ ============ ======== ===========
SS      368 to 463   335 to 427   368 to 483   148.0    483.3
FF      232 to 302   210 to 271   231 to 317   106.9    316.7
======= ============ ============ ============ ======== ===========

Both corners fail the team's 60 ps skew limit, and SS fails the 450 ps
insertion limit. The latest pin is the SRAM of order bank 0 at the west end,
whose nearest leaf is 88 um away.

Global route
------------

.. code-block:: text

   [INFO FLW-0401] global route overflow 0
   [INFO RSZ-0038] Inserted 1211 buffers in 705 nets.
   [INFO RSZ-0032] Inserted 8478 hold buffers.
   [INFO FLW-0402] global route: overflow 0, setup -1152.9 ps, hold -375.8 ps
   Design area 37704 um^2 54% utilization.

Global routing has no overflow. The first run repaired hold on global-route
parasitics, and every hold buffer reran the global router on its nets. It had
not ended after 40 minutes and was stopped. Hold is now repaired on placement
parasitics inside an incremental global route (8,478 buffers, +10 ps there),
which took minutes.

Read on global-route parasitics, hold is -375.8 ps at SS. The worst paths are
shift paths (``QN`` to ``SI``) inside journal bank 3's port, whose capturing
flops sit behind a gated branch with two tree buffers of 197 and 300 ps,
against about 40 ps each on placement parasitics. On placement parasitics the
300 ps buffer drives 10.6 fF over a box of 10 um, so the global router must
have taken its net far out of that box. The tree is routed on M5 and M6 only,
and near the SRAMs M5 also carries their supply straps. A detour for want of
M5 and M6 tracks is the likely cause, but it was not confirmed. The next run
should let the tree use more layers and read the clock arrivals on
global-route parasitics before the hold repair.

Detailed route
--------------

Detailed routing ran on eight threads for about 105 minutes (the first
iteration took 14 minutes in 20 GB) and was stopped after 19 iterations,
before the end of the pass, so no final database, GDS or sign-off run came of
it:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 64107.
   ...
   [INFO DRT-0199]   Number of violations = 382.
   [INFO DRT-0199]   Number of violations = 786.
   [INFO DRT-0199]   Number of violations = 392.
   Viol/Layer          M2     M3     M5     M6
   EOL                  1      0      0      0
   Metal Spacing        0      3      4      4
   Rect Only            0      0    372      3
   Short                2      0      0      0

Other classes fell from tens of thousands to a few, and the count stalled at
370 to 440 ``Rect Only`` markers on M5, which every iteration left in place.
The technology LEF makes M5 rectangle-only. The clock tree is the only routing
confined to M5 and M6, and its trunk nets carry a rule of double width and
spacing, so the non-rectangular shapes are probably the wide trunk wires where
they turn or meet a via. That was not confirmed, because the router's marker
file is written only at the end.

Figures
-------

============================================ =================
Figure                                       First pass
============================================ =================
cell area after global route                 37,704 um2, 54%
setup after global route                     -1,152.9 ps
hold after global route                      -375.8 ps
global route overflow                        0
routing violations after 19 iterations       392
============================================ =================

Next run
--------

- Route the tree on more layers than M5 and M6, and give the trunk rule only
  on layers without the rectangle-only rule, or none, then judge the markers
  after two iterations.
- Read the clock arrivals on global-route parasitics, and repair hold there
  in one step after the incremental route.
- Start from a placement with timing close enough for repair: the first pass
  shows that the stages run, and its timing figures belong to the older RTL.

Not run: final database, extraction, GDS, power, IR drop, DRC, LVS and the
whole ``signoff run``.
