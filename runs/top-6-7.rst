top-6 and top-7: stopped runs of the top
========================================

Both runs took the top through placement with the view of the lane written
from its clock tree (``lane-3`` database, no spare cells), and both were
stopped before detailed routing. Their figures are not results.

``top-6`` (commit 579ab19) was stopped in global placement, when the top
bench found that a write abandoned by ``presetn`` with ``clk`` stopped was
performed once ``clk`` ran again. The RTL was changed in bb236c3 (the APB
reset is held for the core until it echoes back).

``top-7`` (commit bb236c3) placed with +36.2 ps of setup slack and reached
the end of global route. After the tree the flow reported::

    worst slack max 3.15
    worst slack min -38.15
    tns min -2180.45

It was stopped for two reasons:

- The routed lane (``lane-4``) has metal down to y = 0.337 um, below its
  core, and its abstract's obstructions start there, where the view of the
  lane's tree started them at y = 2.137 um. A top routed against the older
  abstract may put wires into that strip of the lane. The top must be placed
  and routed with the routed lane's abstract.
- A design review of the configuration chain and the APB reset hold found
  that a request caught in its synchronizer while ``clk`` was stopped could
  still start before the APB reset reached the core (review case 1), which
  changed the configuration engine again (commit 47791f9).

The next run, ``top-8``, starts from synthesis of 47791f9 with the views of
the routed lane.
