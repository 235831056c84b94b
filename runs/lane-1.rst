lane-1: first placement of the full lane
========================================

The first lane run took the lane RTL at commit 9f30b7c through synthesis,
floorplan, scan insertion and placement with the flow of commit f73297c, at
six threads.

Synthesis gave 47,166 instances and 5,653 um2 of cells beside 4,916 um2 of
macros. At 56% the core is 224.208 x 84.24 um (die 228.528 x 88.56 um), which
is 33 um wider than the plan's 169 um because the cells take 1.9 times the
planned 3,000 um2. The floorplan check passed every item: the six macro
columns, their orientations and pin sides, the keep-outs, the pin regions, the
four chains of 1,703 scan flip-flops and the layers. SLVT is 15.5% of the
49,221 placed cells.

Placement missed the clock by 385 ps at the slow corner::

    worst slack max -385.04
    tns max -11918.07
    MOD u_harris/u_column      worst -174.6 ps endpoints 21
    MOD u_harris/u_response    worst -385.0 ps endpoints 89

Every failing endpoint lies in the Harris unit. The worst path runs from
``u_harris/u_response/jacobian_stage[0][9]`` to ``first_low[1][20]``: a
Jacobian by tensor product and its sum in one cycle, mapped by the stock adder
map into a ripple of 15 full adders (``FAx1`` carry chain, 1.31 ns of data
arrival). In ``u_harris/u_column`` the path from ``u_magnitude[0][29]`` to
``group_sum[0][38]`` squares and accumulates a 39-bit sum in one cycle
(1.10 ns). Timing repair could not move the worst slack: -256 ps after the floorplan
repair at ideal wires, -395 ps after the placement repair and -385 ps after
detailed placement. The placement repair took 32 minutes over the 646
failing endpoints.

Cause and fix. The stages form products and sums of 20 bits and more in one
cycle, and the platform's adder map turns every adder into a ripple of
``FAx1`` and ``HAxp5`` cells, which ABC cannot restructure. Two fixes were
tried. Leaving the adders to ABC on the same RTL (``lane-adder``) reached
-47 ps for 17% more cell area. Restructuring the Harris unit with Booth
multipliers, prefix adders and a two-cycle Dadda tree (``lane-2``) met the
clock with the platform's map and less area, so the flow keeps the platform's
adder map. The placement repair is now bounded to the worst tenth of the
failing endpoints, since the repair after the tree takes all of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, slow corner, placed
     - -385 ps
   * - Total negative slack
     - -11.9 ns
   * - Worst hold slack, ideal clock
     - -5 ps
   * - Cells placed, utilization
     - 49,221, 60.1%
   * - SLVT share
     - 15.5%

The hold figure is before the clock tree and means little. Routing was not
run.

.. image:: lane-1.png
