Scan stitching and the first clock tree
=======================================

Both runs read a placed database of this pass (13,982 scan flops, 74 clock
gates, worst setup -812.6 ps at placement) with four threads.

Scan stitching
--------------

The first stitched netlist failed the scan shift check on 15 of 16 chains,
although every chain shifted correctly up to its last flop. Synthesis had tied
the sixteen ``scan_out`` ports to one net of a tie cell that also drives an
address pin of the occupancy register file, so the chains shared one port net.
Every ``scan_out`` port now gets its own net and buffer.

.. code-block:: text

   [INFO FLW-0203] 13982 scan flops and 74 clock gates have SE on scan_en
   [INFO FLW-0207] 2292 flops are cleared by reset, 2292 of them stay known
   [INFO FLW-0209] 16 chains, 873 to 875 flops, 41850 um of scan wire by Manhattan distance

================================ ================ ================
Check on the stitched netlist     Before the fix   After the fix
================================ ================ ================
scan shift, 16 chains            FAIL (15)        PASS
four-state check after reset     not run          PASS
================================ ================ ================

In the four-state check ``ev_ready`` rose 259 cycles after reset. Chains end on
flops that reset clears and that stay known after reset.

Clock tree
----------

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_regs" for registers has 6607 sinks.
   [INFO FLW-0304] pass 2: 74 gates, gated flops from -28.7 to 23.8 ps against the free flops, 4 buffers removed
   worst slack max -1752.47
   [INFO RSZ-0032] Inserted 13091 hold buffers.
   worst slack min -62.36

The -1,752 ps setup figure is not a functional path. The stage lifted the
``scan_en`` case analysis for the whole repair, and ``scan_en`` reached the SE
pins through a serial chain of about sixty wire buffers that placement's
``repair_design`` had built (2.0 ns). Hold needed 13,091 buffers because the
flop arrivals spread over 100 ps, and the SRAM clock pins came 40 ps after the
registers that feed them. Skew at SS was 130.5 ps and insertion delay 477 ps.

Settings of the tree builder, clock tree only, at SS:

==================================================== =========== ============
Settings                                             Spread (ps) Tree buffers
==================================================== =========== ============
stock, obstruction aware                             115         2032
``-no_obstruction_aware``                            83          2022
``-no_obstruction_aware``, clusters 20 and 20 um     143         1485
``-no_obstruction_aware``, BUFx12 only               92          1816
==================================================== =========== ============

The next run will build the tree with ``-no_obstruction_aware``, hang each SRAM
clock pin one buffer ahead of its registers, judge setup with ``scan_en`` held
at 0 and lift it only for hold repair. That run has not been made.

Not run on this design: global and detailed routing, GDS, power and IR drop.
