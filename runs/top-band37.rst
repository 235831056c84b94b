top-band37: the 37-row band with ten global-route iterations
=============================================================

A trial of the top with the band at the specification's 10 um, to find
whether the ten congestion iterations of the route stage (commit c478f2d)
let a 37-row band (9.99 um) route where ``top-15a`` (834 gcells over) and
``top-15b`` (1,389) had not, with two iterations. It ran beside ``top-22``
in a work tree of commit 9c7bddf whose ``flow/top/outline.tcl`` alone
differed (``set band 9.99``), on ``top-22``'s lane and its synthesized top
(``1_synth.odb`` copied, the same netlist), ``make top-grt``, six threads
at a lower priority. It was stopped by hand at 04:44 UTC in the hold
repair of its global-route stage, once the figures below were read.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-band37`` (37 rows, 9.99 um)
     - ``top-22`` (43 rows, 11.61 um)
   * - die
     - 767.7 x 218.4 um
     - 767.7 x 220.1 um
   * - global placement, final weighted congestion
     - 1.057 (33 minutes)
     - 1.035 (42 minutes)
   * - global route overflow, ten iterations
     - 496 gcells: M2 196, M4 217, M6 78, M5 5
     - 0
   * - global route wirelength
     - 309,182 um
     - 292,140 um
   * - setup at global route, before its repair
     - -222.3 ps, 439 endpoints
     - -47.8 ps, 120 endpoints
   * - setup after the repair
     - -51.9 ps, 71 endpoints (``u_egress/m_axis_tdata[13]``)
     - +0.3 ps
   * - hold before its repair
     - -210.7 ps, 2,126 endpoints
     - 13 hold buffers inserted

Of the 434 congestion markers in the trial's report
(``reports/.../congestion.rpt``), 322 lie at x = 300 to 400 um and all at
y = 103 to 114 um: the band west of the centre channel, where the egress
merge and the configuration chain cross, as on ``top-15b``. The markers
name ``kp_data`` nets, egress edge buffer nets, configuration port nets
and a lane clock net. The cause of the hold figure was not traced.

Decision: the band stays at 43 rows. The 10 um target is not met, and the
item is listed in ``signoff/pending`` (``floorplan_band``) and in the
README's targets table.
