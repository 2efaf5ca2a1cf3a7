Bushtit-SBR integration notes
=============================

``sbr`` is a flat hard block, one per market-data channel, with eight on the
chip. Its long edges face the neighbouring channels' reconcilers. The decoder
drives the event bus on the west edge, the trigger engine takes the update bus
on the east edge, and clock, reset and scan enter on the south edge. Beat
layouts and the transfer rules are given in *Bushtit-SBR interface*. Floorplan,
clocking and the derivations behind the numbers below are in *Bushtit-SBR
block specification*.

Ports and edges
---------------

============== ===== ===== ====== ======================================================
Port           Dir   Width Edge   Driven from or taken by
============== ===== ===== ====== ======================================================
ev_valid       in    1     west   skid and ready logic at the west edge
ev_ready       out   1     west   register at the west edge
ev_data        in    128   west   skid register at the west edge
upd_valid      out   1     east   output FIFO head register
upd_ready      in    1     east   FIFO pop logic at the east edge
upd_data       out   128   east   output FIFO head register
clk            in    1     south  clock tree root
rst_n          in    1     south  reset register at the south edge, and the ``ev_ready`` register
scan_en        in    1     south  scan flops and the test enable of every clock gate
scan_in        in    16    south  first flop of each chain
scan_out       out   16    south  last flop of each chain, held at 0 until the chains are stitched
============== ===== ===== ====== ======================================================

Signal pins are on M4 on the west and east edges and on M5 on the south
edge. On the west and east edges the valid and ready pins sit in the middle of
their bus, and the update pins stop below the occupancy map at the north end of
the east edge. Signals inside the block use M1 to M7. M8 and M9 carry power,
so the chip can route over the block only on M8 and above where its own grid
leaves room.

Timing at the ports
-------------------

All ports are synchronous to ``clk``. The budgets below are the delays outside
the block, taken from the rising edge of ``clk`` at the block's pin, and the
block is to meet them at every corner with 5% OCV. Placed timing of the
block is not yet met.

============================ ============= =============== ===============
Ports                        Outside (max) Inside, func    Inside, shift
============================ ============= =============== ===============
``ev_valid``, ``ev_data``    500 ps in     578 ps          9,467 ps
``ev_ready``                 500 ps out    578 ps          9,467 ps
``upd_ready``                445 ps in     633 ps          9,522 ps
``upd_valid``, ``upd_data``  445 ps out    633 ps          9,522 ps
``rst_n``, ``scan_*``        610 ps        468 ps          9,357 ps
============================ ============= =============== ===============

The inside figures are the period less the outside delay and the setup
uncertainty of 33 ps. The minimum delay outside is 0 for every port, so hold
at the ports is met inside the block. Inputs are timed with a ``BUFx2_ASAP7_75t_R``
driver and outputs with a 5 fF load. A larger load or a weaker driver must be
agreed with the block team, because the ports are signed off with these.

Every event and update pin reaches a register within the block's own edge
region, and no path runs from an input pin to an output pin. In particular
``upd_ready`` never reaches ``ev_ready`` through logic.

Clock and reset
---------------

The chip delivers one clock on ``clk``: ``core_clk`` at 900 MHz (1.111 ns) in
function and ``scan_clk`` at 100 MHz (10 ns) in scan shift. The block has no
asynchronous input and no clock of its own, so there is no crossing to
constrain. The clock tree is balanced inside the block from the south pin. The
chip must treat the block's clock pin as a sink and balance to the latency
that the timing model reports.

``rst_n`` is active low and synchronous. It must be driven from a register in
the ``clk`` domain and stay low for at least 16 cycles. The block registers it
at the south edge, so the internal reset acts two edges after the pin. Within
those edges ``upd_valid`` can stay 1 for up to three cycles, and the trigger
engine must ignore any beat taken then. ``ev_ready`` is cleared straight from
the pin, so the decoder never has a beat taken while the block is in reset.
After release the block clears its SRAMs (the init sweep, 256 cycles) and
raises ``ev_ready`` at most 272 cycles after the first edge at which ``rst_n``
is sampled high. A reset in mid-traffic drops every beat in flight and in the
output FIFO.

Flow control seen by the neighbours
-----------------------------------

- The decoder sees a registered ``ev_ready``. It may hold ``ev_valid`` high in
  every cycle and may change ``ev_data`` in any cycle. A beat is taken at an
  edge with ``ev_valid``, ``ev_ready`` and ``rst_n`` all at 1.
- ``ev_ready`` drops for holds inside the block: order or journal bank
  contention, a full posted-write buffer, a short freeze at the level stage,
  a journal bank waiting for its guaranteed sweep and a configuration beat,
  which holds the ingress until it has been applied. After a hold the block
  takes no new beat until the beats already taken have issued.
- ``ev_ready`` also drops for one cycle ahead of a TIMEOUT beat, unless the
  decoder leaves an idle cycle for it. The beat then enters the pipeline in
  place of an event, and no event that has been taken waits for it.
- The block has two fill lanes and takes fill beats one every second cycle.
  ``ev_ready`` is low in the cycle after a fill beat is taken.
- ``ev_ready`` also drops when the output credits run out. The output FIFO has
  16 beats, and a credit comes back 13 cycles after it was taken when the
  trigger engine keeps ``upd_ready`` at 1. The block then takes one event per
  cycle. When the trigger engine stalls, the block stops taking events a few
  cycles later, once all 16 credits are out, and at most 16 beats wait in the
  FIFO.
- The trigger engine sees ``upd_valid`` and ``upd_data`` from registers. Once
  ``upd_valid`` is 1, both hold until the beat is taken.
- Every taken event gives one update beat, in order, and the rollback
  sequencer adds TIMEOUT beats between them. The latency from a taken event to
  its update beat is 9 cycles without contention and with ``upd_ready`` at 1,
  within the trigger engine's budget of 11.

Scan
----

Every flop is a scan flop (SDFH) in one of 16 chains, from ``scan_in[i]`` to
``scan_out[i]``, shifted on ``scan_clk`` at 100 MHz with ``scan_en`` at 1. The
clock gates pass the clock while ``scan_en`` is 1. Chains are stitched by
location in the back-end scripts. The chain lengths and the order of flops are
handed over with the netlist. Until the chains are stitched ``scan_out`` reads
0.

Power
-----

The block's supply pins are on M9, on its own M8 and M9 mesh. The chip grid
must connect to them on M9 over the whole block. The block is signed off for a
static IR drop of at most 3% per rail measured from its M9 pins. The drop in
the chip grid up to those pins adds to it, so the chip must budget its own grid
within its share of the supply tolerance. The IR analysis takes 5 mW per
``fakeram_256x128``, 3 mW per ``fakeram_256x64`` and 2 mW for the register
file, 78 mW for the 21 macros, together with the switching activity of the
testbench's workload run for the cells.

Hand-off views
--------------

Base and ECO revisions are handed over with the same views, with our own pin
order.

============ ============================================= ==================
View         Content                                       State
============ ============================================= ==================
GDS          layout of the block                           not yet produced
LEF          abstract with pins, blockages and M9 supply   not yet produced
Liberty      timing model of the ports                     not yet produced
Netlist      Verilog after ECOs, with scan chains          not yet produced
SPEF         parasitics of the routed block                not yet produced
SDC          constraints of the modes ``func`` and         written
             ``shift``
============ ============================================= ==================

The views will be built by ``make`` from the signed-off database, and that
target is not yet written. None of the layout views exists yet, because the
block has not been routed.

Estimates
---------

These figures are estimates and will change:

- the macro powers used for IR analysis;
- every timing figure that involves an SRAM or the register file, because
  the kit's models of them are typical-only (the constraints carry twice the
  cell derate on them);
- the cell count, 90,303 cells after synthesis against the planned 50,000.
  The outline is fixed from the synthesis of the frozen RTL (commit 7c02c2c,
  run place-closure-o): core 523.5 x 131.8 um (68,973 um2), die
  527.8 x 136.1 um (71,822 um2).
