Design review
=============

The plan was reviewed twice before design work by readers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. The plan was then
changed as below. The last column names the test or run that shows each case
handled. Figures and run names refer to the runs table in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With four seam pixels the left lane cannot score column 960 and the
       right lane cannot score 959, so a corner on the seam gives two records
       or a false one.
     - serious
     - Each lane keeps five seam pixels and scores one column beyond its
       stripe for suppression only. Seam regions are loaded identically in
       both lanes. A row takes 2W - 4 cycles.
     - top bench run ``seam`` (corners on columns 958 to 961 of every
       camera, compared with the whole-image result); lane bench run
       ``seam_pair``
   * - 2
     - At a change of level the left stripe's next image starts while the
       right stripe still sends its last row. A seam copy lands in the wrong
       image and the lanes deadlock.
     - serious
     - The source starts a camera's next left image only after the right
       stripe's last row. The top rebuilds the lane flags from its own counts
       and flags a beat out of order in a sticky status bit. A lane never
       waits for a misplaced seam beat.
     - top bench runs ``frameset`` and ``order_error``
   * - 3
     - With registered valid and ready across the lane edge, the lane learns
       of a full buffer a cycle late and sends a record twice.
     - moderate
     - The record interface uses credits like the pixel interface, with two
       credits at reset.
     - lane bench run ``dense`` (random credit return, records one to one);
       top bench scoreboard
   * - 4
     - Counted from the grant at the centre, a record of lane 3 can leave six
       cycles after it leaves the lane.
     - moderate
     - The latency is counted from the lane port through four fixed stages,
       with the skid buffer beside the output register.
     - latency assertions in ``kpd_top``, active in every top bench run
   * - 5
     - The region table macro has no write mask, so four 32-bit writes keep
       only the last word.
     - moderate
     - Words 0 to 2 go to a 96-bit staging register and word 3 writes the
       whole entry in a free cycle.
     - lane bench run ``table``
   * - 6
     - When the 16th record FIFO entry fills, steps already taken still
       produce records, so a long stop of ``m_axis_tready`` loses records.
     - serious
     - Steps stop while the FIFO has K = 8 or fewer free entries, which
       covers the records in flight and the end-of-image record.
     - top bench run ``backpressure`` (10,000 cycles of ``m_axis_tready``
       low over a dense pattern); lane bench run ``dense``
   * - 7
     - A reset of one side of the APB toggle pair makes the core perform a
       write that was reported failed, or creates a phantom access.
     - serious
     - Replaced by second review case 3.
     - top bench run ``resets``
   * - 8
     - A one-cycle ``rst_n``, or one with ``clk`` stopped, releases the top
       before the lane-edge registers, so stale credits enter the counters.
     - moderate
     - The core reset is stretched to 16 ``clk`` cycles after release, and
       the credit counters are released by the reset copy that returns from
       the lane edge.
     - top bench run ``resets`` (one-cycle pulse and stopped ``clk``)
   * - 9
     - A registered ``s_axis_tready`` stays high at the edge where an
       asynchronous reset lands, so a beat is accepted and dropped.
     - minor
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` are gated by
       the asynchronously asserted reset.
     - top bench run ``resets`` (reset just before an edge)
   * - 10
     - All east-west top wires must cross the 10 um band on M2, M4 and M6.
       Separate record paths per lane need about 450 tracks where about 270
       are usable.
     - serious
     - One pixel bus and one merged record stream per band half, about 160
       wires at the centre. The plan ran configuration, scan and reset in
       the north and south margins. The margins hold too few rows for the
       ports (run ``top-4``), so the configuration bus became a registered
       chain through the ports along the band: 82 wires at the centre
       instead of 256 read-data wires and a 46-wire broadcast.
     - top global route, overflow and congestion at the band centre (runs
       ``top-2`` and ``top-3`` with the star; ``top-5`` with the chain)
   * - 11
     - The eight one-cycle steps at a row start need six column sums in six
       cycles, so rows take 3,856 cycles and the block falls to
       1.992 Gpix/s.
     - serious
     - The Harris column stage forms one column per cycle (21 products a
       cycle).
     - top bench run ``workload`` (``FIGURE gpix_per_s``); lane bench run
       ``throughput``
   * - 12
     - The locked cell count was read as the ceiling of the synthesized
       count.
     - not a fault
     - The locked count is twice the estimate by intent.
     - first lane synthesis, cell count in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Suppression decides a corner a row after it was scored. Only its 8-bit
       score is kept in the score buffer, and no macro has room for its
       Harris response and polarity, so the record would carry the values of
       the pixel a row below.
     - serious
     - Record bits 28:13 and 4 are reserved as zero. The score field is the
       suppressed score, and the region is derived from the corner's own
       coordinates.
     - lane and top bench scoreboards (every record compared with the
       reference model)
   * - 2
     - After a core reset in mid-image the stripe counts restart at zero
       while the source continues mid-row, so images stay displaced.
     - serious
     - After a reset or an order error a camera is out of step. Its beats
       are accepted and discarded until the left stripe starts an image, and
       the right stripe is taken from its next start of image.
     - top bench runs ``resets`` and ``order_error``
   * - 3
     - Reloading each toggle from the other side's copy on reset repeats a
       write after a lone ``presetn``, and at power-up a toggle can circulate
       and create an access.
     - serious
     - Both toggles are cleared while either domain is in reset, with each
       reset passed to the other domain through a synchronizer. Accesses
       during a core reset end with ``apb_pslverr``.
     - top bench run ``resets`` (each reset in each APB phase, both
       together)
   * - 4
     - After a time-out the next access sees equal toggles and completes
       without being performed.
     - serious
     - After a time-out the request, address and data are held, and every
       later access ends with ``apb_pslverr`` until the late answer has
       arrived and been discarded.
     - top bench run ``timeout`` (two accesses with ``clk`` stopped)
   * - 5
     - A registered ``scan_en`` reaches lane flops two cycles after top
       flops of the same chain, so capture happens in different cycles.
     - serious
     - ``scan_en`` and ``scan_mode`` are buffered nets without registers at
       both levels. Boundary registers stand only on ``scan_in`` and
       ``scan_out``, as chain members.
     - the floorplan check of the placed lane (every scan enable pin driven
       from ``scan_en`` through buffers only); the scan shift simulation
       across both levels is still to be written

Review of the configuration chain and the APB reset hold
--------------------------------------------------------

Two later changes were reviewed in the same way: the configuration chain,
in which accesses and answers pass through the eight configuration ports in
the order of lanes 0, 4, 1, 5, 2, 6, 3 and 7, and the APB reset hold, in
which the slave issues nothing until the core has echoed an APB reset. The
cases were worked on the RTL and run on the review bench in ``tests/review``
(``run_review.sh``, one run per case group). Its monitors check on every
port that each lane access gets exactly one answer before the next is
issued, that two answers never meet in a port and that no access reaches a
port whose lane is in reset.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A write to ``GRID_L1`` of lane 7 starts, and ``clk`` stops on the
       edge at which the request toggle has reached the first or the second
       flop of the core's request synchronizer. ``presetn`` pulses for
       10 ns in the access phase and ``clk`` runs again 200 ns later. On the
       first or second ``clk`` edge the stale toggle starts the engine
       before the APB reset flag has passed its own two flops, and the
       abandoned write is performed (``GRID_L1`` reads the new value). The
       interface promises that it never will be. A time-out followed by
       ``presetn`` has the same window when the request crossed before
       ``clk`` stopped.
     - moderate
     - Fixed. The engine holds every started access for two ``clk``
       cycles before it is performed or enters the chain, and drops it if
       ``apb_rst_in_clk`` rises meanwhile, so the reset flag overtakes any
       request that crossed before ``clk`` stopped.
     - review bench case ``presetn_stopped`` (fails with the request in
       either flop, passes with ``clk`` stopped before it)
   * - 2
     - A read of ``LANE_STATUS`` of lane 5 is under way at the APB, and
       ``rst_n`` falls 0.2 ns after the engine toggles ``acknowledge``. When
       a ``pclk`` edge falls within the next ``clk`` period, the acknowledge
       reaches the slave one edge ahead of the core reset flag, and the
       access ends without ``apb_pslverr`` and with the right data (9 of 16
       tries over the clock phases). The interface requires
       ``apb_pslverr`` for an access during which the core enters reset. The
       top bench run ``resets`` checks this only for resets within 2.2 ns of
       the access phase, long before the answer.
     - minor
     - Specified in the interface (APB accesses and the core). An access
       during which the core enters reset ends normally, and a read returns
       its data, when the core's answer had already left for the slave.
     - review bench case ``answer_reset``
   * - 3
     - The specification (Top floorplan) and first review case 10 give 79
       wires at the band centre, 46 out and 33 back. The outgoing chain
       carries valid, lane (3), write, address (12) and write data (32),
       49 wires, so 82 cross.
     - minor
     - Fixed: the figure is 82 (49 out and 33 back) in both places.
     - port widths of ``kpd_config_port``

The following areas were worked without finding a fault:

- Chain latency. Register accesses to every lane, back to back, are
  answered 4 + 2p ``clk`` cycles after the engine's bus register, with p the
  lane's chain position (18 for lane 7, 20 for a lane 7 table word), and end
  after 4 to 7 ``pclk`` wait states. With the lane's own limit of 16 cycles a
  lane 7 access takes at most about 38 ``clk`` cycles from the request
  toggle to the acknowledge. At the 1.0 GHz at which ``clk`` must run this
  is far inside the time-out of 256 ``pclk`` cycles (1,280 ns at 200 MHz),
  which a running core could reach only below about 30 MHz (review bench
  case ``chain``).
- Reset release. A lane 7 read started in the first ``pclk`` cycle after a
  4 ns ``rst_n`` pulse ended with ``apb_pslverr`` while the core was in
  reset and was then served with the right data, and no access reached a
  port while its lane's reset copy was asserted. All eight copies are taken
  from the band register at equal depth, and the engine starts only after
  ``credit_rst``, so one lane's copy is never asserted while another's is
  released (case ``core_reset``).
- Answer chain. In every case each lane access got exactly one answer
  before the next was issued, and a lane's answer never met another answer
  in a port, because the engine issues one access at a time and stays busy
  through an abandoned one.
- APB reset hold. ``presetn`` with ``clk`` running in the setup phase, in the
  access phase and while the engine was busy, each followed by an access at
  the release; ``presetn`` with ``clk`` stopped before the request left the
  slave; a time-out followed by ``presetn``; and ``rst_n`` and ``presetn`` in
  both orders with ``clk`` stopped all passed. No abandoned write was
  performed, the first access after the release was served, and the core
  reset cleared the registers (cases ``presetn_running``, ``timeout``,
  ``both_stopped`` and ``presetn_stopped`` with the request not yet
  crossed).

Reads of a lane with pixel traffic running and resets with ``pclk`` stopped
were not run on the review bench. For the first, the region reads of a lane
leave every other cycle free, so a table access waits at most one cycle.

Review of the closure plan
--------------------------

The closure plan that followed the first full pass (``lane-5``, ``top-14e``)
was reviewed in the same way, against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - The port-register limit of 50 ps has no margin across the levels.
       The flat mean is 93% lane registers, so a top port register 48.6 ps
       from the top's mean and lane pins 1.5 ps late already reach 50 ps;
       ``top-14e`` read 58.7 ps flat.
     - serious
     - The limit is split: lane port registers within 35 ps of the lane's
       mean, top port registers within 40 ps of the top's mean, each lane
       clock pin within 5 ps of its target, at SS and FF. After the lane's
       tree, a port register more than 25 ps from the mean moves to a leaf
       of its own clock gate nearer the mean, or gets clock buffers of its
       own.
     - lane sign-off ``clocks`` (``lane-6b``, before the step: 64.2 ps);
       ``scripts/flat_timing.sh`` on the top after its tree and on the
       sign-off runs (not yet run on the new lane)
   * - 14
     - The arc-length ECO needs new flip-flops (bit 104 in the region unit,
       ``arc12`` beside the FAST threshold). The spare clusters hold gates
       only, and ``[frozen]`` ``clock_tree`` fails on an added sink.
     - serious
     - The new registers are added by the ECO script and listed under
       ``frozen.except`` with their reason, and the script stitches them
       into the chain of their neighbours.
     - ``signoff/lane-eco.toml`` (``frozen``) and scan shift on the ECO lane
       (not yet run)
   * - 15
     - OpenSTA refuses ``set_max_transition`` on an instance pin, and a BUFx2
       behind 90 um of M7 gives about 115 ps at a lane pin at SS.
     - moderate
     - The lane's views are written at a 60 ps input transition and carry
       ``max_transition : 60`` on every data input, added by the view
       writer, so the top's repair buffers each lane input at the pin end.
       Sign-off wants a driving cell on every input, so the lane's flow and
       sign-off keep the BUFx2.
     - top sign-off ``electrical`` and flat timing on the new lane (not yet
       run)
   * - 16
     - Band rails left without a join to M7 over a 59.5 um pin region drop
       about 11.5 mV (1.6%) at the edge registers, and the top's drop had
       never been measured.
     - moderate
     - The lane pitch is nine pairs of M7 strap pitches (194.4 um), so the
       straps cross every lane at the same places. The lane's pins leave a
       2.16 um slot under every second strap of each supply, and the band
       keeps its stacks only there, so each band rail meets its supply every
       21.6 um.
     - top sign-off ``ir`` on ``top-14e`` (the drop before the change) and
       on the new top (not yet run); ``scripts/targets.py``
   * - 17
     - The lane cannot pass while the rtl check pairs 1,713 registers wrongly,
       and the top's ``levels`` check needs a passing lane run.
     - serious
     - The points were read: the flow's memory passes widened small arrays
       into one word (``base[0][0..23]`` for ``base[1][6]``). Synthesis now
       maps them word by word, so the flip-flops keep the RTL's names.
     - lane sign-off ``rtl`` (``lane-6b``: 6,655 of 6,655 registers on the
       synthesized netlist; pass on the routed lane)
   * - 18
     - The top drops 9.1% on VDD and 7.7% on VSS against its 2.0% share
       (``top-14e``). Sign-off draws each lane's 60 mA per supply from its
       M6 pins at the lane's centre line. From there the current runs up to
       3 um along each 0.288 um pin to the next M7 strap, and then along
       M7 to M8 straps 50 um apart. Wider M8 and M9 straps (8.5%) and M7
       straps of 1.088 um (8.1%) were not enough.
     - serious
     - A pair of M7 straps stands on each lane's centre line, 0.4 um to
       either side. M8 straps of 1.7 um run every 5.4 um of each supply,
       1.35 um beside each pair of lane pins, and M9 straps of 1.7 um
       every 10 um, every fifth of them under a bump column.
     - top sign-off ``ir`` on the top rebuilt with this grid
       (``runs/top-16.rst``)
   * - 19
     - Global route leaves 1,389 gcells over on M2, M4 and M6 in the band
       west of the centre channel and near the channel between lanes 2 and
       3 (``top-15b``). The band's cells reach 62% of its area there.
     - moderate
     - The band is 43 rows (11.61 um) instead of 37. The die grows to
       767.664 x 220.05 um (168,924 um2), inside the area goal.
     - top global route and detailed route (``runs/top-16.rst``)
   * - 20
     - The lane's Liberty views time the lane without its derates.
       ``write_timing_model`` leaves them out, and the top derates only the
       views' delay arcs, not their setup and hold checks. At lane 2's
       ``pix_data[31]`` the top read hold +13.2 ps at FF, and flat timing of
       ``top-17`` missed it by 3.6 ps.
     - serious
     - The view writer times every input with and without the derates,
       takes out the change in the pin's own arrival, and adds the rest to
       that input's setup and hold constraints (up to 18.2 ps hold and
       36.4 ps setup at FF, 32.3 ps and 66.2 ps at SS).
     - the fast view's hold constraint at ``pix_data[31]`` (149.8 ps, the
       derated lane's figure); flat timing of ``top-18``
   * - 21
     - With joins only under the lanes' pin slots, each band rail runs
       21.6 um between joins of its supply, and a BUFx24 of the clock tree
       (about 55 uA) midway between two joins drops the rail by 10 mV more
       than the rest of the band (``top-17``: 2.09% VDD, 2.57% VSS).
     - moderate
     - The band joins its rails at every strap with no lane pin within
       1.5 um (63 VSS and 51 VDD columns instead of 36 and 35), and the tree
       step moves each BUFx24 of the band to within 2.7 um of a join of
       both supplies.
     - top sign-off ``ir`` on ``top-17``'s layout with the new joins
       (VDD 1.84%, VSS 2.47% at one clock buffer between two joins 21.6 um
       apart) and on ``top-18``
   * - 22
     - The top's port registers hang on leaf buffers behind one more buffer
       for each die edge, 63.6 ps after the mean at SS (``top-17``). Hold
       repair then puts about 180 ps of buffers on ``m_axis_tready``, whose
       paths into the skid buffer miss setup by 2.6 ps in flat timing.
     - serious
     - Each leaf buffer of the port registers hangs directly on one of the
       tree nets that feed the register leaves, chosen among the five
       nearest by its arrival at both corners (at most two leaves a net).
       The leaves come within -5 to +17 ps of the mean after the tree.
     - top sign-off ``clocks`` and flat timing of ``top-18``
   * - 23
     - The lane's views give each output the latest clock-to-output arrival,
       which is all that ``write_timing_model`` tabulates, and time the clock
       root at the 60 ps that the lane's SDC gives every input, where the
       top's lane clock buffers deliver 11.8 ps at FF. At FF, lane 6's
       ``kp_data[56]`` came out of the view 26.3 ps later than in flat
       timing, and ``top-18-fix`` read hold +11.1 ps at band registers
       where flat timing missed by 13.5 ps.
     - serious
     - The view writer sets each clock port to the transition that the top
       delivers there (20 ps SS, 14.5 ps TT, 12 ps FF, from ``top-18``), and
       moves the fast view's clock-to-output tables by the difference
       between the earliest and the latest arrival at each output and edge
       (up to 16.4 ps). The fast view then gives ``kp_data[56]`` 2.6 ps
       after flat timing, and the top reads that hold path at -12.6 ps
       where flat timing reads -13.5 ps.
     - the lane's fast view against flat timing of ``top-18-fix``; repair,
       sign-off and flat timing of ``top-19``
   * - 24
     - The top's own timing counts the port budgets from the mean clock
       arrival of the top's registers, while flat timing counts them from
       the mean of all registers, the lanes' included, which comes earlier
       at FF. The top's inputs on the core clock then read hold 6 to 9 ps
       worse flat than on the top (``top-19b``: ``m_axis_tready`` into
       ``u_egress/skid_data[5]``, -1.4 ps on the top, -7.8 ps flat). The
       same paths are the top's tightest setup paths at SS, since their
       500 ps budget counts from a late-derated reference register with no
       reconvergence credit.
     - serious
     - The closing round gives the 213 registers behind the core clock's
       data and chain inputs 8 ps more hold uncertainty, and runs threshold
       swaps where its hold buffers cost setup. On ``top-19c`` the hold
       repair stopped at the 10 ps setup margin that it keeps, 3.9 ps short
       of the extra 8 ps: sign-off passes (setup +3.9 ps, hold +1.9 ps),
       flat timing misses hold by 5.6 ps at FF on five of these paths. The
       repair had put its buffers on the stem that these paths share with
       the setup-critical ones. A port hold stage after the closing round
       now buffers each register input that the ports reach with less than
       14 ps of hold at FF on its own branch, at the input pin with the
       most setup slack through it, and keeps a buffer only with 12 ps of
       setup through its pin (45 buffers on ``top-19e``). Sign-off passes
       (setup +4.0 ps at SS, hold +1.5 ps at FF) and flat timing passes in
       both modes at SS and FF (hold +1.5 ps at FF, on a path inside the
       top). Closed.
     - sign-off and flat timing of ``top-19c`` and ``top-19e``
   * - 25
     - The top's clock step delays the register tree behind the lane clock
       branches until the hold slacks at each lane's outputs and inputs
       even out on the lane views. That criterion is not the balance of
       mean clock arrival that flat timing's port-register window and
       boundary setup measure. After the fast views took the earliest
       clock-to-output, the step stopped two ``BUFx24`` sooner (9 against
       ``top-18``'s 11): the release run's clean build passes the top's
       sign-off (setup +13.8 ps) and misses flat setup by 33.9 ps at SS,
       port registers 100.3 ps apart.
     - serious
     - The repair stage, on the routed top and its extraction, sets the
       clock against the lanes' registers (``flow/top/eco/clock_balance.tcl``):
       the lane's mean clock arrival from its pin is written beside its
       views, the lane pins are evened out with ``BUFx24`` steps behind the
       early lanes' leaf buffers (40.1 to 18.3 ps apart at SS), and each
       number of register-tree steps, with up to three chain buffers in
       their SLVT flavour, is timed for both flat figures (``top-20``). The
       registers with a slow clock edge go on leaf buffers nearby instead
       of a ``BUFx12f`` of their own, which had put them 33 to 89 ps late.
       The clock step at the tree keeps its hold criterion as the first
       setting. On the release build's top, flat timing then passes at SS
       (setup +13.7 ps, port registers 42.4 ps) and the FF window is
       48.1 ps; hold at FF missed by 4.6 ps on one path from
       ``m_axis_tready``. The port hold stage had judged its buffers
       before their nets were extracted, and after its route the worst
       hold path into ``u_egress/m_axis_tdata[27]`` was a branch it had
       not buffered, with 78 ps of setup through it. A second pass of the
       stage on the first pass's extraction, with 3 ps more target for
       the difference that flat timing read beyond the means, buffers it
       (75 buffers): sign-off passes (setup +3.3 ps at SS, hold +8.1 ps
       at FF) and flat timing passes in both modes at SS and FF (hold
       +2.3 ps at FF, port registers 48.1 ps). Closed.
     - release run, flat timing of its clean build; ``top-20``,
       ``top-21``
