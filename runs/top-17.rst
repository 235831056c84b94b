top-17: the top on the lane that make builds
=============================================

``top-17`` is the top on ``lane-7``'s views and GDS (the lane that ``make``
builds and that passes its whole sign-off), with the rules of ``top-16``: the
grid on the lanes' centre lines and the 43-row band. It is the first top to
run the new repair stage on its routed database (``flow/top/repair.tcl``)
and the first whole top sign-off since ``top-8c``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - global route, after repair
     - 62 gcells over (M2 10, M3 19, M4 9, M5 2, M6 20, M7 2), against 1,389
       on ``top-15b``; setup TNS 0 (worst +0.2 ps); hold -27.8 ps, TNS
       -58.0 ps, at the skid buffer behind ``m_axis_tready``
   * - detailed route
     - no marker after 12 passes (8,585 after the first), 44.5 minutes on
       six threads, 30.5 GB peak, 249,605 um
   * - routed top, extracted
     - setup -5.7 ps, hold -32.9 ps (TNS -357.5 ps); lane scan_in slews up
       to 88.1 ps against 60 ps
   * - repair stage
     - 24 scan hop buffers, 8 slew buffers; 25 registers still missing hold
       after hold repair get four times their miss as extra setup
       uncertainty, setup repair speeds their paths up, and hold repair then
       meets them; 294 instances new or resized, 587 nets rerouted, no
       marker after 6 passes (23 minutes)
   * - repaired top, extracted
     - setup -12.2 ps (TNS -196.2 ps), hold +10.0 ps
   * - threshold swaps
     - 3 cells to SLVT, their nets routed again without a marker; setup
       +1.2 ps and hold +10.0 ps on the repair's extraction

The reroute of the repair makes setup worse, as on ``top-15a``'s trial
(-11.4 ps to -19.5 ps): the rerouted nets come out longer than their
estimate. The threshold swaps now end the repair stage
(``flow/top/vt_swap.tcl``). In this session they were run on the repaired
database by a session that loads its result and extraction and sources the
same file, and the final report and GDS were written into a separate folder
(``build/top-17-swap``); a ``make`` from a clean checkout runs the repair and
the swaps in one session.

Sign-off
--------

The whole run (``signoff run signoff/top.toml`` on the repaired top before
the threshold swaps, pending rows of ``top-14e`` still in place) and a
timing run on the top after the swaps:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.013114 ns (at least 0), m_axis_tready to u_egress/skid_data[9]$_DFFE_PP_/D; 54 of 8631 endpoints miss
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.063568 ns (at most 0.05), u_egress/skid_data[15]$_DFFE_PP_/CLK at 0.8467, mean 0.7832
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.0944 % (at most 2), 14.7 mV at clkbuf_5_7_0_clk (316.17, 107.73)
           fail drop/VSS: 2.5693 % (at most 2), 18 mV at clkbuf_5_7_0_clk (316.17, 107.46)
   FAIL  routing      5 of 6 items passed
           fail pending/*: nothing fails under the pending row top:routing:*: remove the row
   FAIL  lvs          7 of 8 items passed
           fail pending/shorts: nothing fails under the pending row top:lvs:shorts: remove the row
   PASS  electrical, equiv, rtl, gatesim (18 of 18), bench, coverage, crossings, power (351.4 mW), grid, placement, macros

   after the swaps (--only timing):
   PASS  slack        36 of 36 items passed        setup +0.6 ps at SS, hold +9.8 ps at FF
   FAIL  clocks       15 of 16 items passed        port_skew/func/SS/clk: 0.063607 ns

The whole run then went on:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5318 s
           fail pending/rule/M5.S.1: nothing fails under the pending row top:drc:rule/M5.S.1: remove the row
           note: the deck ran on 355 of the die's 1771 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   FAIL  record       13 of 15 items passed
           fail wire_length_um: 2.4975e+05, recorded as 2.7097e+05 (within 5.42e+03)
   SIGNOFF FAIL top (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, record; open: ir

The routing, LVS and DRC failures are only the three pending rows of
``top-14e``, which are now removed. The record check compares with the
figures of ``top-8c`` in ``runs/signoff.csv``; this run was not made with
``--record``, since it does not pass.

Port registers. The top's port registers hang on leaf buffers under the
register tree's fifth level, and at SS they come 63.6 ps after the mean of
the top's registers (783.2 ps). Moving them to an earlier tap costs the same
amount of setup on ``m_axis_tready`` into the skid buffer, whose 500 ps
input budget and 340 ps of logic at SS leave no room today. This needs a
change of the tree step (``flow/top/lane_clock.tcl``) together with a faster
``m_axis_tready`` fan-out, and a rerun from the clock tree, which was not
made.

Drop. The lanes now read 0.7% to 1.8% at their centre lines. The worst
point is a clock buffer of the band midway between two band joins to M7,
which stand 21.6 um apart for each supply. The grid was rebuilt on the same
routed layout with M9 straps every 5 um (bumps moved onto them) and with
2.0 um M9 straps, and the ``ir`` check run again:

.. list-table::
   :header-rows: 1

   * - M9
     - VDD
     - VSS
   * - 1.7 um every 10 um (``top-17``)
     - 2.09%
     - 2.57%
   * - 1.5 um every 5 um
     - 2.11%
     - 2.53%
   * - 2.0 um every 10 um
     - 2.07%
     - 2.54%

So the rest of the drop sits in the band's M1 and M2 rails between joins,
not above M7. Lane plus top is 0.38% + 2.57% = 2.95%, inside the
requirement's 3% per rail, but the top's 2.0% share is not met.

Own checks
----------

- Scan shift on the swapped top's netlist with ``lane-7``'s: nine chains
  (6,941 to 7,301 flip-flops, and 100 on ``pclk``), no mismatch, no unknown.
- SLVT: 0.37% of the top's cells (87 of 23,201).
- ``scripts/targets.py`` on ``lane-7`` and ``top-17``: drop 0.377% + 2.569% =
  2.947% against 3.0%, PASS; insertion delay and skew 400.7 ps and 95.8 ps
  (lane), 783.2 ps and 107.6 ps (top).
- Flat timing of ``top-17`` (after the swaps) with ``lane-7``, sign-off
  netlists and SPEFs:

  .. code-block:: text

     mode   corner   setup_ps setup_tns_ps    hold_ps  hold_tns_ps unannotated arrival_ps    port_ps result
     func   SS           -2.6         -6.4       30.2          0.0           0      784.6  67.4/50.0   FAIL
     func   FF          212.3          0.0       -3.6        -33.9           0      482.3  43.6/50.0   FAIL
     shift  SS          746.7          0.0       30.2          0.0           0      784.6 67.4/500.0   PASS
     shift  FF          884.3          0.0       -3.6        -33.9           0      482.3 43.6/500.0   FAIL
