lane-2: lane placed with the shared Harris response
===================================================

``lane-1``, the first placement of the full lane RTL, ended global placement
repair at -394.8 ps with 135 failing endpoints, every one of the worst inside
the Harris response::

    final | 22 | 3675 | 277 | 4 | 998 | +0.4% | -394.845 | -32250.6 | -12253.3 | 135 | u_harris/u_response/first_low[1][20]$_DFF_P_/D

The response stage formed each product with a plain multiply and each sum
with a plain add. Synthesis mapped these into rippled carry chains of about
45 ps a bit, so every stage with a 20-bit sum after a product missed, and the
response alone held 15,926 cells although it is needed only once per centre
step.

The response now shares one Booth multiplier for each of M J, J^T P and the
response over the four cycles of a centre step, and its adders are written
out as prefix adders. The column squares are summed in a Dadda tree split
over two cycles. The unit fell from 26,002 to 14,359 cells in a synthesis of
the unit alone, and its latency rose from 16 to 23 cycles, which the lane
absorbs (the record FIFO bound at ``SAMPLES_PER_CYCLE`` = 4 stays at five
records in flight).

``lane-2`` (``make lane-place`` on 43aaf3c, 6 threads) then closed at
placement::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -110.571 | -1063.1 | -1008.0 | 24 | u_harris/u_column/gradient_sum[68]$_DFF_P_/D
    final | 0 | 46 | 0 | 0 | 0 | +0.0% | 0.489 | 0.0 | 0.0 | 0 | u_harris/u_column/gradient_sum[68]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane-1``
     - ``lane-2``
   * - logic cells after synthesis
     - 35,755
     - 33,627
   * - starting utilization
     - 56.0%
     - 55.96%
   * - core
     - 203.0 x 84.24 um
     - 203.9 x 84.24 um
   * - WNS after placement repair
     - -394.8 ps
     - +0.5 ps
   * - worst slack after detailed placement
     - not recorded
     - +3.3 ps
   * - SLVT share
     - not measured
     - 0.26%

The floorplan check passed on ``lane-2``: six macros in their columns and
orientations, pins on the north edge in the order configuration and test,
pixels, records, four chains of 1,656 to 1,659 scan flip-flops within
``clk``, every scan enable driven from ``scan_en`` through buffers only, and
signals on M2 to M6. The lane is 208.2 x 88.6 um, 2.35:1, wider than the
plan's 2:1 because its cells take 4,696 um2 against the 3,000 um2 planned.

Not yet run on ``lane-2``: the clock tree, routing and every check after
placement.

The worst setup path after detailed placement (``paths/lane-2_setup.txt``,
+3.3 ps) is now control, not arithmetic: the table-entry handshake from
``u_region/entry_ready`` through the step decision (``step_go``,
``centre_go``) and the table read and write arbitration to
``u_region/refetch``, 24 cells across four modules. It is the first
candidate for a register when the lane is timed after its tree.
