top-grt10: the top's global route with ten congestion iterations
================================================================

A trial at global route, on the release build's clock tree (the clone's
``build/top/results/asap7/kpd_top/base/4_cts.odb``, the tree under
``top-20`` and ``top-21``), to find whether the band's 56 gcells of overflow
need the floorplan or only the router. The route stage
(``flow/top/config.mk``) gives ``global_route`` two congestion iterations,
and ``flow/top/route.tcl`` gives the incremental routes after repair the
same, a setting of commit 47a390e after ``top-13``, where 30 iterations
gave a clock trunk and long data nets three times their length
(``runs/top-13.rst``). That was with the clock nets' non-default rule,
which the same commit took off.

The trial ran the flow's ``do-5_1_grt`` in a scratch work folder, with
``SKIP_INCREMENTAL_REPAIR=1`` and ``SKIP_ANTENNA_REPAIR=1`` so that it
wrote the routed guides straight away, four threads, once with
``-congestion_iterations 2`` (the stage's setting) and once with 10. A run
with 30 gave the same route as 10 (same overflow and wirelength) and was
stopped. ``flow/top/grt_detours.tcl`` then read the guides of both.

.. list-table::
   :header-rows: 1

   * - Congestion iterations
     - Overflow (gcells)
     - Worst gcell (H / V tracks)
     - Wirelength (um)
     - Clock nets over 1.5 times their half-perimeter
     - Largest extra length of a signal net (um)
   * - 2
     - 56
     - 5 / 5
     - 289,622
     - 118 of 166
     - +201.8 (``net5394``)
   * - 10
     - 0
     - 0 / 0
     - 291,359
     - 115 of 166
     - +190.4 (``net5394``)

The overflow sits in the band at about y = 107 to 115 um, one track over in
most gcells, among the configuration bus, ``kp_data`` and egress buffer
nets (``build/top/reports/.../congestion.rpt``). Ten iterations clear it
for 0.6% more wire and no longer detours by this report. The router needs
no floorplan change here.

Not done: the setting changes the route stage's inputs, and with them every
stage of the top from its route on (repair, closing round, both port hold
passes) and the sign-off of both top levels; the release run was signed
off on the two-iteration route, so the change waits for the next top
build. The trial's timing was not read (the incremental repair was
skipped).
