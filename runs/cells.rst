Lane cell count and samples per cycle
=====================================

The lane was synthesized with the project flow (``make lane-synth``) at each
value of ``SAMPLES_PER_CYCLE``, with the value passed as a top parameter
(``VERILOG_TOP_PARAMS``). Logic cells are all cells of the synthesized
netlist less buffers, ties and the six macros, as the sign-off size check
counts them. The specification plans 24,000 lane cells, and its locked
ceiling is 48,000.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``SAMPLES_PER_CYCLE``
     - Cells
     - Buffers and ties
     - Logic cells
     - Centre row (cycles)
     - Throughput (Gpix/s)
   * - f73297c (first synthesis)
     - 4
     - 38,192
     - 2,437
     - 35,755
     - 3,836
     - 2.002
   * - 43aaf3c
     - 2
     - 34,355
     - 1,978
     - 32,377
     - 7,664
     - 1.002
   * - 43aaf3c
     - 4
     - 35,789
     - 2,162
     - 33,627
     - 3,836
     - 2.002
   * - 43aaf3c
     - 8
     - 43,561
     - 2,788
     - 40,773
     - 1,922
     - 3.996

The first synthesis put 16,212 cells in the Harris unit. Its response stage
now shares one Booth multiplier over the four cycles of a centre step, and
its adders are written out as prefix adders, which brought the unit from
26,002 to 14,359 cells in a synthesis of the unit alone.

``SAMPLES_PER_CYCLE`` = 4 is chosen. The value 2 comes nearer 24,000 cells
but halves the lane rate, so the block would reach about 1.0 Gpix/s against
the specification's 2.0. The value 8 adds 7,100 cells of gather selects and
doubles a rate that is not needed. At 4 the lane is 33,627 logic cells, 40%
over the plan and within the ceiling. The excess is mostly the Harris column
stage, which forms 21 products per cycle so that no row start costs cycles
(design review finding 11), and the flip-flops, which need an inverter each
because the kit's flip-flops have only an inverted output.

The row times are those of the lane bench (``bench_lane_row_cycles``) at 4,
and of the lane bench's runs at 2 and 8 with the lane built for them.
