Integration notes
=================

Hirson-KPD is delivered as one hard block, ``kpd_top``, with eight
instances of the hardened lane ``kpd_lane`` inside. You integrate it as a
macro with its own GDS, LEF, Liberty and netlist. This note covers what you
must provide around it.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/lane``
and ``build/handoff/top``. The SPEF is the one that the flow extracts from
the final layout with the kit's single set of RC rules.

.. list-table::
   :header-rows: 1

   * - View
     - Lane
     - Top
   * - GDS
     - ``kpd_lane.gds``
     - ``kpd_top.gds``, with the lane GDS merged
   * - LEF
     - ``kpd_lane.lef``
     - ``kpd_top.lef``
   * - Liberty
     - ``kpd_lane_{slow,typical,fast}.lib``
     - ``kpd_top_{slow,typical,fast}.lib``
   * - netlist
     - ``kpd_lane.v``
     - ``kpd_top.v``
   * - SPEF
     - ``kpd_lane.spef``
     - ``kpd_top.spef``
   * - SDC
     - ``kpd_lane.sdc``
     - ``kpd_top.sdc``

Each Liberty view is written in a tool session that loads its own corner
only, from the constraints without a driving cell on the clock port, so the
fast view keeps its own clock-to-output times.

The lane's views are written at a 60 ps input transition, and every data
input pin of the lane's views carries ``max_transition : 60``, so a parent's
repair holds each lane input to the transition that the views were timed at.
The clock pin is held by the clock slew limit instead.

Clocks and resets
-----------------

``clk`` must run at 1.0 GHz and ``pclk`` at 200 MHz or slower. The two are
asynchronous. Both resets are active low and may be asserted
asynchronously. ``rst_n`` must stay low for at least 4 ns and ``presetn``
for at least 10 ns. After ``rst_n`` rises, allow 18 ``clk`` cycles before the
core takes traffic, and note that every camera is out of step until its next
left-stripe start of image.

Ports and budgets
-----------------

``clk`` enters on the south edge at the centre channel beside the pixel
pins, and the record pins leave north at the centre channel. APB, ``pclk``
and scan pins are on the west edge. The top's budgets count from the mean
clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``s_axis_*``
     - 0.0, 0.4 ns
     - 0.0, 0.4 ns
   * - ``m_axis_*``
     - 0.0, 0.5 ns
     - 0.0, 0.5 ns
   * - ``apb_*``
     - 0.0, 2.0 ns (``pclk``)
     - 0.0, 2.0 ns (``pclk``)
   * - ``scan_*`` (shift mode)
     - 0.0, 4.0 ns
     - 0.0, 4.0 ns

In func mode the scan inputs and outputs are not timed: ``scan_en`` low
selects the functional data at every scan flop, so the chain ports change
nothing there (``constraints/kpd_top.sdc``).

Drive every input from a cell no stronger than ``BUFx2_ASAP7_75t_R`` and
load every output with at most 10 fF.

Power
-----

The block's grid reaches M9. Feed ``VDD`` and ``VSS`` from bumps at a 50 um
pitch on the M9 straps, ``VSS`` at (24.2 + 50 i, 25 + 50 j) um and ``VDD``
at (49.2 + 50 i, 50 + 50 j) um from the die's lower left corner, each bump a
16 um pad on its strap. M9 straps of 1.7 um run north-south every 10 um for
each supply and M8 straps of 1.7 um east-west every 5.4 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power of one lane on the workload
     - 42.4 mW
     - ``lane-7`` sign-off
   * - power of the block on the workload
     - 351.4 mW
     - ``top-17`` sign-off
   * - static drop inside a lane
     - 0.38% (share 1.0%)
     - ``lane-7`` sign-off
   * - static drop of the top grid
     - 2.09% on VDD, 2.57% on VSS (share 2.0%, not met)
     - ``top-17`` sign-off

Every power and drop figure is an estimate, because the SRAM macros have
only a typical view. The drop limits take 1.5 mW for each 256x64 and 3 mW
for each 256x128 macro. Sign-off draws each lane's current from its M6 pins at
the lane's centre line, so the top places a pair of M7 straps there.

Test
----

The block has nine scan chains on ``scan_in[8:0]`` and ``scan_out[8:0]``.
Chains 0 to 7 run through the top's core flops and lanes 0 to 7, and chain 8
holds the ``pclk`` flops. Hold ``scan_mode`` high during test. ``scan_en``
selects shift. Shift runs at 100 MHz on both clocks. The scan flops of the
kit have an inverting output, so a chain inverts every bit at each flop.
