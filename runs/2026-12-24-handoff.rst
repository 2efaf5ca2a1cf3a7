Hand-off views of the base revision
===================================

The hand-off rules (``flow/handoff.mk``) were first run on the routed
database of the fifth pass (RTL before the freeze) in a build folder of their
own, and then on the frozen base: its final database, GDS and chains, finished
with 0 route violations, setup -104.4 ps and hold -19.1 ps in the final
report, without the ECO stage. Both were ``make handoff-base`` with
``HANDOFF_BASE_*`` set to the database in question and three threads. On the
base the stages took about 25 minutes, one OpenROAD session at a time. The
largest session on the fifth pass used 2.7 GB.

Reference arrival
-----------------

The flow SDC gives every port delay against the register nearest the mean
clock arrival (``at_mean_arrival``). The timer takes that register's late
arrival for ``-max`` and its early arrival for ``-min``, while
``mean_clock_arrival`` is the mean of early and late. On the base at SS in
mode ``func``:

.. code-block:: text

   clock core_clk
   corner SS
   mean 421.4700
   reference g_lane[1].u_lane.wait_data_q[126]$_DFF_P_/CLK
   late 452.1300
   early 390.8100

A hand-off SDC with the mean alone would have moved every port budget by
about 31 ps at SS against the flow SDC, in the optimistic direction for input
setup and for hold. The generator therefore writes the budget plus the late
arrival for ``-max`` and the early one for ``-min``, and with that all 18
port paths of every mode and corner agree with the flow SDC within 0.02 ps
(six checks, for example ``PASS port_timing: 18 port paths ... within 0.02
ps``).

Timing model
------------

Three points were found on the fifth pass's layout and the first of them
checked again on the base:

- ``write_timing_model`` ignores the SDC's derates. On the base at SS the
  model written from the hand-off SDC without any ``set_timing_derate`` is
  byte for byte the model written with them.
- A driving cell on the clock port enters every arc. On the fifth pass at SS
  the ``BUFx2_ASAP7_75t_R`` on ``clk`` put 69 ps into the clock tree path
  (420.2 against 351.0 ps) and 69 to 78 ps into the port arcs.
- A driving cell on a data input enters that pin's setup and hold values,
  which the chip's own driver then repeats (about 6 ps on ``ev_valid``).

The models are therefore written without any port driver. Against the block,
timed with the same hand-off SDC, the base's model reads better in every port
group but two at SS (hold of ``ev_ready`` and ``scan_out``, by under 1 ps), by up to 43.0 ps (hold of ``ev_valid`` at SS) and 37.0 ps (hold
of ``ev_data`` at SS), and by 1.8 to 25.5 ps at FF. The table is in the
integration notes. The model is nominal, so its setup and hold constraints
miss the 5% OCV of the clock tree and the data path.

Not checked
-----------

- The eco1 and eco2 revisions: their final databases do not exist yet, so
  ``make handoff-eco1``, ``handoff-eco2``, ``handoff`` and the three-way
  ``make pin-order-check`` were not run. The pin check was run on the base
  abstract against the abstract of the frozen RTL's clock-tree database, with
  the committed table, and passed (297 pins).
- The hand-off views were not read by a chip flow, and the GDS was copied,
  not checked again.
- The IR drop of the frozen base (``signoff run``, check ``ir``) was not run.
- The timing models cover mode ``func`` only.
