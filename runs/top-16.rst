top-16: the grid on the lanes' centre lines and a 43-row band
=============================================================

``top-16`` is the top on ``lane-6c``'s views with the new grid and band
(design review cases 18 and 19), from the floorplan to detailed routing.

Grid
----

Sign-off feeds each lane's current into its M6 pins at the lane's centre
line, and ``top-14e`` dropped 9.14% on VDD and 7.72% on VSS from there to
the bumps. Candidate grids were first compared in a reduced model outside
the repository (the eight lane abstracts, the top straps above M6, the bump
list and sign-off's layer resistances in OpenROAD's drop analysis, without
the band's cells):

.. list-table::
   :header-rows: 1

   * - Grid above the lanes
     - VDD
     - VSS
   * - ``top-15`` grid (M7 0.544 um at 10.8 um, M8 and M9 1.6 um at 50 um)
     - 7.90%
     - 7.5%
   * - M8 1.7 um at 5.4 um per supply, M9 1.7 um at 5.4 um
     - 1.33%
     - 1.71%
   * - the same with an M7 pair on each lane's centre line
     - 0.38%
     - 0.58%
   * - the same with M9 at 10 um (chosen)
     - 0.62%
     - 0.68%

M8 cannot stand over both straps of a lane's pin pair (VSS and VDD 0.384 um
apart), and the mirrored upper row puts its pairs at another phase of the
5.4 um pitch, so pdn.tcl finds the pairs' phases from the placed lanes and
puts an M8 strap of each supply 1.35 um to either side of their middle:

.. code-block:: text

   [INFO FLW-0983] M8 straps: VSS at 0.675 um and VDD 2.700 um above, every 5.4 um

The same analysis on ``top-16``'s placement, with the band's cells sharing
12.4 mW, read 0.62% on VDD and 0.69% on VSS. pdngen took 11 s.

These model figures are too low. The model left the grid's own M9 pins in
place, so the solver also fed each supply over every M9 strap, where
sign-off turns the pins into plain wires and feeds the net at the bumps
only. They rank the M7 and M8 choices against each other, but say nothing
of the M9 pitch. Sign-off's own figure on the routed ``top-17`` is in
``runs/top-17.rst``.

Band and route
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-15b`` (37 rows)
     - ``top-16`` (43 rows)
   * - die
     - 767.664 x 218.43 um
     - 767.664 x 220.05 um
   * - global route overflow
     - 1,389 gcells (M2 831, M4 368, M6 160)
     - 73 gcells (M2 10, M3 5, M4 29, M5 2, M6 27)
   * - setup after global route and repair
     - TNS 0
     - TNS 0, worst +0.6 ps
   * - hold after global route and repair
     - met
     - -48.8 ps, TNS -1,151 ps (644 endpoints found, not all repaired)
   * - lane scan_in slew (limit 60 ps)
     - up to 108.7 ps
     - up to 108.8 ps

The hold misses start at ``m_axis_tready`` and end at the skid buffer's data
registers. The worst one (``skid_data[64]``) has 12.1 ps of setup slack at
SS with 500 ps of input budget, and at FF its clock arrives 163 ps after
the arrival that the input budget counts from (estimated parasitics), so
hold repair had no room.
The scan_in pins of every lane's chains 1 to 3 are driven by the lane's own
scan_out pins with no cell between, and repair_design left them.

The detailed route stood at 26 markers after its fifth and sixth passes,
when the process was killed for memory (32.4 GB peak, with a second top
run and a lane ECO run beside it), after 38 minutes. The flow stops here
for ``top-16``; ``top-17`` takes the same rules on ``lane-7``'s views.
