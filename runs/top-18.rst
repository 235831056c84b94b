top-18: port registers at the mean, denser band joins, derated lane views
=========================================================================

``top-18`` is the top on ``lane-7``, rerun from the floorplan with three
changes, each at the cause of a ``top-17`` miss:

- The lane's Liberty views carry the lane's derates in their input setup
  and hold constraints (``flow/lib/views.tcl``). ``write_timing_model``
  times the lane without them, and the top derates only the views' delay
  arcs, so ``top-17`` read hold +13.2 ps at ``u_lane2/pix_data[31]`` where
  flat timing missed by 3.6 ps. The fast view's hold constraint there rose
  from 133.2 ps to 149.8 ps, the derated lane's own figure. Design review
  case 20.
- The band joins its rails to M7 at every strap with no lane pin within
  1.5 um (63 VSS and 51 VDD columns, against 36 and 35), and the clock step
  moves every BUFx24 of the band within 2.7 um of a join of both supplies
  (87 buffers). Design review case 21.
- The port registers' leaf buffers hang directly on the tree nets that feed
  the register leaves, chosen among the five nearest by their arrival at
  both corners, instead of behind one more buffer for each die edge. Design
  review case 22.

The grid change was tried first on ``top-17``'s routed layout, with the
grid rebuilt (``flow/top/grid_rebuild.tcl``) and sign-off's ``ir`` check
run on it: VDD 2.09% to 1.84%, VSS 2.57% to 2.47%, the rest at one clock
buffer (``clkbuf_5_27_0_clk``) midway between two VSS joins 21.6 um apart
inside a pin group, 17.3 mV where the rest of the band read under 9 mV. That
buffer is why the clock step now moves the band's BUFx24 cells.

Synthesis and the floorplan's inputs were unchanged, so ``1_synth.odb`` was
taken from ``top-17``; the floorplan and placement ran with ``lane-7``'s
views from before the derate change, and the tree, global route, route and
repair with the new views.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - tree
     - port leaves -5 to +17 ps from the mean arrival of every register
       (estimate, 845 ps late), against +78 and +50 ps on ``top-17``
   * - global route, after repair
     - 60 gcells over (M2 11, M3 23, M4 11, M5 5, M6 10), against 62
   * - detailed route
     - no marker after 17 passes, 45.1 minutes on six threads, 39.0 GB peak
   * - routed top, extracted
     - setup +11.8 ps, hold -17.7 ps (TNS -316.0 ps), against -5.7 ps and
       -32.9 ps on ``top-17``
   * - repair stage
     - 24 scan hop buffers; 35 registers missing hold get extra setup
       uncertainty; 364 instances new or resized, 709 nets rerouted; setup
       -19.8 ps, hold +4.7 ps
   * - threshold swaps
     - 47 cells (41 threshold swaps, 6 size-ups); setup +4.9 ps, hold
       +4.7 ps on the repair's extraction

Drop. Sign-off's ``ir`` check on the routed top, before the repair: VDD
1.83% at ``u_lane3`` and VSS 1.76% at ``u_lane4``, both at a lane's centre
line, against 2.09% and 2.57% on ``top-17``. The band no longer holds the
worst point.

Closing rounds
--------------

The first whole sign-off of the repaired top (stopped once its results were
read) passed port skew, slack, drop, power, gate simulation, rtl and equiv,
and failed three ways:

.. code-block:: text

   FAIL  placement    fail legal: check_placement: overlap (5): output335 (BUFx2_ASAP7_75t_R) overlaps input167 (BUFx12f_ASAP7_75t_SL) ...
   FAIL  lvs          fail shorts: 3 shorts: m_axis_tdata[52] to net166 to port_clock_29_net to the inside of output335 ...
   FAIL  clocks       fail slew/func/TT: 134.14 ps (at most 60), u_egress/prefer_east$_SDFFE_PP0P_/CLK; 2 of 3850 pins over
   FAIL  clocks       fail pending/port_skew/func/SS/clk: nothing fails under the pending row: remove the row

The threshold swaps' size-ups had widened ``input167`` in place over its
neighbours, and two registers that the tree builder hangs directly on branch
nets, ``u_egress/prefer_east`` and ``u_ingress/g_camera[3].u_order/right_beat[3]``,
got slow clock edges once port leaves extended those nets. The repair stage
now buffers register clock pins slower than 50 ps at SS
(``flow/top/eco/clock_slew.tcl``) and legalizes overlapping cells after the
swaps (``flow/top/eco/legalize.tcl``). On ``top-18`` these were applied in
separate sessions on the repaired database, in that order (``build/top-18-legal``,
then ``build/top-18-final``); a clean ``make`` runs them inside the repair
stage, the clock buffers before its route and the legalization inside the
swaps.

.. list-table::
   :header-rows: 1

   * - Round
     - Result
   * - legalization (6 cells)
     - route clean; sign-off: placement, LVS, slack pass; clocks fails only
       the two slow clock pins
   * - clock slew (2 buffers)
     - the first try extracted in the same session before routing, which
       drops the router's patches: 3,077 connectivity breaks and a crash
       in detailed route. With the previous extraction read instead, the
       route is clean, but sign-off reads setup -8.4 ps at SS into
       ``u_egress/skid_data[18]`` and hold -2.7 ps at FF on a scan hop in
       ``g_config_port[4]``
   * - timing (the top-eco stage's repair, on the lane's own views)
     - 40 instances new or resized (28 hold buffers), 78 nets rerouted;
       extracted: setup -3.3 ps at SS (TNS -11.3 ps), hold +9.1 ps at FF

The timing round ran ``flow/top/eco/eco_top.tcl``, the top-eco stage's
script, with ``lane-7``'s views in place of the ECO lane's
(``build/top-18-fix``). Its hold repair added 28 buffers, and its setup
repair then resized only two cells, so the skid buffer's paths behind
``m_axis_tready`` stay 3 ps short.

Sign-off of the closing round
-----------------------------

``signoff run signoff/top.toml -j 12 -D work=build/top-18-fix`` (not
``--record``, since slack fails):

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.003001 ns (at least 0), m_axis_tready to u_egress/skid_data[9]$_DFFE_PP_/D; 4 of 8631 endpoints miss, by 0.009981 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  clocks       port_skew/func/SS/clk: 0.03397 ns (at most 0.05), 0 of 207 port registers over
   PASS  ir           drop/VDD: 1.8289 % at u_lane3; drop/VSS: 1.7636 % at u_lane4
   PASS  power        total 351.5 mW on the run test=workload, mode func, corner TT
   PASS  drc          3 of 3 items passed, 2248 s (355 windows)
   PASS  mutants      2 of 2 items passed, 1698 s
   PASS  placement, size, structure, design, equiv, grid, parasitics, electrical, crossings,
         corners, macros, constrained, exceptions, sdc, bench, coverage, routing,
         gatesim (18 of 18), rtl, lvs, levels, goals
   FAIL  record       fail wire_length_um: 2.5396e+05, recorded as 2.7097e+05; power_mw not recorded
   SIGNOFF FAIL top (not signed off): 28 passed; failed: slack, record

``scripts/targets.py`` on ``lane-7`` and ``top-18-fix``: drop 0.377% +
1.829% = 2.206% against 3.0%, insertion delay and skew 808.7 ps and 94.7 ps
(top), PASS. The record check compares with ``top-8c``'s row, since no top
run passed to be recorded.

Open after this run: setup -3.0 ps at SS on ``m_axis_tready`` into the skid
buffer, flat hold -13.5 ps at FF on lane 6's record outputs, the flat
port-register window (51.9 ps), and 60 gcells of global-route overflow. The
closing rounds ran as separate sessions on the repaired database; a clean
``make`` now runs the clock-slew buffers and the legalization inside the
repair stage, which has not been seen yet, and has no timing round after it.

Own checks
----------

- Scan shift on the closing round's netlist with ``lane-7``'s: nine chains,
  no mismatch, no unknown. A first build of the same bench on the repaired
  netlist stopped in Verilator's link step (undefined ``Vkpd_lane``
  symbols of the hierarchical build); built again from an empty folder, it
  passed.
- SLVT: 0.39% of the top's cells (92 of 23,729).
- Flat timing of ``top-18-fix`` with ``lane-7``, sign-off netlists and
  SPEFs:

  .. code-block:: text

     mode   corner   setup_ps    hold_ps  hold_tns_ps  port_ps
     func   SS           4.6       30.1          0.0   51.8/50.0
     func   FF         215.5      -13.5       -494.0   51.9/50.0

  Setup now meets flat (-2.6 ps on ``top-17``), since the skid buffer no
  longer carries 180 ps of hold buffers. Hold misses by 13.5 ps at FF from
  lane 6's ``kp_data`` registers into ``u_egress/g_edge[6]``'s tail
  registers, where the top's sign-off meets hold with the lane's views. The
  lane's register launches 100 ps before the band's. One likely cause, not
  yet checked, is that the views' clock-to-output arcs are timed at the
  60 ps input transition that the lane's SDC gives every input, the clock
  included, while the top drives the lane's clock pin with a much sharper
  edge. Nothing was changed for it in this run.

Top on the ECO lane
-------------------

``make eco-top`` on ``top-18-final`` (before the timing round) with the
ECO lane's views found setup -8.4 ps at SS and hold -3.6 ps at FF, the same
as on ``lane-7``'s views, and its repair left setup at -3.3 ps (39 instances,
76 nets). The figures are the top's own misses; the ECO lane's views move
no worst path. Its sign-off was not run.
