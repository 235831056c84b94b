top-1: top floorplan and placement bring-up
===========================================

The top flow was brought up in several runs. The first three faults below were
met on an early lane abstract, before the lane RTL was complete, and their
figures are not kept. The last three were met with the abstract of the first
lane placement. None of these runs is a result.

Supply rail on the die edge. With the core equal to the die, the lowest VSS
rail lay on the die edge, pdngen dropped its vias, and the grid check stopped
the floorplan::

    [WARNING PDN-0195] Removing 43 via(s) between M2 and M7 at (251.1000 um, 0.0010 um) for VSS
    [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (859.410um, 0.009um), layer: M1.
    [ERROR FLW-0927] grid check of VSS failed: PSM-0069

The core now stops two rows (0.54 um) short of the north and south die edges.

Lanes off the track grid. place_macro moves a block so that its pins sit on
the M5 tracks, which pushed the east lanes past the core::

    [INFO MPL-0035] Macro u_lane3 placed. Bounding box (652.080um, 4.050um), (859.440um, 92.610um). Orientation R0
    [WARNING FLW-0931] macro u_lane3 lies outside the core

The channel is now 9.936 um, a whole number of sites and of M5 pitches, so the
lanes land where the outline puts them.

West pins. The 107 APB, clock, reset and test pins did not fit the band's
8 um of west edge on M4 alone::

    [WARNING PPL-0110] Constraint has 107 pins, but only 84 available slots.
    [ERROR PPL-0111] 1 constraint(s) does not have available slots for the pins.

The top places its horizontal pins on M4 and M6.

Chain ports at the core clock. In the flow mode the scan ports were timed at
1 GHz, and the path from ``scan_in[3]`` on the west edge to the first flip-flop
of its chain in the egress, 450 um away through eight buffers, failed by
219 ps. The chain ports and the test controls now take ten core cycles in the
flow mode only, as in shift. With that, the top placed with +5.6 ps of setup
slack and +8.3 ps of hold slack at ideal clocks.

Clock tree against a placed lane. The abstract of a lane without its tree gives
the lane's clock pin 2,306 fF and a maximum clock tree path of 944 ps. The
top's tree builder balanced the register tree against it with a chain of
delay buffers on ``clk`` (``delaybuf_0_clk`` to ``delaybuf_66_clk`` and more),
and after the constraints were read again the worst slack was -6.6 ns. Lane
views for the top's clock tree must come from the lane after its own tree
(``LANE_VIEW_STAGE=4_cts``).

Synthesis behind the flow's back. Editing the top constraints made the flow's
own make rules synthesize the top again, with the layout's cell list, which
allows SLVT::

    slvt_share: 20360 cells: RVT 11694, SLVT 8666, LVT 0, other 0
    slvt_share: FAIL, 42.56% of cells are SLVT, limit 25%

The Makefile now runs every stage through the flow's do- targets and keeps the
dependencies itself.
