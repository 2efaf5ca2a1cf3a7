First synthesis and the fill-lane count
=======================================

The complete RTL was synthesized by the ORFS Yosys script at the slow corner
(``CORNER = WC``), with LVT, RVT and SLVT cells, ``SYNTH_ARGS = -noabc``, an
empty adder map and ``DFFHQx4`` barred, so that every flop maps to
``DFFHQNx1`` and can be swapped for its scan twin.

Synthesis took 7 min 21 s. From the tool's ``synth_stat.txt``:

.. code-block:: text

   4 lanes   112140 3.35E+04 cells   16754 DFFHQNx1_ASAP7_75t_L   96 ICGx1_ASAP7_75t_R
   2 lanes    93943 3.1E+04 cells    13085 DFFHQNx1_ASAP7_75t_L   66 ICGx1_ASAP7_75t_R

About 11% of either count is buffers left by ABC. The cell area is 13,957 um2
with four lanes against the plan's 5,000 to 7,000 um2, and the core at 46%
utilization over cells and macros comes out at about 542 x 136 um.

Diagnosis
---------

The block is register-heavy. Before the first cuts the flops were spread as
follows: order and journal bank ports 7,100, lanes 2,080, output FIFO 2,176,
configuration 1,050 (window registers and per-instrument order counts), level
bank ports 1,820, pipeline slots 1,220, level update 460 and the skid 384. The
bank ports carry whole 128-bit sets in their posted-write buffers and return
registers, which the two-cycle forwarding rule needs.

Decision
--------

* Two fill lanes come nearest the planned 50,000 instances, so
  ``FILL_LANES = 2``. Fill beats are then taken one every second cycle, which
  still meets the fill-rate goal of 0.5 fills per cycle per lane.
* The write-data and second return registers of the order and journal bank
  ports were removed (2,560 flops), because the oldest posted write can drive
  the macro's write data and a frozen event can keep its sets in its lane.
* Neither count is near the 50,000 estimate. The sign-off ceiling of the
  locked limits is 100,000 logic cells, which both counts meet.

Not checked in this run: timing, which follows at placement.
