top-5: configuration chain, global route down to 60 overflow
=============================================================

``top-5`` synthesized the top of commit c71ece6, in which configuration
accesses pass from port to port along the band and the answers return along
the same chain, and placed it with eight instances of the lane view written
from the lane's clock tree (the ``lane-3`` database without spare cells). The
floorplan, the pins and the power grid are those of ``top-3``. The tree used
leaves of at most 10 sinks within 20 um.

Global route on M2 to M7 with the flow's 30 extra iterations::

    iteration         5    10    15    20    25    30
    congested gcells  90    63    42    57    71    (end)
    Total   3950789   497704   12.60%   5 / 2 / 60
    [ERROR GRT-0116] Global routing finished with congestion.

The remaining gcells lie at the lane pins along the band (around x = 365,
390 and 612 um), each one or two tracks over, several with no horizontal
capacity at all inside the upper lanes' outline. The band measurement
(``make top-band``, congestion allowed) gives::

    M2  119 nets cross the band centre,  258 tracks,  46.1%
    M4   81 nets cross the band centre,  208 tracks,  38.9%
    M6   40 nets cross the band centre,  156 tracks,  25.6%
    band         40 congested gcells, overflow      52
    lanes        12 congested gcells, overflow      13

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-3`` (star)
     - ``top-5`` (chain)
   * - nets across the band centre
     - 257
     - 240
   * - overflow, band measurement
     - 10,430 (band 4,894)
     - 65 (band 52)
   * - overflow after 30 extra iterations
     - not reached, stopped
     - 60
   * - setup slack, slow corner, placed
     - +29.9 ps
     - +11.1 ps
   * - setup and hold after the tree
     - +1.6 ps, -47.5 ps
     - +0.4 ps, -35.9 ps (412 hold buffers)

The chain removed fewer wires from the centre than the 79 against 256
expected, because the egress merges and repair buffers take the place of the
read data. The overflow fell by two orders of magnitude all the same: with
one short hop between neighbouring ports there is no long star of buffered
nets along the band.

Decision. The top flow lets global route end with its last overflow
(``-allow_congestion``), and detailed routing must clear it.

Hold after the tree stops at -35.9 ps (``RSZ-0064``) on the egress registers
and the skid buffer, which are clocked about 200 ps after the register at
the mean arrival at the fast corner. The tree builder balances the top's
registers beside the lanes against the lanes' insertion delay, which the
view gives as 320 to 510 ps at the slow corner and 194 to 366 ps at the fast
one, and leaves the rest of the band earlier. This is not fixed.

Not run: detailed routing and every later step of ``top-5``.
