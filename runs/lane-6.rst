lane-6: the lane rebuilt near 2:1
=================================

The lane was rebuilt from the frozen RTL (47791f9) on a new outline, grid
and synthesis, to clear the open rows of ``lane-5`` (drop 1.30%, the rtl
check's register pairing) and to bring the die from 2.35:1 to at most 2.2:1.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Item
     - ``lane-5``
     - ``lane-6``
   * - Die
     - 208.2 x 88.6 um (2.35:1)
     - 184.5 x 100.2 um (1.84:1), 18,478 um2
   * - Macro columns
     - LB0 and LB2 on the north edge
     - all six on the south edge, LB0 and LB2 on LB1 and LB3; 36 full-width
       rows above them
   * - Lane pitch at the top
     - 218.16 um
     - 194.4 um, nine pairs of the top's 10.8 um M7 strap pitch; the pins
       leave 2.16 um slots under every second strap of each supply
   * - M5 straps
     - 5.4 um pitch
     - 2.7 um pitch
   * - Synthesis
     - arrays widened by the memory passes (``base[0][0..23]``)
     - arrays mapped word by word in the canonicalize step (flow/lane/synth.tcl)
   * - Input transition
     - BUFx2 driving cell, views without one
     - views at 60 ps with ``max_transition`` 60 on every data input;
       flow and sign-off with BUFx2

The synthesis change was first checked on the synthesized netlist alone
(``signoff run ... --only rtl`` with ``files.odb`` at ``1_synth.odb``):

.. code-block:: text

   before  fail registers: 1743 of 6372 registers' next states differ from the RTL
           note: 279 registers of the RTL have no partner: u_gather.row_code[7][0], u_fast.dark_limit[0], u_config.base[1][6], ...
   after   pass registers: 6655 of 6655 registers' next states proved equal to the RTL
           pass macros: 514 of 514 macro inputs proved equal to the RTL

Cell area rose 0.93% (4,700 to 4,744 um2 of standard cells), and gatesim
passed 22 of 22 on that netlist.

lane-6a
-------

A placement and clock-tree study on ``lane-5``'s synthesized netlist with an
intermediate outline (189.2 x 97.2 um) and the new grid: after the tree and
its repair, setup +0.13 ps and hold +7.9 ps (flow estimate). Global route
finished without overflow. It was not routed further, since the outline was
then changed for the lane pitch.

lane-6b
-------

The full flow with the names fix, the final outline and abutted LB stacks,
to GDS. The detailed route stopped at 2 markers from its 7th pass to its
60th:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_line_store/g_buffer\[1\].u_lb/u_macro net:u_line_store/macro_data\[192\]
     bbox = (72.5320, 44.1600) - (72.5560, 44.2080) on Layer M4

Both sit at y = 44.16 um, the seam where LB0 stands on LB1 (and LB2 on LB3):
the top data pins of the lower macro lie too close to the upper macro's
edge. The whole sign-off run (``-D work=build/lane-6b``, not recorded) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - ``lane-5``
     - ``lane-6b``
   * - rtl
     - 1,713 of 6,393 registers differ
     - pass (the pending rows no longer match)
   * - setup, SS
     - +12.7 ps
     - +14.0 ps
   * - hold
     - +3.8 ps
     - -5.7 ps SS, -6.4 ps FF at ``scan_in[3]`` to the SI of
       ``u_nms/u_egress/u_fifo/entry[12][25]``
   * - port skew, SS
     - 31.8 ps
     - 64.2 ps, ``u_region/entry[24]`` (a chain end behind the
       ``u_region`` entry clock gate) 64 ps early
   * - drop
     - VDD 1.30%
     - VDD pass, VSS 1.51% (10.5 mV) along the row just above LB0
   * - routing
     - clean
     - 2 markers (above)
   * - power
     - 42.1 mW
     - 42.1 mW

Causes and fixes, all in the next run:

- The two markers: LB0 and LB2 now stand two rows (0.54 um) above LB1 and
  LB3.
- Hold at the chain input: the flow had repaired hold with the 60 ps input
  transition, sign-off drives the pins with BUFx2, whose faster edge arrives
  earlier. The flow now uses the BUFx2 as sign-off does; only the views state
  60 ps.
- The drop: the SRAM grid's halo of 1.0 um took the core grid off the first
  row above each macro column (0.78 um up), so its VSS rail ran about 17 um
  without a via to M5. The halo is now 0.5 um.
- The port skew: after the tree, each port register more than 25 ps from the
  mean is moved to a leaf of the same clock gate nearer the mean, or gets
  clock buffers of its own until it is within 25 ps (flow/lane/port_clocks.tcl).
  On ``lane-6b``'s database the step gave ``u_region/entry[24]`` two buffers,
  from 235.5 to 286.5 ps against a mean of 298.6 ps (placement estimate).

lane-6c
-------

``lane-6b``'s synthesized netlist with the four fixes above, through the
flow to GDS: the detailed route ended with no marker, and the post-tree step
moved 76 of 244 port registers to leaves of their own clock gate within
25 ps of the mean (placement estimate) and needed no clock buffer. The whole
sign-off run with ``--record`` (``-D work=build/lane-6c``) gives:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane-5``
     - ``lane-6c``
   * - setup, SS / hold, FF
     - +12.7 / +3.8 ps
     - +26.0 / +5.2 ps
   * - port registers, SS / FF
     - 31.8 ps
     - 29.0 / 20.1 ps from the mean
   * - clock insertion and skew, SS
     - 389.1 / 85.3 ps
     - 393.7 / 91.3 ps
   * - drop, VDD / VSS
     - 1.30% / 0.44%
     - 0.24% / 0.41%
   * - power
     - 42.1 mW
     - 42.3 mW
   * - wire
     - 201,643 um
     - 210,893 um
   * - placed cells, utilization
     - 41,625, 63.0%
     - 40,927, 62.6%

One difference from a clean build stands: ``lane-6c`` reused ``lane-6b``'s
synthesis, whose copy of the constraints (``1_synth.sdc``, which the flow
reads up to the clock tree) still gave the pins a 60 ps transition in the
flow. The committed constraints give them the BUFx2, and the repair after
the tree already read those. ``make`` from a clean checkout has not yet
rebuilt the lane, so its figures may differ slightly from these.
