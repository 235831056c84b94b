top-14e-ir: the top's static drop
=================================

With ``power.macro_mw`` gone from the locked top limits, the top's ``power``
and ``ir`` checks run. They were run on ``top-14e``'s routed layout
(``signoff run --only power,ir`` on a copy of the top configuration of that
run, outside the repository).

The first attempt stopped at once:

.. code-block:: text

   error drop/VDD: power.sources: ['M9', 25.0, 25.0] lies on no wire of VDD

The bump list put VDD at x = 25 + 50 i um, but the grid draws the VSS straps
first: M9 VSS at 23.4 to 25.0 um and VDD at 48.4 to 50.0 um. The list is now
written by ``scripts/bumps.py`` on the strap centre lines, each bump as nine
points over its 16 um pad.

.. code-block:: text

   PASS  power        4 of 4 items passed
           note: each kpd_lane counts with the 42.1 mW of its own run
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 9.1421 % (at most 2), 64 mV at u_lane1 (322.272, 47.607)
           fail drop/VSS: 7.7163 % (at most 2), 54 mV at u_lane0 (104.112, 47.223)

The block takes 349.2 mW. The current file shows where the drop comes from:
each lane's current enters the top grid at its M6 pins near the lane's centre
and leaves through the nearest M7 strap, its vias to M8 and the M8 strap
towards M9. The largest currents are 20 mA in single M8 segments next to the
lane centres and 11 mA in one M6-to-M7 via array. The sheet resistances that
sign-off uses are 0.38 to 0.40 ohm per square on M6 to M9, so a few paths
carrying a lane's 60 mA lose tens of millivolts.

Two grid changes were tried on the same layout, with the grid rebuilt in a
copy of the database (``flow/top/grid_rebuild.tcl`` with a changed
``pdn.tcl``) and the check run again:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as built (M7 0.544 um at 10.8 um, M8 and M9 1.6 um at 50 um)
     - 9.14%
     - 7.72%
   * - bumps as single points instead of pads
     - 9.14%
     - 7.72%
   * - M8 and M9 straps 2.0 um, the widest the kit allows
     - 8.54%
     - 7.02%
   * - M7 straps 1.088 um
     - 8.14%
     - 6.86%

Neither comes near the 2.0% share. The drop is set by how many parallel
paths a lane's pins have into M7 and up to the bumps near the lane's centre,
so the next grid needs denser M7 straps and M8 straps over the lanes, and
bumps that stand over the lane pins. Two such grids were started on the same
layout (M7 straps at a 5.4 um pitch, and that with M8 at 25 um): the first
attempt stopped in the band step, whose kept strap positions assume the
10.8 um pitch, and the second, without that step, was still in pdngen after
33 minutes and was stopped at the end of the session. The row ``top:ir`` in
``signoff/pending`` keeps the first figure.
