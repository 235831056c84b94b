top-8: the top on the routed lane
=================================

``top-8`` synthesized the top of commit 47791f9 (RTL freeze) and took it
through placement, the clock tree and global route with eight instances of
the routed lane's abstract and views (``lane-4``). Floorplan, pins, grid and
the configuration chain are those of ``top-5``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - placed
     - +25.3
     - ideal clock
     - 
   * - clock tree
     - +0.2
     - -41.9
     - 199 hold buffers, ``RSZ-0064``
   * - global route
     - 
     - 
     - overflow 101 after 30 extra iterations (M4 57, M2 30, M6 9)

Global route ended with 101 gcells over capacity, as ``top-5`` did, and the
flow keeps them for detailed routing (``-allow_congestion``). M7 carries
almost nothing (213 of 384,330 units), so the top's east-west wiring stays
in the band and the margins.

Clock tree. The tree builder puts the eight lane clock pins on a tree of
their own and balances it against the register tree by the lanes' insertion
delay. At the slow corner with placement parasitics, the lane pins arrive
at::

    lane        0      1      2      3      4      5      6      7
    clk (ps)  493.7  379.3  375.2  484.9  496.4  382.0  378.0  487.6

so the far lanes (0, 3, 4, 7) are clocked about 110 ps after the near ones,
and the registers beside the lanes between 720 and 815 ps. Hold repair
stops at -41.9 ps on the output register ``m_axis_tdata``, whose paths from
``m_axis_tready`` also carry the 500 ps input budget, so no buffer fits.
A tree of the flow's own for the lane pins (taps chosen by arrival, as the
closing notes of the flow describe for SRAMs) is the fix that the next run
needs; it has not been written.

.. image:: top-8.png

The picture shows the placed top after global route: the lanes in grey,
the band, the centre channel with the ingress (south) and egress (north)
logic, and the configuration and APB logic at the west end.

Global route, second and third attempts. The flow's incremental global
routes after repair do not take the stage's arguments, so they stopped on
the remaining overflow (``GRT-0116``), and antenna repair then dropped the
congested routes (``EST-0005``). Every global route call now keeps its
overflow (``flow/top/route.tcl``) and the top skips antenna repair, which
the kit's rules do not need. With repair at global route the setup repair
started from -314 ps at ``u_lane1/scan_in[0]``, a hop into a lane's chain
that the flow timed at the core clock; the flow mode now gives those hops
the ten-cycle shift budget of the other chain ports.

Detailed route (``top-8c``). To reach a GDS within the session, the top was
routed from the global route without repair (``SKIP_INCREMENTAL_REPAIR``)
and with detailed routing cut at its third pass
(``DETAILED_ROUTE_END_ITERATION=2``, set on the command line only). The
router left 13,706 markers after its first pass, 1,662 after the second and
1,077 after the third, which stand in the GDS. Fill, the final report and
the GDS with the lane GDS merged followed (``6_final.gds``, 104.5 MB). This
database is a first pass with known DRC markers, not a routed result: the
routing, DRC and LVS checks will fail on it. A full detailed route of the
same database was started and stopped after its second pass to free the
machine. No whole sign-off run of the top has been made.

A partial sign-off run on ``top-8c`` (``--only slack,clocks,placement,macros``)
passed placement, macros and clocks and failed slack::

    setup/func/SS: -0.784 ns, u_ingress/bus_valid[0] to g_pixel_edge[0].u_pixel_edge/pix_data[57]; 183 of 8640 endpoints miss
    hold/func/SS:  -0.049 ns, u_lane5/kp_data[41] to u_egress/g_edge[5].u_edge_buffer/tail[41]; 203 endpoints miss
    hold/func/FF:  -0.060 ns, m_axis_tready to u_egress/m_axis_tdata[27]; 637 endpoints miss

The setup misses come from skipping repair after global route; the hold
misses are those of the tree described above.

Whole sign-off run of ``top-8c``
--------------------------------

``signoff run signoff/top.toml -D work=build/top-8c --record`` then ran
whole on the same database, with the ``lane-4`` views and GDS. It passed
lock, size, placement, structure, grid, design, equiv, macros, crossings,
parasitics, corners, exceptions, clocks, constrained, sdc, bench, coverage,
rtl and mutants, and failed these checks, each now a row of
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -784.3 ps at SS, -506.6 ps at TT, -357.8 ps at FF in func;
       hold -49.0 ps at SS, -53.3 ps at TT, -59.7 ps at FF in both modes
   * - electrical
     - 80 pins over 0.32 ns of slew at SS (worst 2.874 ns), 18 outputs over
       the capacitance limit, all in the configuration ports
   * - routing
     - router markers in 24 rules, most ``Lef58EolKeepOut`` on M2 (247)
   * - lvs
     - 83 traced shorts
   * - gatesim
     - every test stops at 1.0 ns on the assertion of ``kpd_score.sv``
       line 118 in lane 1
   * - ir, power
     - not measured: the check stops because the locked top limits give
       the SRAM powers while the SRAMs sit inside ``kpd_lane``

Slack, electrical, routing and LVS follow from the cut route and the
missing repair after global route. The gatesim failure is new.
The assertion checks, at every clock edge with the lane's
reset low, that a response pairs with a tested centre, and it fires at the
first clock edge, before the top's reset flops have asserted the lane
reset. The top bench starts with ``rst_n`` high, so that edge comes before any
reset, and the netlist's scan flip-flops, which have only ``QN`` outputs, start
the lane inputs from other values than the RTL run, where the same tests
pass. The assertion or the bench needs a change, which was not made.

The drc check ran its deck on 348 windows of the top and had not finished
when the session's runs were stopped, so the run has no overall result and
wrote no row to ``runs/signoff.csv``.
