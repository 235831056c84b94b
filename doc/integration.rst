Integration notes
=================

Hirson-KPD is delivered as one hard block, ``kpd_top``, with eight
instances of the hardened lane ``kpd_lane`` inside. You integrate it as a
macro with its own GDS, LEF, Liberty, netlist and constraints. Both levels
are handed over twice, as signed off and after the arc-length ECO, so you
can compare the two. The pair after the ECO is the one to integrate.

Hand-off views
--------------

``make handoff`` writes the views of both levels before the ECO into
``build/handoff/lane`` and ``build/handoff/top``, and ``make handoff-eco``
writes those after it into ``build/handoff/lane-eco`` and
``build/handoff/top-eco``. Each folder holds the same set of files, named
after the level's module.

.. list-table::
   :header-rows: 1

   * - View
     - Lane
     - Top
     - How it is written
   * - database
     - ``kpd_lane.odb``
     - ``kpd_top.odb``
     - the final OpenROAD database of the routed level
   * - GDS
     - ``kpd_lane.gds``
     - ``kpd_top.gds``
     - streamed out by the flow, for the top with the lane GDS of the same
       pair merged in
   * - LEF
     - ``kpd_lane.lef``
     - ``kpd_top.lef``
     - an abstract of the routed level, with the metal of every occupied
       layer turned into obstructions
   * - Liberty
     - ``kpd_lane_{slow,typical,fast}.lib``
     - ``kpd_top_{slow,typical,fast}.lib``
     - a timing model at the kit's SS, TT and FF corners, from the final
       layout and its extracted parasitics with the clock tree propagated
   * - netlist
     - ``kpd_lane.v``
     - ``kpd_top.v``
     - the flow's final Verilog netlist, in which the top holds the lanes as
       instances of ``kpd_lane``
   * - SPEF
     - ``kpd_lane.spef``
     - ``kpd_top.spef``
     - extracted by the flow from the final layout with the kit's single set
       of RC rules
   * - SDC
     - ``kpd_lane_{func,shift}.sdc``
     - ``kpd_top_{func,shift}.sdc``
     - the project's constraints, written flat for each mode

Each Liberty view is written in a tool session that loads its own corner
only, and from the constraints without a driving cell on the clock port,
so the fast view keeps its own clock-to-output times. The lane's views add
the lane's own timing derates to the setup and hold constraints of every
input, because the timing model leaves them out and the parent derates only
its delay arcs. Every data input pin of the lane's views carries
``max_transition : 60``, so the repair at the top holds each lane input to
the transition that the views were timed at. The clock pin is held by the
clock slew limit instead.

The lane's views time its clock pin at the transition that the top's lane
clock buffers deliver there (20 ps at SS, 14.5 ps at TT, 12 ps at FF), since
the timing model's clock arcs have no input-transition axis. The fast views
of both levels give each clocked output its earliest arrival, and the slow
and typical views its latest. Time hold with the fast view and setup with
the slow view: setup at FF read from the fast view is optimistic by up to
16 ps at the lane's outputs and 52 ps at the top's.

The project's own SDC files (``constraints/``) take their mode from the
sign-off environment and place the port delays through a helper of the
sign-off tool, so they do not read on their own. The hand-off SDC of each
mode is written from them by ``write_sdc`` in a session that loads the final
layout, its parasitics and the SS libraries. The port delays in it count
from a named reference register (``-reference_pin``), the one nearest the
level's mean clock arrival at SS. Every file is then read back against the
hand-off netlist in a fresh OpenSTA session. The read-back fails on a name
that does not match, on a constraint that does not come out unchanged when
written again, on a missing clock or period, on a port without its minimum
and maximum delay, and on test controls that are not held at the mode's
value (``flow/handoff/``).

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Layer
   * - lane
     - north (the long edge)
     - every signal pin: ``cfg_`` and ``scan_`` over the west region,
       ``pix_`` over the middle, ``kp_`` over the east region
     - M5
   * - lane
     - whole area
     - ``VDD`` and ``VSS`` straps
     - M6
   * - top
     - south, at the centre channel
     - ``s_axis_*``, ``clk``, ``rst_n``
     - M5
   * - top
     - north, at the centre channel
     - ``m_axis_*``
     - M5
   * - top
     - west
     - ``apb_*``, ``pclk``, ``presetn``, ``scan_*``
     - M4 and M6
   * - top
     - whole area
     - ``VDD`` and ``VSS`` straps
     - M9

The lane routes its signals on M2 to M6. The top routes to M7 and uses M8
and M9 for its grid only. Inside a lane the top crosses on M7 alone.

Lane port budgets
-----------------

One set of budgets serves the lane in all eight positions. Every lane input
goes to a register near its pin and every output comes from one, and the
top drives and receives each pin from its own register.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - input delay, every input but ``clk`` (min, max)
     - 0.0, 0.5 ns from the mean clock arrival
   * - output delay, every output (min, max)
     - 0.0, 0.5 ns from the mean clock arrival
   * - input transition at a data pin
     - at most 60 ps at SS and FF
   * - driver and load in the lane's own sign-off
     - ``BUFx2_ASAP7_75t_R``, 10 fF

The top presents each lane clock pin early by the lane's insertion delay,
which the lane's views carry (about 400 ps at SS), so lane and band
registers share one mean arrival.

Top ports and budgets
---------------------

The top's budgets count from the mean clock arrival at the block's own
registers. Timed flat, with the lanes' registers in the mean, the budgets
count from a reference register 16.5 ps earlier at FF on the release run's
top (``top-21``; the means differ by 13.8 ps). The top's port hold stage,
in two passes, buffers each register input that the core clock's inputs
reach with less than 22.8 ps of hold at FF on the top's own timing, where
a branch of its path has 20 ps of setup to spare at SS; 15 inputs keep
19.2 to 22.7 ps, with no such branch. The block then meets hold flat
(``top-21`` with the release run's lane: +2.3 ps at FF).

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

In func mode the scan inputs and outputs are not timed. ``scan_en`` low
selects the functional data at every scan flop, so the chain ports change
nothing there. ``rst_n`` and ``presetn`` carry a bound of one period of
their clock instead of an input delay.

Drive every input from a cell no stronger than ``BUFx2_ASAP7_75t_R`` and
load every output with at most 10 fF.

Clocks and resets
-----------------

``clk`` must run at 1.0 GHz and ``pclk`` at 200 MHz or slower. The two are
asynchronous. Both resets are active low and may be asserted
asynchronously, also while their clock is stopped. ``rst_n`` must stay low
for at least 4 ns and ``presetn`` for at least 10 ns. After ``rst_n`` rises,
allow 18 ``clk`` cycles before the core takes stream traffic, and 3 ``pclk``
cycles more before the first APB access. Every camera is out of step until
its next left-stripe start of image.

Power
-----

The block's grid reaches M9. Feed ``VDD`` and ``VSS`` from bumps at a 50 um
pitch on the M9 straps, ``VSS`` at (24.2 + 50 i, 25 + 50 j) um and ``VDD``
at (49.2 + 50 i, 50 + 50 j) um from the die's lower left corner, each bump a
16 um pad on its strap. M9 straps of 1.7 um run north-south every 10 um for
each supply and M8 straps of 1.7 um east-west every 5.4 um. In the band the
rails join M7 at every M7 strap with no lane pin within 1.5 um, 63 columns
for ``VSS`` and 51 for ``VDD``.

The static drop limit of 3% per rail is shared between the levels, because
their drops add: 1.0% inside a lane and 2.0% in the top's grid. The drop
limits take 1.5 mW for each 256x64 and 3 mW for each 256x128 macro.
Sign-off draws each lane's current from its M6 pins at the lane's centre
line, so the top places a pair of M7 straps there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power of one lane on the workload
     - 42.4 mW (42.4 mW after the ECO)
     - ``lane-7`` and ``lane-eco`` sign-off
   * - power of the block on the workload
     - 351.4 mW
     - ``top-17`` sign-off
   * - power of the block on the workload, new top
     - 351.5 mW
     - ``top-18-fix`` sign-off
   * - power of the block on the workload, signed-off top
     - 351.7 mW (351.8 mW on the ECO lane)
     - ``top-19e`` and ``top-eco`` sign-off
   * - power of the block on the workload, release run's top
     - 351.9 mW (352.0 mW on the ECO lane)
     - ``top-21`` and ``top-eco`` sign-off
   * - static drop inside a lane (share 1.0%)
     - 0.38% (0.38% after the ECO)
     - ``lane-7`` and ``lane-eco`` sign-off
   * - static drop of the top grid (share 2.0%)
     - 2.09% on VDD, 2.57% on VSS (not met)
     - ``top-17`` sign-off
   * - the same with the band joined at every free strap
     - 1.84% on VDD, 2.47% on VSS (VSS not met)
     - ``top-17``'s layout with the new joins
   * - static drop of the top grid, new top
     - 1.83% on VDD, 1.76% on VSS (met), 2.21% with the lane
     - ``top-18-fix`` sign-off
   * - static drop of the top grid, signed-off top
     - 1.83% on VDD, 1.76% on VSS (met), 2.21% with the lane
     - ``top-19e`` sign-off
   * - static drop of the top grid, release run's top
     - 1.86% on VDD, 1.76% on VSS (met), 2.24% with the lane
     - ``top-21`` sign-off, ``scripts/targets.py``
   * - both levels together (limit 3%)
     - 2.95%
     - ``lane-7`` and ``top-17``

The SRAM macros have only a typical Liberty view. Every power and drop
figure above is therefore an estimate, and so is any setup or hold slack on
a path through a macro, whose arcs carry a 10% derate at SS and FF in place
of corner data.

Test
----

The block has nine scan chains on ``scan_in[8:0]`` and ``scan_out[8:0]``.
Chains 0 to 7 run through the top's core flops and lanes 0 to 7, and chain 8
holds the ``pclk`` flops. Hold ``scan_mode`` high during test. ``scan_en``
selects shift. Shift runs at 100 MHz on both clocks. The scan flops of the
kit have an inverting output, so a chain inverts every bit at each flop.

The arc-length ECO
------------------

The ECO makes the FAST arc length selectable per region, nine or twelve,
from bit 104 of the region table entry. Software sees the change only in
that bit, which the interface document describes. Nothing changes at the
pins of either level.

The ECO lane is the signed-off lane with the changed cones added in place.
Its outline, ports, pin positions and order, macros and clock tree are those
of the lane before the ECO, which sign-off checks against the start. Its
LEF is the same as before, and its Liberty views differ only in timing
values, pin capacitances and area. The top on the ECO lane keeps its own
layout and is timed again on the ECO lane's views, with only what fails
repaired. You can therefore replace the views of both levels without
changing the floorplan or the power plan around the block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - changed lane instances (limit 3%)
     -
     - 230 of 41,524, 0.55%
   * - lane setup slack at SS, hold slack at FF
     - +14.2 ps, +4.0 ps
     - +15.2 ps, +9.2 ps
   * - lane clock insertion delay at SS
     - 400.7 ps
     - 401.4 ps
   * - setup and hold slack of the top (``top-21``; on the ECO lane the
       stage found nothing failing and kept the top unchanged)
     - setup +3.3 ps at SS, hold +8.1 ps at FF (sign-off of ``top-21``)
     - setup +3.3 ps at SS, hold +8.6 ps at FF (sign-off of ``top-eco``
       on ``top-21``)
   * - flat timing of lane and top together
     - setup +11.7 ps at SS, hold +2.3 ps at FF (``top-21`` with the
       release run's lane)
     - setup +11.0 ps at SS, hold +3.1 ps at FF (``top-eco`` on
       ``top-21`` with ``lane-eco``)
