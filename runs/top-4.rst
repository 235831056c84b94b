top-4: configuration ports fenced in the margins, failed placement
==================================================================

The plan puts each lane's configuration port in the north or south margin,
from where it reaches the lane's ``cfg_`` pins over the lane on M7, so that the
band keeps its tracks for the pixel and record buses. ``top-3`` showed that a
placement region alone does not hold cells. ``top-4`` gave each of the eight
regions a group with the port's 332 cells, once as an exclusive fence and
once as an inclusive region, on the same netlist and lane views as ``top-3``.
Each region spans its lane's width and the margin from the core edge to the
lane (3.51 um, 13 rows), against 43 um2 of cells a port.

Both runs failed alike. Global placement without pins diverged and went back
to an earlier snapshot with a quarter of its density overflow left::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.292988, HPWL increase: 25.8965%.
    [WARNING GPL-0999] Revert to iter:  283 overflow: 0.247 HPWL: 331288786

and detailed placement then could not legalize 675 cells within its reach of
27 um and 100 rows::

    [INFO DPL-0034] Detailed placement failed on the following 675 instances:
    [ERROR DPL-0036] Detailed placement failed.

The cells left over were 210 buffers of the configuration engine, 113 repair
buffers and 172 port cells of lanes 3 and 7, the two ports farthest from the
engine at the west end of the band. The 256 read-data wires and the write bus
of every port still run from the engine in the band, so fencing the ports
stretches those nets across the die's height at each lane.

Decision. The fence is taken out of the flow again, and the top goes on with
its ports in the band as in ``top-3``. The ports can move to the margins once
the read data passes from port to port in a chain per row of lanes, as the
``top-2`` record proposes, so that 64 wires instead of 256 reach the engine.
The fence then returns with margins sized from the chained ports' area and
wiring.
