lane-7: the lane rebuilt by make
================================

``lane-6c`` passed sign-off on ``lane-6b``'s synthesis, whose constraint copy
still carried the 60 ps input transition of the flow up to the clock tree.
``lane-7`` is the lane that ``make lane-result lane-views`` builds in
``build/lane`` from the committed files at 0273603 (the lane's flow files
have not changed since), from synthesis to GDS and views on six threads in
83 minutes.

Its whole sign-off run passes:

.. code-block:: text

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane-6c``
     - ``lane-7``
   * - setup slack, SS
     - +26.0 ps
     - +14.2 ps
   * - hold slack, FF
     - +5.2 ps
     - +4.0 ps
   * - port skew
     - 29.0 ps
     - 29.5 ps
   * - static drop
     - 0.41%
     - 0.38%
   * - power
     - 42.35 mW
     - 42.38 mW
   * - placed cells, utilization
     - 40,927, 62.6%
     - 41,518, 62.9%
   * - signal wire
     - 210,893 um
     - 213,615 um
   * - router markers, DRC
     - 0, 0
     - 0, 0

The scan shift script passes on its netlist (four chains of 1,656, no
mismatch, no unknown), and 0.75% of its cells are SLVT.

This run was made without ``--record``, so ``runs/signoff.csv`` still holds
``lane-6c``. During the run a second floorplan and placement were started
in the same folder after the route, and stopped at the detailed placement;
the routed database, GDS, views and sign-off folder are those of the first
build, and the intermediate 3_place and 4_cts databases of that folder are
gone.
