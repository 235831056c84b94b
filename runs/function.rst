Function runs
=============

These runs judge the RTL before layout. Each was made on a clean checkout of
the commit named, so that files in progress in a working tree could not
enter it.

Lane and top benches
--------------------

``signoff run signoff/lane.toml --only lock,design,bench`` on commit 79d51fe
passed all ten lane runs in 31 s of wall time, with
``bench_lane_row_cycles`` = 3836 and ``bench_lane_edge_row_cycles`` = 965.
``signoff run signoff/top.toml --only bench`` on commit 12dda76 passed all
eleven top runs in 50 s of wall time, with ``bench_gpix_per_s`` = 2.0021.

Two design faults were found by the top bench and fixed at their cause:

.. list-table::
   :header-rows: 1

   * - Run
     - Seen
     - Cause and fix
   * - ``resets``, group ``core``
     - A ``LANE_STATUS`` read started in the ``pclk`` cycle in which
       ``rst_n`` rose ended without ``apb_pslverr``.
     - The APB side served requests during the core reset stretch. It now
       ends every access that starts before the core has left reset with
       ``apb_pslverr`` (commit f65331f).
   * - ``resets``, group ``short``
     - ``ERROR stream port open 3 edges after rst_n rose (s_axis_tready 1)``
       after ``rst_n`` pulsed with ``clk`` stopped.
     - ``ready`` was cleared only by the registered credit reset, which
       asserts one edge after the synchronizer releases when ``clk``
       restarts. It is now also cleared by the synchronizer output, and the
       acceptance register takes only the port handshake (commit 12dda76).

Mutant baseline
---------------

The first mutant trial failed with no mutant applied. Yosys writes a
left-hand part-select with a run-time index as a negative-offset select,
which Verilator then evaluates wrongly, so the staging register of the lane
configuration block and the score-row word of the suppression unit took
wrong values in the netlist that the mutant check simulates. Both writes now
go through per-word selects (commit 79d51fe), and the baseline passes.

Four-state reset check
----------------------

``scripts/xreset.sh`` runs each level in Icarus from an unknown start and
fails when a control output is unknown after reset. Both levels pass on
commit d3435d8. With the record FIFO's ``not_empty`` flag left without
reset (a copy of ``kpd_record_fifo.sv`` passed as an override), the lane
check reports ``XRESET FAIL: 400 unknown control output samples`` and exits
1. A copy with the record credit counter left without reset still passed,
because the counter only gates a send that the empty FIFO never asks for.

Lane mutants
------------

``signoff run signoff/lane.toml --only bench,mutants`` on a clean checkout.
The first draw left eight survivors, mostly FAST decisions near the
threshold and a table entry rewritten after it had been fetched. The lane
bench gained the run ``near`` with two noise cases near the FAST limits,
extreme Jacobians, every ring offset code and a rewrite of a fetched entry
(commits 555f1e3 and c8de3fc).

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - seed 1, all modules
     - 22 of 30
     - 27 of 30
   * - seed 1, control logic
     - 19 of 20
     - 19 of 20
   * - seed 2, all modules
     - not run
     - 30 of 30
   * - seed 2, control logic
     - not run
     - 18 of 20

Coverage on the same commit reaches 861 of 862 lines and 305 of 306
branches. The line not reached is the grid shift of 1 or 2 in
``kpd_region_index``, which no case uses.

The survivors that remain are listed with their reason. A high bit of a
square in ``kpd_harris_response`` shows only when a + c, a - c or b reaches
256 at an unclamped keypoint, which no case produces yet. The reset value of
``harris_valid`` lets one column of stale data into the sliding sums, which
leave them seven columns later, before the first centre of row 8. The others
(a prefetch register loaded two cycles early from the wrong pair, a refetch
request that starts one cycle late, a look-ahead word loaded early and
overwritten, and bit 3 of a stored row count on odd rows) change no output.

Top mutants
-----------

``signoff run signoff/top.toml --only bench,mutants`` on clean checkouts.
The draw covers every module of the top's RTL, the lanes included.

.. list-table::
   :header-rows: 1

   * - Bench
     - Seed 1 (all, control)
     - Seed 2 (all, control)
   * - 555f1e3
     - 26 of 30, 19 of 20
     - 27 of 30, 17 of 20
   * - 07f8962
     - 26 of 30, 20 of 20
     - 27 of 30, 19 of 20

The bench now checks ``apb_prdata``, ``apb_pslverr`` and ``apb_pready`` at
every ``pclk`` edge and the record port while ``m_axis_tvalid`` is low,
drives random write data on reads, and pulses ``presetn`` after a
``TOP_STATUS`` clear, which caught an APB reset synchronizer stuck at 0. The
last commit (c6a284b) was not run through the whole mutant check again.

Survivors left at the top are lane datapath bits reached only by the lane
bench (a Harris response bit, a mirror tap for an offset code no top case
uses, a score-path flag seen only when a start of image meets scores in
flight), the region index row term and small grid shifts, which no top case
uses because every top image is shorter than one grid band, and one
``timed_out`` assignment that the slave's state machine makes unreachable.
