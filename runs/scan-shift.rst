Scan shift simulation
=====================

The lane has four scan chains, ``scan_in[3:0]`` to ``scan_out[3:0]``, all in
``clk`` and stitched by location after global placement. Every scan
flip-flop is an SDFH cell, which has only a ``QN`` output, so each one
inverts the data that it passes on. At the top, chain k (0 to 7) starts with
the core flip-flops nearest lane k and then runs through that lane's four
chains in order. Chain 8 holds the ``pclk`` flip-flops. The first stages of
the synchronizers and the asynchronously reset stages of the reset
synchronizers are plain flip-flops and stay off the chains.

How the check works
-------------------

``scripts/scan_shift.sh`` first traces every chain in the netlist from its
``scan_in`` port. It follows the ``SI`` pins through buffers and inverters
and, at the top, through the lane chains as traced in the lane netlist. It
counts the flip-flops and inversions of each chain and fails when any of the
following is found:

- a chain that stops, forks, holds no flip-flop or ends at another
  ``scan_out`` bit
- a scan flip-flop on no chain, or one reached twice
- a lane chain that no top chain uses, or that two use
- a plain flip-flop other than the two kinds above
- a cell without a simulation model, or a netlist that cannot be read

The netlists are then simulated with behavioural cell models that Yosys
writes from the typical-corner Liberty files, with the clock gate and SRAM
models of ``tb/models``. Yosys cannot read the clock gate's latch from the
Liberty, so every clock gate size that a netlist uses needs a hand-written
model there. The testbench holds ``scan_en`` and ``scan_mode`` high, runs
``clk`` (and ``pclk`` at the top) at 10 ns, and shifts a random pattern of
twice the longest chain plus 64 bits into every chain at once. From the cycle
in which a chain is full, its ``scan_out`` must equal the pattern delayed by
the traced length, inverted when the number of inversions is odd. Any
mismatch or unknown value fails the run.

You run it on netlists written without physical cells (``write_verilog
-remove_cells {TAPCELL* FILLER* DECAP*}``), because the Liberty files hold no
model of them::

    scripts/scan_shift.sh lane LANE_NETLIST
    scripts/scan_shift.sh top TOP_NETLIST LANE_NETLIST

Verilator is the default simulator. ``SCAN_SIMULATOR=icarus`` selects the
four-state simulation, ``SCAN_SEED`` changes the pattern and start state, and
``SCAN_WORK`` moves the work folder from ``build/scan/LEVEL``. At the top the
lane is verilated once as a hierarchical block. Verilating the eight lanes
flat took 35 minutes.

Results
-------

The lane netlists came from the ``lane-3`` database after the clock tree
(``4_cts.odb``) and from the routed ``lane-4`` database (``6_final.v``). The
top netlists came from two top databases after the clock tree, an earlier
build with 3,812 top scan flip-flops and a later one with 3,838, and the
last top netlist from the routed ``top-8c`` database, whose detailed route
was cut at three passes (``top-8.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Netlists
     - Simulator
     - Chain lengths
     - Bits compared per chain
     - Mismatches
     - Wall time
   * - lane
     - ``lane-3``, 4_cts
     - Verilator
     - 1,659, 1,659, 1,659, 1,656
     - 1,723 to 1,726
     - 0
     - 2 min 15 s
   * - lane
     - ``lane-3``, 4_cts
     - Icarus
     - 1,659, 1,659, 1,659, 1,656
     - 1,723 to 1,726, no unknown value
     - 0
     - 8 min 12 s
   * - lane
     - ``lane-4``, routed
     - Verilator
     - 1,659, 1,659, 1,659, 1,656
     - 1,723 to 1,726
     - 0
     - 2 min 22 s
   * - top
     - earlier top and ``lane-3``, 4_cts
     - Verilator
     - 6,884 to 7,276, chain 8 98
     - 7,340 to 7,732, chain 8 14,518
     - 0
     - 4 min 51 s
   * - top
     - later top, 4_cts, and ``lane-4``, routed
     - Verilator
     - 6,982 to 7,255, chain 8 100
     - 7,319 to 7,592, chain 8 14,474
     - 0
     - 4 min 20 s
   * - top
     - ``top-8c``, routed (``6_final.v``), and ``lane-4``, routed
     - Verilator
     - 6,981 to 7,257, chain 8 100
     - 7,321 to 7,597, chain 8 14,478
     - 0
     - 6 min 25 s
   * - top
     - ``top-14e``, routed (``6_final.v``), and ``lane-5``, routed
     - Verilator
     - 6,981 to 7,257, chain 8 100
     - 7,321 to 7,597, chain 8 14,478
     - 0
     - 3 min 29 s
   * - lane
     - ``lane-6c``, routed
     - Verilator
     - 1,656, 1,656, 1,656, 1,656
     - 1,720
     - 0
     - 54 s

Every chain has exactly as many inversions as flip-flops, so no inverter
lies between two chain elements.
The lane keeps no plain flip-flop. The later top keeps ten off its chains,
the first stages of six synchronizers and the two stages of each reset
synchronizer. The last top run reported::

    trace: kpd_top, 25156 cells, 3838 scan flops
    chain 0: length 6995, inversions 6995, compared 7579, mismatches 0, unknown 0
    chain 8: length 100, inversions 100, compared 14474, mismatches 0, unknown 0
    SCAN PASS
    scan_shift: finished in 260 s

The top build takes about 3.5 minutes of that time and the simulation under
a minute. The lane simulation takes under a second.

Broken netlists
---------------

``tests/scan/run_bad_netlists.sh LANE_NETLIST`` makes three broken copies of
a lane netlist and requires each run to fail for its own reason. On the
``lane-3`` netlist all three failed, and the script passed in 2 min 48 s:

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Result
   * - ``cut``
     - ``SI`` of the first scan flip-flop tied to 0
     - ``trace: kpd_lane chain 0 stops after 458 flops`` and ``1201 scan
       flops on no chain``
   * - ``swap``
     - ``SI`` nets of the first and last scan flip-flop exchanged
     - ``trace: kpd_lane chain 0 leaves at scan_out[1]``, and chain 1 at
       ``scan_out[0]``
   * - ``shift_enable``
     - ``SE`` of the first scan flip-flop tied to 0
     - traced as whole, then ``chain 0: length 1659, inversions 1659,
       compared 1723, mismatches 894, unknown 0`` and ``SCAN FAIL``

The third copy shows that the simulation, and not only the trace, can fail.

Not checked
-----------

The top was not simulated in Icarus. The lane took 8 minutes there, and the
top is about eight times larger with four times as many cycles. Verilator has
no unknown value, so its runs start from random state. State that the shift
does not flush then shows as mismatches rather than as unknown values. Only
shifting is simulated, not capture, and the cell models have no delays, so
hold on the chains is left to the sign-off timing of the shift mode.
