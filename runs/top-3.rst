top-3: the top on the lane-3 views, through global route
========================================================

``top-3`` synthesized the top of commit 029c964 and placed it with eight
instances of the ``lane-3`` abstract, whose views were written after the
lane's clock tree. The die is 862.704 x 195.21 um: four lanes of
208.224 um with three 9.936 um channels, two rows of 88.56 um around a
9.99 um band, and 4.05 um margins. The floorplan check passed, with nine
chains and the five synchronizer first stages and both reset synchronizers
off the chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - placed
     - after the tree
   * - worst setup slack, slow corner
     - +29.9 ps
     - +1.6 ps
   * - worst hold slack
     - ideal clock
     - -47.5 ps
   * - design area, lanes included
     - 150,468 um2
     - 150,601 um2
   * - SLVT share
     - 0%
     - 0.31%

With the lane views taken after the lane's tree, the top's tree no longer
inserts a delay chain on ``clk``. Hold repair stopped at -47.5 ps::

    final | 44 | 97 | 0 | +0.2% | -47.474 | -2245.991 | u_ingress/accept_valid$_SDFF_PP0_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

A leaf of the register tree in the band drives 23 sinks spread along it
with 235 ps of delay, so neighbouring chain flip-flops see up to 250 ps of
skew. The tree needs a smaller cluster diameter in the band; this has not
been done.

The configuration ports were meant to sit in the north and south margins. The
run created a placement region for each lane's port but added the cells to the
region only, which the global placer ignores, and every port cell ended in the
band. Fencing them with groups failed in placement (``top-4``).

Global route. The flow's global route did not converge: after 30 extra
iterations it dropped the wide rule of one clock net and began another 30,
and it was stopped in the second round. Overflow, sorted by
``flow/top/band_report.tcl``, at iterations 10 and 25 of the first round::

    iteration   band gcells / overflow   over the lanes gcells / overflow
        10          3,536 / 5,290             2,385 / 3,387
        25          1,578 / 2,307             4,194 / 4,637

To measure the crossing of the band, the top was routed once more from the
tree's database with the clock nets on the default rule, ten extra
iterations and congestion allowed (``make top-band``)::

    M2   96 nets cross the band centre,  258 tracks,  37.2%
    M4  103 nets cross the band centre,  208 tracks,  49.5%
    M6   58 nets cross the band centre,  156 tracks,  37.2%
    band       3298 congested gcells, overflow    4894
    lanes      5269 congested gcells, overflow    5520
    Total  3950853  574773  14.55%  13 /  6 / 10430

257 nets cross the band at its centre against the plan's 160, and M7 carries
78 units of demand in the whole die: the router keeps almost everything in
the band and pushes horizontal wires over the lanes, where no horizontal
layer is free. The congested gcells name the configuration ports, the
engine's read data (``lane_rdata``), the pixel bus (``bus_data``) and the
egress merges, as in ``top-2``.

After ``top-4`` the top was built again with ``make top-cts top-band`` from
the same netlist and views. Placement, tree and band figures came out
identical, and build/top holds that database.

Not run: detailed routing and everything after it.

.. image:: top-3.png
