lane-eco: the arc-length ECO on the signed-off lane
===================================================

The ECO starts from ``lane-7``'s routed database and applies the RTL patch
``eco/arc12.patch`` by the scripted stage ``make eco-lane`` (``flow/lane/eco/``).

Cones
-----

The patched lane is synthesized with the lane's own settings and compared
with ``lane-7``'s synthesized netlist by ``flow/lane/eco/cones.py``, which
simulates both flattened netlists on 20,480 random patterns. It finds 11
changed endpoints: the three new registers (``u_region.entry_arc12``,
``u_fast.arc12_q``, ``u_fast.mask_arc12``) and ``u_score.pass_entry[0..7]``.
A comparison of structure alone named 138 endpoints and 749 cells, because
synthesis restructures every module that the patch touches.

.. code-block:: text

   eco: 3 new flip-flops, 108 new cells, 11 changed endpoints, 0 removed flip-flops
   eco: 59 old cone cells swept
   eco: 171 added, 59 removed, 0 resized, 0 moved, 11 spares used

Eleven gates of the patch sit on spare cells within 20 um. The new flip-flops
are scan flip-flops on the leaf nets of their neighbours and join their
neighbours' chains. Hold repair at both corners added the rest of the 171
cells (hold buffers, also on endpoints that the ECO did not touch).

Route
-----

The first run on ``lane-7`` stopped in the router's second pass with
DRT-1231 on ``u_harris/u_column/u_tree_yy/_1725_/B``, a net that the ECO did
not touch. The stage now destroys the wires of every net named by such a
stop and runs again; with that net listed, the route ended with no marker
(654, 217, then 0 markers).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane-7``
     - ``lane-eco``
   * - setup slack, SS
     - +14.2 ps
     - +15.2 ps
   * - hold slack, FF
     - +4.0 ps
     - +9.2 ps
   * - port skew
     - 29.5 ps
     - 30.0 ps
   * - static drop
     - 0.38%
     - 0.38%
   * - power
     - 42.38 mW
     - 42.39 mW
   * - placed cells
     - 41,518
     - 41,630
   * - changed instances (``scripts/eco_count.py``)
     - 
     - 230 of 41,524, 0.55% against 3%

``signoff run signoff/lane-eco.toml --record``: ``SIGNOFF PASS lane-eco: 29
passed``, with ``frozen`` (outline, ports, pins, pin order and clock tree,
except the three new registers) passing, router and DRC markers 0, and
``rtl`` and ``equiv`` on the patched RTL. The first whole run failed only
``record`` for want of a row in ``runs/signoff.csv``. The change count fails,
as it must, on a 0.01% limit and on a truncated DEF
(``make eco-lane-count-fails``). The scan shift passes on the ECO netlist
(chain 0 holds 1,659 flip-flops, three more than before).

Not run: the top on the ECO lane's views (``signoff/top-eco.toml`` holds the
function parts only) and flat timing of the changed pair.
