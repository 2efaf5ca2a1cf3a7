Frozen RTL through the tree
===========================

The frozen RTL (commit 7c02c2c) was taken from synthesis through the tree
and into global route with the flow of the fifth pass
(``make route ROUTE_OPEN_TIMING=1``, eight threads), to see how much of its
placed timing survives the tree. The placement repeated place-closure-o
exactly:

.. code-block:: text

   Total cells:                   90737
   worst slack max 2.3
   [INFO FLW-0305] tree as built: 184 gates, gated flops from -70.9 to 20.8 ps, macros from -48.4 to -36.2 ps against the free flops
   [INFO FLW-0307] 163 delay buffers: gated flops from -19.5 to 12.2 ps, macros from -40.1 to 11.5 ps against the free flops
   worst slack max -227.14
   worst slack min -39.52
   [INFO FLW-0401] global route overflow 0
   worst slack max -242.89
   worst slack min -38.60

Setup falls from +2.3 ps at placement to -227.1 ps after the tree, and
reads -242.9 ps at global route before its repair, against -274.2 ps for
the RTL before the freeze at the same point. The worst paths end at clock
gate enables. Lane 1's ``write_banks[7]`` reaches the entry gate of order
bank 7 with its clock at 565.7 ps through the delay stages and six tree
levels, while the gate's own clock arrives at 353.9 ps, and the gate's setup
takes 92.8 ps. The data path itself is about 1.0 ns of logic and wire across
the block. The configuration's ``check_report`` reaches the instruments'
window gates (-201.6 ps) in the same way.

The gates are clocked early by design, since each drives a tree of its
own. Closing these paths needs the enables registered beside their gates,
or gates cloned down to the leaves so that less tree lies below them.

Not checked
-----------

The global route's repair had not finished when this record was written, so
its figures after repair, the detailed route and sign-off of the frozen RTL
are not known.
