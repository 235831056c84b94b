lane-4: the lane routed to GDS and its first whole sign-off run
================================================================

``lane-4`` took the lane of commit c0adab8 (lane RTL unchanged since
43aaf3c) from synthesis through detailed routing, fill and GDS, with 28
spare clusters (364 cells, 1% of the cells placed at that point) added after
global placement. The floorplan, grid and scan are those of ``lane-3``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - placed
     - +2.8
     - ideal clock
     - 
   * - clock tree
     - +0.1
     - +10.0
     - 4,357 hold buffers
   * - global route
     - +0.03
     - +10.0
     - 514 more hold buffers, no overflow
   * - detailed route
     - 
     - 
     - 12,386 markers after the first pass, 1,906, 1,199, 38, 2, then 0;
       1 h 36 min on 6 threads
   * - sign-off (SS / FF, extracted)
     - +12.7
     - +3.8
     - every mode and corner

Detailed routing took most of the run. It shared the machine with the top's
runs, so its time is an upper bound.

``signoff run signoff/lane.toml --record`` on this database ended with
``SIGNOFF OPEN``: 23 checks passed, and four are open in signoff/pending.

.. code-block:: text

    OPEN  ir     drop/VDD: 1.2956 % (at most 1), 9.07 mV at clkbuf_4_14__f_clk_regs (125.766, 65.07)
    OPEN  clocks port_skew/func/SS/clk: 0.054304 ns (at most 0.05), 4 of 210 port registers over
    OPEN  electrical slew/func/SS: 1 pins over; worst u_harris/u_column/u_tree_yy/place3018/A 0.3368 ns (at most 0.32)
    OPEN  rtl    registers: 1713 of 6393 registers' next states differ from the RTL

The first whole run (without ``--record``) had also failed ``structure`` on
the reserved record bits, which are constant outputs, and on ``scan_mode``,
which the lane does not read. Both are now listed under ``[[allow]]`` with
their reasons.

Figures of the run: utilization 63.0% after routing (55.96% at the start),
placed cells 41,625, power 42.1 mW at the workload (27.5 mW of it the macros,
an estimate, since their views are typical only), wire length 201,644 um,
DRC clean with 13,766 markers in the rules that stock blocks break too,
coverage 99.9% of lines and 98.0% of branches, mutants 90% and 95%.

Causes and what is not done:

- The drop of 1.30% against the lane's 1.0% share comes from the M5 and M6
  strap pitch. A denser lane grid needs a new floorplan and a full lane run,
  which has not been made.
- The port registers' spread (54.3 ps against 50 ps) and the one slew miss
  need an ECO stage on the routed database, which is not written yet.
- The ``rtl`` check matches registers by name. The flow's synthesis names
  the bits of unpacked arrays (``base[3]`` in ``kpd_lane_config``) and the
  ports of the region unit differently from the check's own RTL read, so
  1,713 registers are compared with the wrong partner. ``equiv`` (the
  synthesized against the final netlist) passes. This has not been resolved.

The scan shift simulation (``scripts/scan_shift.sh lane``) passed on this
run's ``6_final.v``.

.. image:: lane_routed.png
