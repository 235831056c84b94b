top-15: the top on the near-2:1 lane
====================================

``top-15a`` is the first top on the new lane rules, built on ``lane-6b``'s
views (its pins and outline are those of the lane that passed, ``lane-6c``,
up to the placer's choice of pin positions), to judge the band's grid and
routing before the final lane existed. ``top-15b`` starts the same flow on
``lane-6c``'s views.

What changed against ``top-14``
-------------------------------

- Die 767.7 x 218.4 um (167,682 um2 against the 169,000 um2 goal), lanes
  194.4 um apart.
- Band grid: after pdngen the band keeps its M2-to-M7 stacks only under VSS
  straps at 2.7 + 21.6 k um and VDD straps at 18.9 + 21.6 k um, where the lanes
  leave pin slots (flow/top/band_grid.tcl):

  .. code-block:: text

     [INFO FLW-0970] band grid: VSS keeps 4536 stack shapes under every second strap and drops 4410
     [INFO FLW-0970] band grid: VDD keeps 4410 stack shapes under every second strap and drops 4536

  The first floorplan stopped on PSM-0069 (unconnected M5 shapes on VDD),
  because the step removed the stacks' vias and left their metal patches;
  it now removes both.
- Lane views with ``max_transition : 60`` on every data input.
- The detailed route runs without a pass cap, and the closure rounds are out
  of the chain.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - after the tree and its repair
     - setup +4.5 ps; hold -38.0 ps, TNS -83.0 ps
   * - global route, after repair
     - setup TNS 0; hold TNS -6.5 ps; 293,601 um
   * - global route overflow
     - 834 gcells (M2 495, M4 194, M6 112, M3 28, M5 4, M7 1), against 430 on
       ``top-14``
   * - detailed route
     - 9,838 markers after the first pass, 1,330 after the third, 47 after
       the seventh, 22 after the 12th and 13th, 3 after the 19th, 1 after
       the 31st, none after the 36th (66 minutes on six threads, 253,643 um)

The band is 95 um shorter than ``top-14``'s (the lanes are 23.8 um
narrower), so the same wires cross it with fewer tracks; the overflow sits on
the horizontal layers M2, M4 and M6. The overflow map was not read in this
session.

The router's report after its tenth pass holds 23 markers, 19 shorts and 4
M3 spacing, all in the band (y = 104 to 113 um) and all on the M3 of the
stacks that the band keeps, for example:

.. code-block:: text

   violation type: Short
     bbox = (321.3000, 110.4130) - (321.3180, 110.4470) on Layer M3
   violation type: Short
     bbox = (348.3000, 105.2830) - (348.3180, 105.3170) on Layer M3

The later passes cleared them: the route ended with no marker after 36
passes, on its own and without a cap, for the first time on the top since
``top-13``. x = 321.3 um is a kept VDD stack (18.9 + 14 x 21.6) and 348.3 um a kept VSS
stack (2.7 + 16 x 21.6); ten of the markers lie at those two, in lane 1's
stretch of the band. The pin slots keep the lanes' pins clear of the stacks,
but the band's own vertical wiring on M3 still meets them. ``top-14`` stopped at 12 markers with every stack in place; ``top-15a`` stood
at 22 after 13 passes and at none after 36. Its finish stage, extraction and
sign-off were not run in this session. The next step is
to keep the band's own cells out from under the kept stack columns, or to
join the band rails to M7 in the channels and margins only with wider rails
in between, judged by the drop that the change costs.

top-15b
-------

The same flow on ``lane-6c``'s views, to global route:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - after the tree and its repair
     - setup +0.39 ps; hold -33.2 ps, TNS -55.7 ps
   * - global route, after repair
     - setup and hold TNS 0
   * - global route overflow
     - 1,389 gcells (M2 831, M4 368, M6 160, M3 21, M5 6, M7 3)

Its overflow is higher than ``top-15a``'s on the same rules; the difference
(the lane's pin positions and the placement) was not traced. It was not
routed in this session.
