top-22: the top of commit 9c7bddf, with its lane and ECO lane
==============================================================

A rebuild from an empty build folder at commit 9c7bddf, on a new machine
(15 cores, 47 GB), six threads a tool: the lane (``make lane-result
lane-views``), its sign-off and reset simulations, the ECO lane and its
sign-off, and the top from synthesis on. Against the v1.0 release run
(commit 944ba2a) the tree changes the simulation checks of ``kpd_top``
(8754807; synthesis reads the same logic), the static crossing entry of the
record bits in both top configurations (9cc96b0), the top's global route
(ten congestion iterations in the route stage and its incremental routes)
and the lane tree's root, midway between its branch points (c478f2d).

Not a release run: the chains were started target by target, the ECO lane
beside the top so that the ECO lane could be signed off within the
session. The top's detailed route, its later stages (repair, closing
round, both port hold passes) and the sign-off of ``top`` and ``top-eco``
ran in a second session on the same machine and build folder (section
"Top from the detailed route on").
On this machine the lane took 132 minutes from synthesis to its views on
six threads, against 83 for ``lane-7``, 79 of them in the detailed route
(cpu 7 h 26 min, peak 14.7 GB), so the whole release needs more than one
eight-hour session here.

Lane
----

``make lane-result lane-views`` ran 00:59 to 03:11 UTC. The router's
markers went 13,648 after the first pass, 2,334 and 1,769 after the next
two, and none at the end. ``signoff run signoff/lane.toml`` (whole run):
``SIGNOFF PASS lane``, 29 checks, 16 minutes; setup +14.2 ps, hold
+4.0 ps, 42.378 mW, die 18,478 um2, the figures of ``lane-7``. ``make
xreset eco-xreset``: both pass.

ECO lane
--------

``make eco-lane-signoff eco-lane-count eco-lane-scan`` ran 03:27 to
07:43 UTC on the ECO stage's three threads, beside the top. The stage's
first route stopped at 05:12 on a pin without access point (DRT-1231,
``u_harris/u_column/u_tree_yy/_1725_/B``); the second, with that pin's
net routed afresh, went 654, 217 and then no markers. ``signoff run
signoff/lane-eco.toml`` (whole run): ``SIGNOFF PASS lane-eco``, 30 checks;
setup +15.2 ps, hold +9.2 ps, 42.387 mW, the figures of ``lane-eco``. The
ECO changed 230 of 41,524 instances (0.55% against 3%), and all four
lane chains shift on the ECO lane.

Top to global route
-------------------

Synthesis at 03:11, global route written at 04:42 UTC.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - floorplan
     - die 767.7 x 220.1 um, band 11.61 um (43 rows); ``make top-check``
       on the placed top fails on ``channels and band`` alone (channel
       9.936 um, band 11.610 um) and passes its other 24 items, the nine
       chains among them
   * - global placement
     - 42 minutes; final weighted congestion 1.035 (the placer's
       routability target not reached); 150,806 um2, 90% (macros included)
   * - tree step
     - lane clock pins 466 to 480 ps at SS (14 ps apart) and 254 to
       263 ps at FF (9 ps apart), placement parasitics
       (``4_1_cts.log``, FLW-0931); 25 lane tree buffers moved beside band
       rail joins
   * - global route, ten iterations
     - 0 gcells over; 292,140 um
   * - global route repair
     - setup -47.8 ps (120 endpoints) to +0.3 ps; 13 hold buffers

The detailed route started at 04:42 beside the ECO lane's route. Its
first pass ended at about 05:25 with 10,116 markers; at 06:01, in its
first repair pass, the session's memory guard stopped it with 2 GB free,
since the ECO lane's stage had stopped on a pin without access point
(DRT-1231, ``u_harris/u_column/u_tree_yy/_1725_/B``) at 05:12 and was
routing again. The two routes together need more than the machine's
47 GB, as the release chain's order (ECO lane after the top's detailed
route) already allows for.

The tree step's lane pins, 14 ps apart at SS, are within the window but
not within the plan's 5 ps of one target.

The band at 37 rows was tried beside this run on the same netlist
(``runs/top-band37.rst``): 496 gcells over and setup -51.9 ps after the
repair.

Crossing check
--------------

The crossing check needs a ``6_final.odb``, which the top's stages after
its route write. To judge the narrowed ``kp_data`` entry before that, it
ran on the global-routed top, linked as ``6_final.odb`` beside the
synthesized netlist in a scratch folder outside the build (``signoff run
signoff/top.toml --only crossings -D work=...``, no sign-off):

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 46 s
           pass clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
           pass unlisted/func: 0 crossings with no [[crossing]] entry
           pass synchroniser/u_apb_slave.request: 6 crossings
           pass reset/rst_n: 2 crossings
           pass reset/presetn: 2 crossings
           pass qualified/u_apb_slave.held_write: 47 crossings
           pass qualified/u_config_engine.core_rdata: 32 crossings
           pass static/u_lane*.kp_data[28]: 320 crossings

The same run of ``signoff/top-eco.toml`` on that database, with the ECO
lane's views (``make eco-lane-views``) in place of the lane's, gave the
same eight items and the same counts.

The static entry now covers 320 crossings, the 20 reserved bits of eight
lanes into the edge buffers' ``data`` and ``tail``, and no record bit is
left without an entry.

Top from the detailed route on
------------------------------

Second session, 2026-12-27 from 08:53 UTC, same machine and build folder.
The checkout was new, so the dates of the tracked files were set back
before the build's results; ``git diff 9c7bddf`` shows changes only in
``README.md``, ``doc/``, ``runs/`` and ``signoff/pending``, none of which
a stage reads. ``make top-result`` started from the global-routed database,
alone on the machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - detailed route
     - 08:53 to 10:28 UTC (1 h 35 min, cpu 8 h 8 min, peak 35.7 GB). Markers
       10,116 after the first pass, 1,695 and 1,326 after the next two,
       79 after the third, then 35 and 34 through the guide-tile passes,
       all in the band (M3 shorts and spacing against the band's grid
       stacks, one on M2); the stubborn-tile passes from the seventh took
       them to none after the 21st. 253,260 um. The first session's run
       had reached the same 34 markers when it was stopped.
   * - repair stage
     - 10:35 to 12:02 UTC, first run (no pin without access). 24 scan hop
       buffers, 174 hold buffers, 24 buffers for slew; 430 instances new,
       resized or moved, 845 nets rerouted; markers 1,492, 123, 88, then
       12 to 10 through the guide-tile passes and none after the first
       stubborn-tile pass. On its own extraction setup +3.2 ps and hold
       -6.7 ps (TNS -45.4 ps, the stage's own corner set), then after the
       threshold swaps and their reroute setup +10.8 ps.
   * - closing round, first reading
     - the repaired top on its extraction, the lane's views: SS setup
       +10.3 ps, hold +7.4 ps; FF setup +218.1 ps, hold -14.7 ps
       (TNS -277.7 ps, 220 endpoints), with 8 ps more hold uncertainty on
       the 213 registers behind the core clock's input ports
   * - closing round
     - 12:02 to 13:19 UTC, first run. Hold repair at FF (2 hold buffers;
       the resizer could not meet every hold check within its margin),
       292 instances new, resized or moved, 538 nets rerouted, markers
       477 to none. Extracted: SS setup -15.0 ps (TNS -93.5 ps), FF hold
       -6.4 ps with the input margin. Threshold swaps for setup at SS and
       hold at FF (56 instances, 47 of them to another threshold) and
       their reroute (373 markers to none); extracted: SS setup +2.3 ps,
       hold +24.3 ps; FF hold -8.1 ps with the input margin (TNS
       -32.1 ps), so the stage ends with FLW-0975 (hold at FF still
       failing) and hands over
   * - port hold stage, first pass, reading of the closed top
     - without the input margin: SS setup +2.3 ps, FF hold -0.0 ps
       (``u_egress/skid_data[59]``); seven register inputs of the egress
       skid buffer below the 6 ps target (-0.0 to 11.7 ps)
   * - port hold stage, first pass
     - 13:19 to 14:22 UTC, first run. 14 buffers on the seven skid buffer
       inputs in two rounds (``skid_data[55]`` then had no branch left
       with setup room), 16 nets rerouted, markers 46 to none. Extracted:
       SS setup +1.8 ps, hold +36.3 ps; FF setup +198.9 ps, hold +6.4 ps;
       no register input below the target
   * - port hold stage, second pass
     - 14:22 to 14:46 UTC, first run; target 9 ps plus the 7.5 ps between
       the top's mean register arrival at FF (505.5 ps) and that of all
       registers (498.0 ps). 19 register inputs of the egress below it
       (13.6 to 16.5 ps); 21 buffers in three rounds, 27 nets rerouted,
       markers 89 to none. Extracted: SS setup +2.2 ps, hold +36.3 ps; FF
       setup +196.8 ps, hold +6.4 ps; five inputs still 0.5 to 1.1 ps
       below the target. ``make top-result`` finished at 14:46, and the
       top's sign-off and the ECO top's stage started side by side.

Sign-off of the top
-------------------

``make signoff-top`` (``signoff run signoff/top.toml``, whole run, not
``--release``) ran 14:46 to 15:49 UTC beside the ECO top's sign-off:
``SIGNOFF PASS top``, 30 checks passed, ``lock`` and ``record`` among
them; not applicable: ``frozen``, ``antenna``, ``rebuilt``, ``faults``.
The DRC windows took 60 minutes of it.

.. code-block:: text

   setup/func/SS   +0.7 ps   m_axis_tready to u_egress/m_axis_tdata[34]
   hold/func/FF    +6.4 ps   u_lane7/kp_data[48] to u_egress/g_edge[7].u_edge_buffer/tail[48]
   setup/func/TT   +130.1 ps, hold/func/TT +21.3 ps, setup/func/FF +197.4 ps
   port_skew/func/SS/clk   43.4 ps (at most 50), 0 of 207 port registers over
   port_skew/func/FF/clk   43.0 ps
   slew/func/TT            41.4 ps (at most 60)
   drop/VDD  1.829 % (at most 2), 12.8 mV at u_lane3
   drop/VSS  1.763 % (at most 2), 12.3 mV at u_lane4
   power 351.7 mW (workload, TT), wire 254,244 um, 259,939 vias
   die 767.664 x 220.05 um, 168,924 um2; 18,501 logic cells, 23,803 placed
   gate simulation 18 of 18; routing, DRC (258 rules) and LVS traces clean

The top's port registers lie 43.4 ps apart at SS: within the sign-off's
50 ps, but over the 40 ps that the plan gives the top as its share
(``v1.0``: 36.4 ps). Setup at SS is +0.7 ps, on the egress's input path
from ``m_axis_tready``, against +3.3 ps on ``top-21``.

Project checks on this top
--------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make top-check``
     - fails on ``channels and band`` alone (channel 9.936 um, band
       11.610 um); 24 items pass, the nine chains among them
   * - ``make scan-shift``
     - passes: lane 4 chains (longest 1,656), top 9 chains (longest
       7,301, 14,666 cycles)
   * - ``make slvt-final``
     - passes: lane 0.75% (311 of 41,518), top 0.65% (154 of 23,803)
   * - ``make targets``
     - passes: drop lane 0.377% + top 1.829% = 2.207% against 3%; top
       insertion delay 808.6 ps and skew 94.0 ps at SS; lane 400.7 ps and
       95.8 ps; utilization lane 62.88%, top 89.95%
   * - ``make flat-timing``
     - passes, 15:49 to 16:06 UTC, on the outputs of the lane's and the
       top's whole sign-off runs (``build/flat``)
   * - ``make handoff``
     - passes: views of the lane and the top at three corners, and the
       func and shift constraints of both, each read back
   * - ``make eco-slvt``
     - passes: ECO lane 0.75% (311 of 41,630), ECO top 0.65% (154 of
       23,803)

Flat timing of the top with the lane (worst across the lane boundaries
and inside both levels):

.. code-block:: text

   mode   corner  setup (ps)  TNS   hold (ps)  TNS   mean arrival (ps)  port registers (ps)
   func   SS           5.0    0.0      30.2    0.0        805.8          39.3 / 50.0   PASS
   func   FF         208.0    0.0       4.0    0.0        496.4          41.7 / 50.0   PASS
   shift  SS         754.5    0.0      30.2    0.0        805.8          39.3 / 500.0  PASS
   shift  FF         887.3    0.0       4.0    0.0        496.4          41.7 / 500.0  PASS

ECO top
-------

``make eco-top`` (14:46 to 14:54 UTC) timed the finished top on the ECO
lane's views: SS setup +2.2 ps, FF hold +7.2 ps, slew and capacitance
clean, so the stage changed nothing and wrote the top as it was. ``make
eco-top-signoff`` started at 14:54 on the stage's four jobs. At 16:07 UTC
it had passed 26 checks and failed none (``frozen``, ``crossings``,
``slack``, ``clocks``, ``ir``, ``lvs`` and ``gatesim`` among them) and was in its DRC windows (window 65 of 355)
when the session ended, and gave no verdict. ``make eco-slvt`` passed
(above). Its verdict and the ECO pair's checks come from the rebuild
(section "Top on the ECO lane, rebuilt").

Rebuild at commit 60c704e
-------------------------

On 2026-12-27 the build folder was gone with the machine, so every level
was built again from an empty folder at commit 60c704e (the flow and RTL
of 9c7bddf; later commits change only documents, ``runs/`` and
``signoff/pending``), on a replaced machine (15 cores, 47 GB), six threads a tool, the
ECO lane on its three and the ECO top on its four. Target by target, as
before, not as one ``make signoff``. Each stage below repeated the figures
above exactly.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (UTC)
     - Result, against the first build
   * - lane, synthesis to views
     - 16:42 to 17:37 (detailed route 31 min 44 s, peak 15.2 GB)
     - markers 13,648, 2,334, ... none; the same
   * - ``make signoff-lane``, ``xreset``, ``eco-xreset``
     - 17:39 to 17:45
     - ``SIGNOFF PASS lane``, 29 checks, setup +14.2 ps, hold +4.0 ps,
       port registers 29.5 ps, 42.378 mW; the four reset simulations pass
   * - ECO lane stage
     - 17:39 to 18:21
     - markers 654, 217, 212, none; see below
   * - ``make eco-lane-signoff eco-lane-count eco-lane-scan``
     - 18:21 to 18:41
     - ``SIGNOFF PASS lane-eco``, 30 checks, setup +15.2 ps, hold +9.2 ps,
       port registers 30.0 ps, 42.387 mW; 171 instances added and 59
       removed (230 of 41,524); the four chains shift
   * - top, synthesis to global route
     - 17:39 to 18:09
     - 0 gcells over, 292,140 um, 13 hold buffers; the same
   * - top, detailed route
     - 18:22 to 18:57 (35 min, peak 35.6 GB)
     - markers 10,116, 1,695, 1,326, 79, 35, 34, ... none after the 21st
       pass, 253,260 um; the same
   * - top, repair stage
     - 18:58 to 19:32
     - 430 instances new, resized or moved, 845 nets rerouted, markers to
       none; the same
   * - top, closing round
     - 19:32 to 20:02
     - 292 instances, 538 nets rerouted, ends with FLW-0975 (hold at FF
       with the input margin); the same
   * - top, port hold stage, both passes
     - 20:02 to 20:39
     - first pass no register input below its target, second pass five
       still below, 254,244 um; the same

On the rebuilt top, ``make signoff-top`` (whole run, 20:40 to 21:11)
gave ``SIGNOFF PASS top``, 30 checks, with the figures of the section
"Sign-off of the top" (setup +0.7 ps at SS, hold +6.4 ps at FF, port
registers 43.4 ps, drop 1.829% VDD and 1.763% VSS, 351.7 mW, gate
simulation 18 of 18). From 21:11 to 21:30 ``make top-check`` failed on
``channels and band`` alone (24 items pass), and ``scan-shift``,
``flat-timing``, ``targets``, ``slvt-final`` and ``handoff`` passed with
the figures of the section "Project checks on this top".

The ECO lane's first build stopped its first route on a pin without access
point (``u_harris/u_column/u_tree_yy/_1725_/B``, DRT-1231), and make's
second attempt routed that pin's net afresh. Here the stop file
(``build/eco-lane/route_stops.txt``) was written with that pin before the
stage, so its first attempt had the second attempt's inputs. It gave that
attempt's markers and the same sign-off figures.

Top on the ECO lane, rebuilt
----------------------------

``make eco-top-signoff`` ran 20:40 to 22:28 UTC on the stage's four jobs,
beside the top's sign-off and checks. The ECO stage copied the rebuilt top and read it on the ECO lane's views
(setup +2.2 ps at SS, hold +7.2 ps at FF, slew and capacitance clean), so
it wrote the top unchanged (FLW-0972). ``SIGNOFF PASS top-eco``, 31 checks
passed, ``frozen`` (no change to outline, ports, pins, tree, placement or
netlist) and ``levels`` (the ECO lane's sign-off says PASS) among them;
not applicable: ``antenna``, ``rebuilt``, ``faults``.

.. code-block:: text

   setup/func/SS   +0.7 ps   m_axis_tready to u_egress/m_axis_tdata[34]
   hold/func/FF    +7.2 ps   u_lane7/kp_data[48] to u_egress/g_edge[7].u_edge_buffer/tail[48]
   port_skew/func/SS/clk   43.4 ps (at most 50), 0 of 207 port registers over
   drop/VDD  1.830 % (at most 2), drop/VSS 1.764 %
   power 351.8 mW (workload, TT), wire 254,244 um, 23,803 placed cells
   gate simulation 20 of 20; routing, DRC (258 rules) and LVS traces clean

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco-top-scan``
     - passes: top 9 chains with the ECO lane (14,672 cycles)
   * - ``make eco-flat-timing``
     - passes, 22:31 to 22:42 UTC, on the outputs of the ``lane-eco`` and
       ``top-eco`` sign-off runs (``build/flat-eco``)
   * - ``make eco-targets``
     - passes: drop lane 0.377% + top 1.830% = 2.207% against 3%; top
       insertion delay 808.6 ps and skew 94.0 ps at SS; ECO lane 401.4 ps
       and 96.8 ps; utilization ECO lane 62.96%, top 89.95%
   * - ``make eco-slvt``
     - passes: ECO lane 0.75% (311 of 41,630), top 0.65% (154 of 23,803)
   * - ``make handoff-eco``
     - passes, 22:42 to 22:47 UTC: views of the ECO lane and the ECO top
       at three corners, and the func and shift constraints of both, each
       read back

Flat timing of the top with the ECO lane:

.. code-block:: text

   mode   corner  setup (ps)  TNS   hold (ps)  TNS   mean arrival (ps)  port registers (ps)
   func   SS           2.7    0.0      30.2    0.0        806.5          38.6 / 50.0   PASS
   func   FF         207.3    0.0       5.8    0.0        497.0          41.1 / 50.0   PASS
   shift  SS         754.5    0.0      30.2    0.0        806.5          38.6 / 500.0  PASS
   shift  FF         887.3    0.0       5.8    0.0        497.0          41.1 / 500.0  PASS

``--release`` runs
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/lane.toml --release``
     - ``SIGNOFF PASS lane`` (17:45 to 17:58), 29 checks, ``lock`` among
       them, the whole run's figures
   * - ``signoff run signoff/lane-eco.toml --release``
     - ``SIGNOFF PASS lane-eco`` (18:41 to 18:59), 30 checks, the whole
       run's figures
   * - ``signoff run signoff/top.toml --release``
     - ``SIGNOFF PASS top`` (21:30 to 22:07), 30 checks, ``lock`` among
       them, the whole run's figures (setup +0.7 ps at SS, hold +6.4 ps at
       FF)
   * - ``signoff run signoff/top-eco.toml --release``
     - ``SIGNOFF PASS top-eco`` (22:08 to 23:46, four jobs), 31 checks,
       ``lock`` and ``frozen`` among them, the whole run's figures (setup
       +0.7 ps at SS, hold +7.2 ps at FF)

None of these runs printed the band's row (``floorplan_band``), whose key names
the project's own floorplan check.
