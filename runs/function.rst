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

Top coverage
------------

The top's coverage check already passed on commit c71ece6, the first with
the configuration port chain, before any change to the bench. The lane
figures are from ``signoff run signoff/lane.toml --only coverage`` on the
same RTL.

.. list-table::
   :header-rows: 1

   * - Level and bench
     - Lines
     - Branches
   * - lane, lane bench
     - 956 of 957 (99.9%)
     - 337 of 344 (98.0%)
   * - top, eight runs, commit c71ece6
     - 1353 of 1358 (99.6%)
     - 512 of 522 (98.1%)
   * - top, nine runs, commit c619fd7
     - not measured, a run fails
     - not measured, a run fails
   * - top, nine runs without the failing case
     - 1356 of 1358 (99.9%)
     - 514 of 522 (98.5%)

The only top logic left unreached was the late-issue path of
``kpd_apb_slave`` (lines 80 and 104 to 106), where the slave starts an
access while its toggles differ and issues the request once they agree.
With both clocks running no access gets there. After a time-out the slave
answers with ``apb_pslverr`` until the toggles agree, and after ``presetn``
the core clears its acknowledge toggle a few ``pclk`` cycles before the
slave leaves reset. The bench gained the run ``resets`` with group
``stopped`` (seed 17, 27 us simulated), which pulses each reset while a
clock is stopped in the access phase of a word-3 table write:

.. list-table::
   :header-rows: 1

   * - Case
     - Checked
     - Result
   * - ``presetn`` with ``pclk`` stopped
     - the write is abandoned, a read started as ``pclk`` runs again is
       served, the entry holds its old or its new value, no access is
       repeated
     - pass
   * - ``presetn`` with ``clk`` stopped, and a ``LANE_STATUS`` read started
       in the first ``pclk`` cycle after the release
     - the read is served once ``clk`` runs, the write never reaches the
       table, no access is repeated
     - pass, and reaches the late-issue path
   * - ``presetn`` with ``clk`` stopped, no access until ``clk`` runs
     - the write never reaches the table
     - fails
   * - ``rst_n`` with ``pclk`` stopped
     - the write ends with ``apb_pslverr`` once ``pclk`` runs, the entry
       holds its old or its new value, the core recovers as after any
       ``rst_n``
     - pass

The third case fails with every seed tried (17 to 21). With seed 17 the run
prints::

    [  20629.227 ns] ERROR presetn with clk stopped: abandoned write performed once clk ran, lane 1 entry 255 reads a36c71f9873bad5035b6fffda0ab5718, expected 18513ad5de7b2f50eae33226c9bf2198

``clk`` stops before the write starts, so the core cannot have performed
it. ``presetn`` clears the request toggle, but the core clears its
acknowledge toggle only when it sees the APB reset through its synchronizer
on ``clk``, and that reset has ended before ``clk`` runs again. Both toggles
were high before the write, so the core then finds them unequal and
performs the held access, which is the abandoned write. The interface
specification (Resets) says that an access the core has not performed when
``presetn`` falls never will be, and it sets no condition on ``clk``. The
fix in the design review (Second review, case 3) relies on each reset being
passed to the other domain. For the core reset, ``kpd_top_reset`` holds a
flag until the APB side has echoed it, even with ``pclk`` stopped, but the
APB reset has no such hold. The case stays in the bench and fails until the
RTL is changed.

While that run fails, the coverage and mutant checks stop before they
measure. ``signoff run signoff/top.toml --only
lock,design,bench,coverage,mutants`` on commit c619fd7 printed:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    FAIL  bench        12 of 13 items passed, 376 s
            note: the runs took 309 s in all; over 40 s makes gatesim and mutants slow
    ERROR coverage     1 of 2 items passed, 459 s
    ERROR mutants      0 of 1 items passed, 705 s

The figures without the failing case come from a clean copy of commit
c619fd7 with only that one call removed from the bench. They show what the
bench reaches once the RTL is fixed, if the fix changes nothing else.
``signoff run signoff/top.toml --only
coverage,mutants`` on that copy passed both checks. The mutant draw with
seed 1 caught 27 of 30 over all modules and 20 of 20 in control logic. The
three survivors are lane datapath bits that no top case exposes: a mirror
tap in ``kpd_gather``, bit 0 of the grid shift in ``kpd_region_index`` and
one window bit feeding the Harris column sums.

Two items stay unreached. No top case configures grid shift 1 or 2, so
lines 58 and 59 of ``kpd_region_index`` are not reached, and the lane bench
reaches shift 1 only. The top bench cannot set them itself, because the
records expected from the reference model depend on the table entries that
the grid selects. Six branch arms of ``square_rows`` in
``kpd_harris_column`` (lines 45 to 61) cannot be reached by any input. The
function runs with ``shape`` set only at elaboration, to plan the adder
tree, and at run time only with ``shape`` clear. Its three width tests hold
for both sizes that it is given (9 bits into 19 and 10 bits into 21). No
exclusion was added, because the check passes without one and an exclusion
that stops matching after an edit fails the check.

The fault was mended in commit bb236c3: ``kpd_top_reset`` now holds the APB
reset for the core as a flag until the core echoes it, and the APB slave
issues no request until the echo has dropped. On that commit
``signoff run signoff/top.toml --only lock,design,bench,coverage,mutants``
passed every check:

.. code-block:: text

    PASS  bench        13 of 13 items passed, 257 s
    PASS  coverage     3 of 3 items passed, 430 s
    PASS  mutants      2 of 2 items passed, 1103 s

Lines 1,361 of 1,363 (99.9%) and branches 516 of 525 (98.3%) are covered.
The mutant draw with seed 1 caught 27 of 30 over all modules and 20 of 20 in
control logic, with the same three lane datapath survivors as above. The
four-state reset check (``scripts/xreset.sh top``) passed on the same commit.
