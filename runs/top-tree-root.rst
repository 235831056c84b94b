top-tree-root: the lane tree's root midway between its branch points
=====================================================================

A trial of the top's tree step alone, on the release build's placement
(the clone's ``build/top/results/asap7/kpd_top/base/3_place.odb``), to find
why the lane clock pins arrive 40 ps apart at SS (``runs/top-20.rst``).
The flow's ``do-4_1_cts`` ran in a scratch work folder, four threads, with
a run-time copy of ``flow/top/lane_clock.tcl`` whose first change puts the
lane tree's root midway between the two branch points instead of at the
centre channel. The lane pins' arrivals were read with placement
parasitics on both trees (``kpd_balance_arrivals`` of
``flow/top/eco/clock_balance.tcl``, slow and fast corners loaded).

Placement of the lane tree's buffers on the release tree (``4_1_cts.odb``):
the lane clock pins sit 15 um east of each lane's centre (x = 107.2,
301.6, 496.0 and 690.4 um), so the branch points come at 204.4 and
593.2 um, while the root stood at the centre channel (383.8 um asked,
377.2 um placed). The east trunk was 205.2 um with three repeaters, the
west one 183.6 um with two. The step then moves every lane tree buffer to
the nearest band rail join within 12 um (``kpd_buffers_to_joins
lane_clock_*``, for the band's drop); the joins lie 10 to 12 um west of
the asked places, so in each half the east column's last wire is 64.8 um
and the west column's 43.2 um.

.. list-table::
   :header-rows: 1

   * - Tree
     - Lane pins at SS (ps), lanes 0 to 3
     - Apart at SS (ps)
     - Apart at FF (ps)
   * - release build (root at the centre channel)
     - 514.1, 527.3, 541.6, 554.6
     - 40.7
     - 26.1
   * - root midway (398.8 um asked, 388.0 um placed; three repeaters a side)
     - 546.3, 559.5, 535.9, 549.0
     - 23.7
     - 19.1
   * - root midway, lane tree buffers left where asked (no join moves)
     - 563.0, 560.2, 557.0, 554.1
     - 9.0
     - 7.6

Lanes 4 to 7 read within 0.2 ps of lanes 0 to 3. With the root midway the
halves come within 10.4 ps of each other, and in each half the east column
stays 13.2 ps after the west one, which the wire left by the join moves
explains. A third run of the same copy, with the line that moves
``lane_clock_*`` buffers to the joins taken out (every lane tree buffer at
its asked place: root 398.8 um, column repeaters 55.0 to 55.1 um from
their columns), put the pins 9.0 ps apart at SS and 7.6 ps at FF, in order
from west to east, so each pin lies within 4.5 ps of their mean. The join
moves were made for the band's drop (a ``BUFx24`` draws about 55 uA, and
one between two joins 21.6 um apart raised the band rail to 2.5% on
``top-17``); the drop of that tree was not read. Joins chosen symmetrically
about each branch point would keep both.

Not done: the change rebuilds the top from its tree, and with it the
route, repair, closing round, port hold passes and both top sign-offs. The
trial's later stages, hold and setup were not run.
