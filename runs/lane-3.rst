lane-3: the lane through its clock tree
=======================================

``lane-3`` took the lane RTL of commit 029c964 (the reworked Harris unit of
``lane-2``) through ``make lane-cts lane-views`` at six threads, with the flow
of commit f4e1bf1. Synthesis to the lane views took 20 minutes.

The outline came out as in ``lane-2``: 4,696 um2 of cells and 4,916 um2 of
macros, a core of 203.904 x 84.24 um at 55.96%, and a die of 208.224 x
88.56 um. The floorplan check passed every item, with four chains of 1,656 to
1,659 scan flip-flops. Placement met the clock at the slow corner, and the
tree with the repair after it kept setup and met hold at both corners::

    3_place   worst slack max 3.29    tns max 0.00
    4_cts     worst slack max 2.21    tns max 0.00
    4_cts     worst slack min 5.64    tns min 0.00

The repair after the tree read the constraints again with the tree built, so
port budgets count from the mean clock arrival. It resized 36 cells for setup
and inserted 4,140 hold buffers for 1,986 endpoints. The worst hold endpoints
were the SRAM inputs (``u_nms/u_sb/u_macro/wd_in[59]``, ``addr_in[0]``), the
port register behind ``kp_credit``, and 279 scan inputs of flip-flops whose
chain neighbour sits beside them. Hold started at -53 ps at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - placed
     - after the tree
   * - worst setup slack, slow corner
     - +3.3 ps
     - +2.2 ps
   * - worst hold slack
     - ideal clock
     - +5.6 ps
   * - design area, utilization
     - 10,112 um2, 59%
     - 10,436 um2, 61%
   * - SLVT share
     - 0.26% of 35,459 cells
     - 0.64% of 40,541 cells

The lane views written from this database give the clock pin a latency of
320 to 510 ps at the slow corner (the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``kpd_lane_slow.lib``). The spread comes from
the gated branches, the SRAM clock pins and the register tree, which the tree
builder balances only coarsely. It will matter for the port registers' skew at
sign-off and has not been worked on yet. Slack here rests on placement
parasitics; routing has not been run.

.. image:: lane-3.png
