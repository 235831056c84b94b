lane-adder: the lane-1 RTL with the adders left to ABC
======================================================

This run repeated ``lane-1`` (lane RTL of f73297c) with an empty
``ADDER_MAP_FILE``, so that synthesis did not map adders onto the platform's
full and half adder cells, and with the placement repair bounded to the worst
tenth of the failing endpoints. It ran at two threads beside other work.

ABC built carry-lookahead structures instead of ripple chains. The floorplan
repair at ideal wires ended at -88 ps against -256 ps in ``lane-1``::

    final | 0 | 6650 | 0 | 0 | 1782 | +0.5% | -88.307 | -8444.5 | -2139.5 | 72 | u_harris/u_response/second_high[0][45]$_DFF_P_/D

and detailed placement at -47 ps, within 50 ps of the clock::

    worst slack max -47.17
    tns max -667.09
    MOD u_harris/u_column      worst -16.8 ps endpoints 2
    MOD u_harris/u_response    worst -47.2 ps endpoints 33

The worst path, from ``u_harris/u_response/product[2][4]`` to
``second_low[0][23]``, still passes 33 cells in one cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane-1``
     - ``lane-adder``
   * - synthesized cells, um2
     - 5,653
     - 6,632
   * - core width at 56%, um
     - 224.208
     - 244.944
   * - worst setup slack, placed
     - -385 ps
     - -47 ps
   * - total negative slack
     - -11.9 ns
     - -0.67 ns
   * - placed cells, utilization
     - 49,221, 60.1%
     - 56,212, 60.6%
   * - SLVT share
     - 15.5%
     - 12.9%

The floorplan check passed. The gain cost 17% of cell area and 21 um of lane
width, and the restructured Harris unit (``lane-2``) met the clock with the
platform's adder map and less area, so the flow keeps that map. The placement
repair alone took 21 minutes here, which is why CI places without timing
optimization. The clock tree of this lane was started and stopped once the
reworked RTL had landed.

.. image:: lane-adder.png
