top-20: the register tree set against the lanes' registers on the routed top
============================================================================

``top-20`` is the release run's clean build of the top (``runs/release.rst``)
with a clock balance step at the start of the repair stage. Synthesis,
floorplan, placement, tree and route of the release run's fourth attempt are
kept; make ran the repair stage and what follows again, since only their
scripts changed.

Cause
-----

In the fourth attempt flat timing missed setup by 33.9 ps at SS on
``m_axis_tready`` into the skid buffer, with the port registers 100.3 ps
apart against 50 ps. Read on the routed top before its repair (the clone's
``build/top/results/asap7/kpd_top/base/6_final.odb`` with its extraction):

- The top's registers arrive at 742.4 ps at SS on average, all registers at
  791.8 ps: 93% of them are the lanes', and flat timing counts the port
  budgets and the port-register window from their mean. The clock step
  after the tree builder had stopped the register tree's delay chain after
  9 ``BUFx24`` (design review case 25).
- The lane pins arrive 40 ps apart at SS, in order of their place from
  west to east (lanes 0 and 4 at 429.7 ps, lanes 3 and 7 at 469.8 ps); the
  lane tree's two halves do not arrive together (its cause in
  ``flow/top/lane_clock.tcl`` was not traced).
- The eight boundary registers that the repair stage had given a
  ``BUFx12f`` of their own for a slow clock edge came 33 to 89 ps after the
  top's mean, six of them the latest boundary registers of all
  (``u_egress/g_edge[2].u_edge_buffer/tail[36]``: 830.2 ps against 741.7 ps
  on the fourth attempt's final top).

The lane's own mean from its clock pin is written beside its views
(``flow/lib/view_clock.tcl``, ``kpd_lane_slow.clock`` and
``kpd_lane_fast.clock``): 6,624 registers, 344.83 ps at SS and 203.58 ps
at FF; 198 boundary registers, 348.62 to 371.58 ps at SS (mean 362.28 ps).
With the lane pins measured on the top, these give for the routed top
before its repair all registers at 791.8 ps at SS and boundary means
103.3 ps apart; flat timing of the fourth attempt's final top, whose
repair changed the tree only at its late leaves and slow clock pins, read
788.9 ps and 100.3 ps.

First form (``top-20a``, stopped)
---------------------------------

Commit 0d24a2a put the balance into the repair stage
(``flow/top/eco/clock_balance.tcl``): the lane pins evened out with a
``BUFx24`` in front of the early lanes' leaf buffers, then ``BUFx24``
steps in front of the register tree's delay chain, the step's shift
measured on two trial steps and each number of steps predicted; the
registers with a slow clock edge hung on leaf buffers nearby
(``flow/top/eco/clock_slew.tcl``, 13 of 13 within 1.6 to 18.6 um). The
repair chose four lane steps and four register-tree steps (the last SLVT)
for a predicted worse figure of 42.2 ps at SS. The repair's route stopped
once on DRT-1231 (``u_egress/g_pair[1].u_pair_merge/u_buffer/tail[47]``
``/SE``) and routed clean on its second run.

On the repair's own extraction (``6_0_repair.spef``) the top's registers
came 853.0 ps at SS and 532.5 ps at FF on average against the predicted
815.9 and 497.6 ps, the worse figure was 72.2 ps, and hold missed by
30.3 ps at FF on 614 endpoints (TNS -7,530.6 ps), nearly all band
registers behind the lanes' ``kp_data`` outputs; the repair's own timing
had read them met. The run was stopped before the closing round.

Cause: the clock root sits at the clock port on the die's south edge
(y = 2.2 um) and drives the delay chain's first buffer in the band
(y = 115 um). A step put in front of that buffer takes its pin off the
113 um net; the extraction read again has no node for the new pin, so the
trial timed the first step without the wire (-6.2 ps at SS and -16.9 ps at
FF for a step that costs about +30 and +17 ps), and the repair's hold
repair timed the same way. The steps now go behind the chain's first
buffer, on the short net to the next one, and the lane steps between the
leaf buffer and the lane pin, beside the leaf, so that every long net
keeps its extraction. Two further changes came from the same trial log:
the second round of lane steps had moved lanes 2 and 6 past the others (the
rule kept a step that brought a lane nearer the latest one, not the lanes
nearer each other), so the set of steps that leaves the pins least apart is
now kept; and the steps of about 30 ps at SS were too coarse (best 51.8 ps
at three steps, 52.4 ps at four), so up to three buffers of the chain may
take their SLVT flavour (about 11 ps less each at SS, 3 ps at FF).

Second form (``top-20``)
------------------------

Commit 201fe2d, make ``signoff`` again in the same clone (fifth attempt of
the release run). The repair's balance, in its log:

- Late leaves first (``kpd_speed_late_leaves 38``): 14 leaf buffers of late
  boundary registers to their SLVT flavour in three rounds; the latest
  boundary register came 36.9 ps after the top's mean at SS (was 51.8 ps).
- Lane pins: round 1 put a step behind the leaf buffers of lanes 0, 1, 2,
  4, 5 and 6 and kept those of lanes 0, 1, 4 and 5 (pins 40.1 ps apart at
  SS before, 18.3 ps after); round 2 tried lanes 0, 2, 4 and 6 again and
  kept none. Pins at 459.6 to 477.9 ps at SS and 289.1 to 305.0 ps at FF.
- Register tree, each setting timed on the extraction (worse of the two
  figures at SS and FF, ps):

  .. list-table::
     :header-rows: 1

     * - Steps
       - 0 SLVT
       - 1 SLVT
       - 2 SLVT
       - 3 SLVT
     * - 0
       - 105.5
       - 115.9
       - 126.2
       - 136.5
     * - 1
       - 77.3
       - 87.2
       - 96.9
       - 106.6
     * - 2
       - 48.7
       - 58.6
       - 68.2
       - 77.9
     * - 3
       - 55.5
       - 45.9
       - 43.3
       - 49.3

  Kept: three steps with two of them SLVT. At SS the top's registers come
  at 811.8 ps on average and all registers at 812.8 ps, the boundary means
  35.0 ps apart at most and the farthest boundary register 39.7 ps from
  the mean; at FF 511.3 and 500.6 ps, 13.8 and 43.3 ps (latest top register
  at lane 1).
- The 13 registers with a slow clock edge went on leaf buffers 1.6 to
  18.6 um away.

The repair then inserted its hold and setup buffers (974 instances new or
resized, 1,862 nets rerouted, 8 registers short of hold after the first
hold repair). Its route stopped once more on DRT-1231 at the same
``tail[47]/SE`` pin and routed on the second run. On its own extraction:
setup -11.7 ps at SS (TNS -81.0 ps), hold +2.6 ps at FF. The balance
figures timed again on that extraction (a session that loads
``6_1_fill.odb`` and ``6_0_repair.spef`` and calls the step's
``kpd_balance_trial``): at SS the top 815.9 ps, all
registers 811.5 ps, boundary means 29.2 ps apart, farthest 39.7 ps; at FF
514.7 and 500.6 ps, 14.8 and 47.5 ps (a top register at lane 6). The worse
figure came 4.2 ps above the trial's 43.3 ps, 2.5 ps inside the 50 ps
window.

Threshold swaps and closing round
---------------------------------

After the repair's threshold swaps: setup +13.2 ps at SS, hold -7.4 ps at
FF (TNS -29.4 ps) on the repair's timing. The closing round started from
setup +13.4 ps at SS and hold -15.1 ps at FF (TNS -513.1 ps; the 213
registers behind the core clock's input ports carry 8 ps more hold
uncertainty there). Its hold repair left setup -41.7 ps at SS, and its
threshold swaps setup +13.7 ps at SS and hold -6.0 ps at FF (TNS
-36.5 ps) on its extraction, with the extra uncertainty; the next stage,
without it, read hold +2.0 ps at FF.

Flat timing of the closed top with the lane (``scripts/flat_timing.sh``
on the closing round's netlist and extraction and the lane's ``--release``
sign-off outputs, func mode, ``build/flat-close``): at SS setup +13.7 ps,
hold +24.0 ps, port registers 42.4 ps against 50 ps, mean arrival
810.1 ps; at FF hold -14.9 ps (TNS -353.5 ps) on ``m_axis_tready`` into
the skid buffer, port registers 48.1 ps, mean arrival 499.6 ps. The port
budgets now count from a flat mean that lies 13.8 ps before the top's own
at FF, where ``top-19c``'s lay 9.1 ps before it.

Port hold stage
---------------

The stage's hold target now grows by the FF offset between the top's mean
and that of all registers, which it computes as the balance step does
(commit 480e165; FLW-0908: top 514.8 ps, all registers 501.0 ps).

- With a base target of 14 ps (27.8 ps in all) and a setup floor of
  12 ps: 178 register inputs below the target, 375 buffers kept over four
  rounds (47 taken out again). Extracted: hold +8.1 ps at FF, but setup
  -20.1 ps at SS (TNS -44.1 ps) on four paths from ``m_axis_tready`` into
  ``u_egress/m_axis_tdata`` registers; on the worst, a buffer put in front
  of an earlier port hold buffer was legalized behind 27.3 ps of wire and
  took 53.4 ps; its round had kept it with at least 12 ps of setup
  through its pin, judged before legalization and extraction. The stage's first run before that had stopped in its second
  round on an error in its own script when it took a buffer out again
  (fixed in d654d29).
- make now gives a base target of 6 ps and a setup floor of 20 ps.

Sign-off and flat timing
------------------------

With the port hold stage at 6/20 ps (173 buffers; setup +7.1 ps at SS and
hold +8.1 ps at FF on its extraction), the release run's chain gave
``SIGNOFF PASS top`` (30 checks): setup +6.0 ps at SS, hold +8.1 ps at
FF, port registers 36.4 ps, clock slew 40.7 ps, insertion delay 816.0 ps
and skew 89.5 ps at SS, drop 1.86% VDD and 1.76% VSS, 351.9 mW, 24,198
placed cells, 176 of them SLVT. Flat timing with the lane (sign-off
outputs of both) passes at SS in both modes (setup +13.7 ps, hold
+30.2 ps, port registers 42.4 ps) and misses hold at FF by 4.6 ps on
``m_axis_tready`` into ``u_egress/m_axis_tdata[27]`` (-1.2 ps into
``skid_data[6]``), with the port registers 48.1 ps apart. The top reads
11.9 ps of hold on that path and 21.0 ps of setup at SS through its pin.

.. image:: top-20_routed.png

The routed top of the release run (the final report's routing picture,
scaled with ``make top-routed-picture``'s command).
