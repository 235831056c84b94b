top-2: top global route with the lane-2 abstract, stopped on band overflow
==========================================================================

The top was synthesized on 43aaf3c (17,996 logic cells, lanes apart) and
placed with eight instances of the ``lane-2`` abstract in a die of
862.7 x 195.2 um, two rows of 208.2 x 88.6 um lanes around a 9.99 um band
with 9.94 um channels. Placement closed with +13.4 ps of worst slack at the
slow corner with ideal clocks. The picture (``top_placed.png``) shows the
lanes in grey, the band and the centre channel.

The clock tree that followed used lane views written from the placed lane,
without its own tree, and shows the fault already described in ``top-1``
(worst slack -13.0 ns after the tree). Its figures are not a result.

Global route on M2 to M7 did not converge and was stopped after 18 of its 30
extra iterations. The congestion reports give::

    iteration  congested gcells  overflow  overflow inside the band (y 88 to 108 um)
        5            8,917        16,964        12,866
       10            7,018         8,765         6,367
       15            9,559        13,302         7,077

Most of the overflow is horizontal and lies in the band. The nets named most
often in the congested gcells are the configuration port logic
(``g_config_port[*].u_config_port``), the pixel bus (``bus_data``), the lane
read data gathered to the configuration engine (``lane_rdata``,
``cfg_rdata``) and the egress merges. The band was sized for one pixel bus
and one record stream per half, about 160 wires at its centre. The read data
of the eight lanes, 256 wires, runs along the band to the engine at its west
end, and the configuration ports sit in the band instead of in the north and
south margins, because the margins are only 4.05 um and hold no rows for
them.

Fix for the next run, as the plan's budget for the band requires:

- pass the configuration read data from port to port with one 32-bit OR
  chain per row of lanes, registered at each port, so that 64 wires instead
  of 256 reach the engine;
- keep the configuration and scan margin registers in the north and south
  margins by region, with the margins sized from their cell area.

Not run: detailed routing and every later step of the top.

The worst path printed after placement (``paths/top-2_setup.txt``) is the
bounded crossing from the APB slave's held address to the configuration
engine, with 571 ps of slack against its one-period bound. The core clock's
own worst slack was +13.4 ps.
