Clock gates cloned and driving their registers
==============================================

The frozen RTL (commit 7c02c2c) lost its placed timing at the tree. In run
groute-f the order banks' entry gates were clocked at 353.9 ps while the
lane registers that launch their enables were clocked at 565.7 ps, so the
gate's own tree took 210 ps of the cycle (-227.1 ps after the tree). The
window gates of the configuration were short of 201.6 ps in the same way.

We tried the fix in three steps on the placement of run groute-f, each run
from the stitched database to the tree (eight threads, placement
parasitics), and read the worst paths after each.

Clones with their own trees
---------------------------

Every gate with more than 40 registers was split by location into clones
(266 clones of 108 gates). The worst enable got worse:

.. code-block:: text

   [INFO FLW-0308] 266 clones of 108 clock gates, at most 40 sinks each
   worst slack max -281.51
     4   18.89  305.71  165.47 1580.23 ^ _154260_/Y (NAND2x1_ASAP7_75t_R)
   1469.99 ^ g_order_bank[7].u_bank.u_port.g_entry[0].u_entry_gate.u_icg/CLK

The tree builder still put a root buffer and four leaf buffers below each
clone of 37 registers, and below each window gate of 17, so the gates stayed
190 ps early, while the enable now drove four clones across the array.
Clones of at most 24 registers within 30 um gave 1,129 clones and split the
window gates too, whose enable wires then cost 100 ps with ideal clocks.

Gates driving their registers directly
---------------------------------------

Only the free-running net is now given to the tree builder
(``-clk_nets``), so that every gate, an ICGx5, drives its registers with no
tree below it, and gates with more than 32 registers are cloned (452 clones
of 108 gates). The gate's clock pin then arrives at leaf depth less its own
delay, and the delay stages in front of early branches fell from 163 to 69,
since the gated branches are no longer deep:

.. code-block:: text

   [INFO FLW-0307] 69 delay buffers: gated flops from -19.6 to 72.3 ps, macros from -40.1 to 11.6 ps against the free flops
   worst slack max -189.14

A gate is still clocked its own delay (60 to 130 ps) before its registers.
Two moves take that from the registers that have slack for it. Gates whose
registers are late against the free ones move one buffer level up the tree
where their enable has slack, and registers that launch a failing enable
move up to three levels where their own inputs have slack:

.. code-block:: text

   [INFO FLW-0309] 6 late gates and 7 of 15 enable launchers moved up the tree: gated flops from -25.4 to 68.2 ps
   worst slack max -152.54

Setup after the tree was repaired only when it missed by less than a tenth
of the period. That left the enable paths with the cells that placement had
sized for ideal clocks, such as an INVx1 at 151 ps. Repair now runs however
far setup misses.

Run groute-g
------------

The flow with these changes ran from the floorplan (now fixed at the frozen
outline, with the spare room beside the journal match) to global route on
the frozen RTL. Its first global route stopped in the slew repair on routed
parasitics, on a net that the repair had just made:

.. code-block:: text

   [ERROR GRT-0183] Net net33019: heap underflow during 3D maze routing.

Slews, loads and hold are now repaired on placement parasitics with the
global route kept incremental, as hold already was, and setup on the global
route's parasitics. The second run:

.. code-block:: text

   [INFO FLW-0308] 452 clones of 108 clock gates, at most 32 sinks each
   [INFO FLW-0307] 63 delay buffers: gated flops from -20.5 to 62.2 ps, macros from -38.9 to 17.9 ps against the free flops
   [INFO FLW-0309] 7 late gates and 9 of 22 enable launchers moved up the tree: gated flops from -28.1 to 57.8 ps, macros from -46.5 to 10.3 ps against the free flops
   worst slack max -155.34          (after the tree)
   worst slack max 4.27             (after setup repair, 358 endpoints, 197 cells resized)
   worst slack min -145.49
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0401] global route overflow 0
   worst slack max -43.43           (global route, before its repair)
   worst slack min -111.10
   [INFO RSZ-0051] Resized 126 instances: 27 up, 0 up match, 0 down, 99 VT
   [INFO RSZ-0038] Inserted 208 buffers in 118 nets.
   [INFO RSZ-0032] Inserted 11166 hold buffers.
   [INFO FLW-0402] global route: overflow 0, setup -20.8 ps, hold 2.3 ps
   Design area 35749 um^2 52% utilization.

========================== ============= ============= ==============
Point                      groute-f      groute-g      change
========================== ============= ============= ==============
setup after the tree       -227.1 ps     -155.3 ps     +71.8 ps
setup after tree repair    not repaired  +4.3 ps
setup at global route      -242.9 ps     -20.8 ps      +222.1 ps
TNS at global route        not counted   -0.04 ns
hold at global route       -38.6 ps      +2.3 ps       +40.9 ps
delay buffers in the tree  163           63
clock gates                184           636
========================== ============= ============= ==============

The three setup misses left at global route are the inputs of level banks 1
and 3 (``written_index_q`` to the macro), whose clocks lead the registers by
about 25 ps for the SRAMs' input hold.

Hold cost 11,166 buffers. After the tree 852 endpoints missed hold with the
scan enable free, 572 of them at scan inputs, and the tree stage's repair
stopped after 65 buffers with RSZ-0064. The worst was a scan path from
``check_report[33]``, which had moved up two levels as an enable launcher,
to a window register behind a late gate (226 ps of skew). The moves up the
tree weigh only the setup slack at the moved register's own input, not the
hold of the paths that it launches, and the gates' own delay leaves gated
registers up to 58 ps late. Both are the next things to correct in the tree.
