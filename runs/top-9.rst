top-9: the top's clock tree
===========================

``top-9`` rebuilt the clock tree of the placed ``top-8`` database (commit
47791f9, lanes from ``lane-4``) several times, judging each tree after the
tree step with placement parasitics and clock wires estimated on M5. The
runs changed only the tree, so placement and the netlist are those of
``top-8``.

Cause
-----

The tree builder put the eight lane clock pins on a macro tree of its own.
It grouped them four to a cluster with a diameter of 416 um, so that tree
had no symmetry: the far lanes (0, 3, 4, 7) were clocked about 120 ps after
the near ones at the slow corner, and the builder then delayed the whole
register tree to meet the lanes' insertion delay. Macro clustering options
(``-macro_clustering_size`` 1 or 2) gave the same tree. The register tree
itself, with the builder's 46 um between trunk buffers, had 11 levels.

Fix
---

``flow/top/clock.tcl`` takes the lane clock pins and the stream-port
registers off the tree builder, and ``flow/top/lane_clock.tcl`` builds their
trees once the register tree exists (see the clock section of the
specification). Trunk buffers 100 um apart (``CTS_BUF_DISTANCE``) cut the
register tree's insertion delay by about 115 ps at the slow corner. A root
buffer beside the clock pin replaced the port's own drive, which had given
340 ps of slew on the long port net.

.. list-table:: After the tree step, slow corner unless marked
   :header-rows: 1

   * - Tree
     - Lane pin arrival (ps)
     - Hold slack at lane pins (ps)
     - Register arrival (ps)
     - Hold after repair (ps)
   * - ``top-8``, builder's macro tree
     - 375 to 496 (placed), 477 to 604 (after repair)
     - worst -193 (lane 7 outputs)
     - 874 to 1,207
     - -41.9
   * - register tree alone, 46 um trunk
     - not connected
     - 
     - 619 to 756, mean 677
     - 
   * - register tree alone, 100 um trunk
     - not connected
     - 
     - 500 to 638, mean 562
     - 
   * - macro clustering 1 or 2
     - 300 to 478
     - -93 to +106
     - 716 to 855
     - 
   * - own lane tree (``top-9e``)
     - 519 to 564
     - -23 to +25
     - 
     - -31.9, ``m_axis_tready`` to the egress registers
   * - own lane and stream-port trees (``top-9f``)
     - 501 to 511
     - -12 to +29
     - mean 850 to 861; stream ports 867 (north) and 874 (south)
     - -90.5 at FF, scan hops
   * - stream-port edge buffers hung on the register tree (``top-9g``)
     - 472 to 483
     - -12 to +31
     - mean 813 to 823 (FF 437 to 441); stream ports 853 and 833 (FF 464
       and 452)
     - +10.0 (setup +5.6), 37 s of repair

In ``top-9e`` the stream-port registers in the centre channel were clocked
113 ps after the mean at the fast corner, so the input ``m_axis_tready``,
whose minimum delay counts from the mean, missed hold by 32 ps, and no hold
buffer fitted beside its 500 ps setup budget. The stream-port tree of
``top-9f`` brought them within 17 ps of the mean at the slow corner.

Corner scaling
--------------

In ``top-9f`` each stream-port edge had a chain of up to 20 small delay
buffers (``BUFx4``) in front of its edge buffer, which matched the mean at
the slow corner only. Such a chain scales between the corners unlike the
register tree's long trunk wires, so the stream-port registers were clocked
about 106 ps after their neighbours at the slow corner and 130 ps before
them at the fast one. Their scan hops missed hold by up to 90.5 ps, and the
hold buffers then broke setup on the same paths after global route
(``top-10``, stopped). In ``top-9g`` each edge buffer is hung on the
register tree buffer within 150 um that comes nearest the mean at both
corners (``clknet_3_5_0_clk`` for the north edge and ``clknet_3_4_0_clk``
for the south), so the stream-port registers share the tree's scaling. The
north edge stays 40 ps late at the slow corner, which leaves 10 ps of the
50 ps allowed for port registers. The register tree's root delay uses trunk
buffers instead of small ones.

A first attempt hung each stream-port leaf buffer, instead of each edge
buffer, on a nearby tree buffer. It failed: the registers sit 90 um from
the band, where no early buffer is within reach, and they came out 105 to
150 ps late.
