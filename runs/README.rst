Runs
====

One row per run that reached a stage. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty, with ideal clocks
before the tree. Hold is judged only once the tree is built. Areas are the
detailed placer's design area, macros included.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``lane-1``
     - f73297c
     - lane
     - placed
     - -394.8
     - -32,250.6
     - not judged
     - not run
     - not run
     - 11,354
   * - ``lane-adder``
     - f73297c
     - lane, adders left to ABC
     - placed
     - -47.2
     - -667.1
     - not judged
     - not run
     - not run
     - 12,496
   * - ``top-1``
     - f73297c
     - top, lanes from ``lane-1``
     - placed
     - +5.6
     - 0
     - not judged
     - not run
     - not run
     - 164,890
   * - ``lane-2``
     - 43aaf3c
     - lane
     - placed
     - +3.3
     - 0
     - not judged
     - not run
     - not run
     - 10,112
   * - ``top-2``
     - 43aaf3c
     - top, lanes from ``lane-2``
     - global route, stopped
     - +13.4 (placed)
     - 0 (placed)
     - not judged
     - 13,302 at iteration 15, not converging
     - not run
     - 150,473
   * - ``lane-3``
     - 029c964
     - lane
     - clock tree
     - +2.2
     - 0
     - +5.6
     - not run
     - not run
     - 10,436
   * - ``top-3``
     - 029c964
     - top, lanes from ``lane-3``
     - global route, stopped; measured with congestion allowed
     - +1.6
     - 0
     - -47.5
     - 10,430 (band 4,894)
     - not run
     - 150,601
   * - ``top-4``
     - 029c964
     - top, ports fenced in the margins
     - placement failed (DPL-0036)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not reached
   * - ``top-5``
     - c71ece6
     - top, configuration chain, lanes from the ``lane-3`` tree
     - global route, 30 extra iterations
     - +0.4
     - 0
     - -35.9
     - 60 (band measurement 65)
     - not run
     - 150,473
   * - ``top-6``
     - 579ab19
     - top, lanes from the ``lane-3`` tree
     - global placement, stopped (RTL fault found)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not reached
   * - ``top-7``
     - bb236c3
     - top, lanes from the ``lane-3`` tree
     - global route, stopped (lane abstract changed, RTL changed)
     - +3.2
     - 0
     - -38.2
     - not recorded
     - not run
     - 150,479
   * - ``lane-4``
     - 43aaf3c (flow c0adab8)
     - lane, spare cells
     - GDS, whole sign-off (OPEN)
     - +12.7 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     - 10,473
   * - ``top-8``
     - 47791f9
     - top, lanes from ``lane-4``
     - global route
     - +0.2 (after the tree)
     - 0
     - -41.9
     - 101
     - not run
     - 150,479
   * - ``top-8c``
     - 47791f9
     - top-8 without global-route repair, detailed route cut at three passes
     - GDS and whole sign-off (failed; drc unfinished)
     - -784.3 (sign-off)
     - -70,580 (sign-off)
     - -59.7 (sign-off, FF)
     - 101
     - 1,077 (router)
     - 150,479
   * - ``top-9f``
     - 47791f9
     - top, tree of ``top-8`` placement rebuilt
     - clock tree
     - -1.1
     - -1.1
     - -90.5
     - not run
     - not run
     - not measured
   * - ``top-9g``
     - 47791f9
     - top, tree of ``top-8`` placement rebuilt
     - clock tree
     - +5.6
     - 0
     - +10.0
     - not run
     - not run
     - not measured
   * - ``top-10``
     - 47791f9
     - top on the ``top-9f`` tree
     - detailed route, stopped
     - -453.9 (global route)
     - not measured
     - -31.0 (global route)
     - 93
     - 15,587 (router, first pass)
     - not measured
   * - ``lane-5``
     - 47791f9
     - lane, closure ECO on ``lane-4``
     - GDS and whole sign-off (open: ir, rtl)
     - +12.7 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     - not measured
   * - ``top-11``
     - 47791f9
     - top on the ``top-9g`` tree
     - detailed route, stopped in its second pass
     - -1,199 (global route)
     - not measured
     - -61.1 (global route)
     - 120
     - 15,216 (router, first pass)
     - not measured
   * - ``top-12``
     - 47791f9
     - top on ``lane-5`` after-tree views
     - global route (study, not routed)
     - -1,162 before repair, -796 after (global route)
     - -33,975 before repair (global route)
     - -34.2 (tree)
     - 87
     - not run
     - not measured
   * - ``top-13``
     - 47791f9
     - top on the rebuilt ``lane-5``, 30 congestion iterations, no repair at global route
     - GDS and whole sign-off (failed)
     - -1,296.1 (sign-off)
     - -332,500 (sign-off)
     - -340.7 (sign-off, SS)
     - 9
     - 0 (router); 25,213 V6 spacing (drc)
     - 150,761
   * - ``top-14``
     - 47791f9
     - ``top-13`` placement and tree, two congestion iterations, no clock NDR, repair at global route
     - detailed route (stuck at 12 markers)
     - +0.002 (global route, after repair)
     - 0 (global route)
     - +7.3 (global route)
     - 430
     - 12 (router, from the 22nd pass)
     - not measured
   * - ``top-14b``
     - 47791f9
     - ``top-14`` with detailed route cut at nine passes
     - GDS, sign-off ``--only slack,clocks,electrical,parasitics,routing``; closure stage stopped (DRT-1231)
     - -186.4 (sign-off, scan_in[3] in func); -8.1 (OpenROAD, extracted)
     - -583.7 (sign-off)
     - -9.7 (sign-off, FF)
     - 430
     - 95 (router), 24 shorts
     - 150,798
   * - ``top-14c``
     - 47791f9
     - closure stage on ``top-14b`` (247 instances, grid rebuilt)
     - GDS, sign-off ``--only slack,clocks,electrical,parasitics,routing``
     - -696.6 (sign-off); the stage's own +3.1 was read on stale parasitics
     - -16,970 (sign-off)
     - +7.5 (sign-off)
     - incremental
     - 8 (router), 3 shorts
     - not measured
   * - ``top-14d``
     - 47791f9
     - closure round 2 on ``top-14c`` (14 detoured and 4 marked nets renewed, 103 instances, 8,202 nets rerouted)
     - GDS, sign-off ``--only slack,clocks,electrical,parasitics,routing,lvs``
     - -181.4 (sign-off, ``scan_in[3]`` in func); functional -4.4 (sign-off); -5.7 (OpenROAD, extracted)
     - -619.4 (sign-off)
     - -2.2 (sign-off, FF)
     - incremental
     - 1 (router), 1 short
     - not measured
   * - ``top-14e``
     - 47791f9
     - closure round 3 on ``top-14d`` (87 instances, 894 nets rerouted); the top's result
     - GDS, whole sign-off ``--record`` (OPEN with the pending list of this run)
     - +0.9 (sign-off, SS); +0.9 (OpenROAD, extracted)
     - 0 (sign-off)
     - +2.9 (sign-off, FF)
     - incremental
     - 7 (router and sign-off), 6 shorts; drc 2 (M5.S.1)
     - 22,757 placed cells
   * - ``top-14f``
     - 47791f9
     - closure round 4 on ``top-14e``: 53 cells moved from under two grid stacks, 7 nets renewed
     - detailed route, stopped at the 6th pass (82 markers, shorts moved along the stacks)
     - not measured
     - not measured
     - not measured
     - incremental
     - 82 (router, 6th pass)
     - not measured
   * - ``lane-6a``
     - 47791f9
     - lane, ``lane-5`` netlist on an intermediate 189.2 x 97.2 um outline, M5 straps at 2.7 um
     - global route (study)
     - +0.13 (tree, after repair)
     - 0
     - +7.9 (tree)
     - 0
     - not run
     - 10,167
   * - ``lane-6b``
     - 47791f9
     - lane, names kept in synthesis, 184.5 x 100.2 um, LB stacks abutted
     - GDS, whole sign-off (not recorded; failed)
     - +14.0 (sign-off)
     - 0
     - -5.7 (sign-off, SS), -6.4 (FF), ``scan_in[3]``
     - 0
     - 2 (router, 7th to 60th pass, LB stack seam)
     - 10,693 (sign-off cell and macro area)
   * - ``lane-6c``
     - 47791f9
     - lane, ``lane-6b`` netlist, LB stacks two rows apart, SRAM grid halo 0.5 um, port registers balanced, flow at the BUFx2 drive
     - GDS, whole sign-off ``--record``: SIGNOFF PASS
     - +26.0 (sign-off)
     - 0
     - +5.2 (sign-off, FF)
     - 0
     - 0
     - 40,927 placed cells, 62.6%
   * - ``top-14e-ir``
     - 47791f9
     - ``power`` and ``ir`` on ``top-14e``, and on four rebuilt grids
     - drop measured: 9.14% VDD, 7.72% VSS
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - ``top-15a``
     - 47791f9
     - top on ``lane-6b`` views: lane pitch 194.4 um, band joins only under pin slots, views with ``max_transition`` 60 ps
     - detailed route without a pass cap, clean
     - 0 TNS (global route, after repair)
     - 0
     - -6.5 ps TNS (global route)
     - 834
     - 0 (router, after 36 passes, no cap); 22 at the 13th, at the kept band stacks
     - not measured
   * - ``top-15b``
     - 47791f9
     - top on ``lane-6c`` views, rules of ``top-15a``
     - global route
     - 0 TNS (global route, after repair)
     - 0
     - 0 TNS (global route)
     - 1,389
     - not run
     - not measured
   * - ``lane-7``
     - 47791f9
     - lane rebuilt by make from the committed files (synthesis to GDS)
     - GDS, whole sign-off: SIGNOFF PASS
     - +14.2 (sign-off)
     - 0
     - +4.0 (sign-off, FF)
     - 0
     - 0
     - 41,518 placed cells, 62.9%
   * - ``lane-eco``
     - 47791f9 and ``eco/arc12.patch``
     - arc-length ECO on ``lane-7``'s routed database (``make eco-lane``)
     - GDS, whole sign-off ``--record``: SIGNOFF PASS; 230 instances changed (0.55%)
     - +15.2 (sign-off)
     - 0
     - +9.2 (sign-off, FF)
     - 
     - 0
     - 41,630 placed cells, 63.0%
   * - ``top-16``
     - 47791f9
     - top on ``lane-6c`` views: M7 pair on each lane's centre line, M8 every 5.4 um, band of 43 rows
     - detailed route, stopped at 26 markers (killed for memory)
     - +0.6 (global route, after repair)
     - 0
     - -48.8 ps, TNS -1,151 ps (global route)
     - 73
     - 26 after 6 passes
     - not measured
   * - ``top-17``
     - 47791f9
     - top on ``lane-7``: rules of ``top-16``, repair stage with reroute, threshold swaps
     - GDS, whole sign-off: FAIL (port skew, drop; slack before the swaps)
     - +0.6 (sign-off, after the swaps)
     - 0
     - +9.8 (sign-off, FF)
     - 62
     - 0 (router); LVS clean
     - 23,201 cells
   * - ``top-18``
     - 47791f9
     - top on ``lane-7`` with derated lane views, band joins at every pin-free strap, port leaves on the tree's branch nets; closing rounds for overlaps, clock slew and timing
     - GDS; whole sign-off of the closing round ``top-18-fix``: FAIL (setup only; DRC, LVS, drop, port skew pass)
     - -3.0 (sign-off, SS, 4 endpoints)
     - -10.0
     - met (sign-off)
     - 60
     - 0 (router); LVS clean
     - 23,729 cells
   * - ``top-19``
     - 47791f9
     - repair of ``top-18``'s routed top on lane views with the clock at the top's edge and earliest outputs; late boundary leaves to SLVT (``top-19b``); closing round with 8 ps more hold at the core inputs and threshold swaps (``top-19c``)
     - GDS; whole sign-off of ``top-19c``: SIGNOFF PASS (recorded); flat timing misses hold by 5.6 ps at FF on ``m_axis_tready``
     - +3.9 (sign-off, SS)
     - 0.0
     - +1.9 ps at FF (sign-off)
     - 60 (``top-18``'s route)
     - 0 (router); DRC on 355 windows and LVS clean
     - 24,268 cells
   * - ``top-19e``
     - 47791f9
     - port hold stage on ``top-19c``'s closed top: a buffer on each short hold path from the input ports where it has left the setup-critical paths (45 buffers; ``top-19d``: 37, regular threshold only)
     - GDS; whole sign-off: SIGNOFF PASS (recorded), also on the ECO lane (``top-eco``, unchanged); flat timing passes at SS and FF in both modes
     - +4.0 (sign-off, SS)
     - 0.0
     - +1.5 ps at FF (sign-off and flat)
     - 60 (``top-18``'s route)
     - 0 (router); DRC on 355 windows and LVS clean
     - 24,313 cells
   * - release
     - 47791f9
     - ``make signoff`` from a clean checkout, three chains side by side
     - four attempts: the top's detailed route ended by the OOM killer, then the repair stopped on DRT-1231; in the fourth, lane, ECO lane and top sign-off PASS (top: setup +13.8 ps SS, hold +9.9 ps FF), scan, targets, SLVT and hand-off pass; flat timing fails (setup -33.9 ps at SS, port registers 100.3 ps); fifth attempt with the clock balance (``top-20``): lane and ECO lane also pass ``--release``, flat passes at SS and misses hold by 4.6 ps at FF; sixth attempt with the port hold stage's second pass (``top-21``): ``SIGNOFF PASS`` at lane, lane-eco, top and top-eco, whole and ``--release``; flat timing of both pairs, scan, targets, SLVT and hand-off pass
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached

   * - ``top-20a``
     - 47791f9
     - release build's routed top; repair stage with the first clock balance form (lane steps before the leaves, register-tree steps before the chain's head on the 113 um root net)
     - repair stage; stopped: the trial had timed the first step without its wire, the top came 36 ps later at SS than timed
     - +1.6 (repair's extraction, SS)
     - 0.0
     - -30.3 ps at FF, 614 endpoints
     - 56 (release build's route)
     - 0 (router)
     - not read
   * - ``top-20``
     - 47791f9
     - clock balance behind the chain's first buffer and the lane leaves (3 steps, 2 SLVT; lane pins 40.1 to 18.3 ps apart), slow clock pins on leaves; closing round; port hold with the FF offset of the means (173 buffers at 6/20 ps; 375 at 14/12 ps gave setup -20.1 ps)
     - GDS; flat func SS passes (port registers 42.4 ps), FF misses hold by 4.6 ps on ``m_axis_tready`` (port hold stage's extraction); sign-off running when recorded
     - +7.1 (port hold stage's extraction, SS)
     - 0.0
     - +8.1 ps at FF (top), -4.6 ps flat
     - 56 (release build's route)
     - 0 (router)
     - not read

   * - ``top-21``
     - 47791f9
     - ``top-20`` with a second pass of the port hold stage on the first pass's routed extraction (base target 9 ps, floor 20 ps; 75 buffers)
     - GDS; ``SIGNOFF PASS top`` (30 checks); flat timing passes in both modes at SS and FF (hold +2.3 ps at FF, port registers 48.1 ps)
     - +3.3 (sign-off, SS)
     - 0.0
     - +8.1 ps at FF (top), +2.3 ps flat
     - 56 (release build's route)
     - 0 (router); DRC clean (sign-off)
     - not read

   * - ``top-grt10``
     - 47791f9
     - release build's tree (``4_cts.odb``); global route alone with 10 congestion iterations against the stage's 2, no repair
     - global route; 0 gcells over (56 with 2), wirelength +0.6%, clock detours 115 of 166 against 118; not taken into the flow yet
     - not read
     - not read
     - not read
     - 0
     - not routed
     - not read

   * - ``top-tree-root``
     - 47791f9
     - release build's placement; tree step alone with the lane tree's root midway between its branch points (run-time copy of ``flow/top/lane_clock.tcl``)
     - tree; lane pins 23.7 ps apart at SS and 19.1 ps at FF (release tree: 40.7 and 26.1 ps, placement parasitics); with the lane tree buffers also left off the rail joins, 9.0 and 7.6 ps (drop not read); not taken into the flow yet
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read

   * - ``top-22``
     - 8754807 (flow 9c7bddf)
     - top on a rebuilt lane (``SIGNOFF PASS lane`` and ``lane-eco``, the figures of ``lane-7`` and ``lane-eco``); ten global-route iterations, lane tree root midway
     - signed off: ``SIGNOFF PASS top`` (whole run, 30 checks; second session, after the first session's detailed route was stopped by a memory guard); flat timing with the lane passes in both modes; rebuilt at 60c704e with the same figures: ``SIGNOFF PASS`` at ``lane``, ``lane-eco``, ``top`` and ``top-eco`` (31 checks, hold +7.2 ps at FF), whole and ``--release``, flat timing of both pairs passes
     - +0.7 (sign-off, SS)
     - 0
     - +6.4 at FF (sign-off)
     - 0
     - clean (sign-off, 258 rules)
     - 151,150
   * - ``top-band37``
     - 8754807 (flow 9c7bddf)
     - ``top-22``'s netlist with the 37-row band (9.99 um)
     - global route; stopped in its hold repair
     - -51.9 (global route, after repair)
     - -2,020.6
     - -210.7, 2,126 endpoints (before repair)
     - 496
     - not run
     - not read

Records: `top-2 <top-2.rst>`_, `lane-1 <lane-1.rst>`_, `lane-adder <lane-adder.rst>`_, `top-1
and the top bring-up <top-1.rst>`_, `lane-2 <lane-2.rst>`_, `lane-3 <lane-3.rst>`_, `lane-4 <lane-4.rst>`_, `top-3 <top-3.rst>`_, `top-4 <top-4.rst>`_, `top-5 <top-5.rst>`_, `top-6 and top-7 <top-6-7.rst>`_, `top-8 <top-8.rst>`_, `top-9 <top-9.rst>`_, `top-10 and top-11 <top-10.rst>`_, `lane-5 <lane-5.rst>`_, `top-12 <top-12.rst>`_, `top-13 <top-13.rst>`_, `top-14 <top-14.rst>`_, `lane-6 <lane-6.rst>`_, `top-14e-ir <top-ir.rst>`_, `top-15 <top-15.rst>`_, `lane-7 <lane-7.rst>`_, `lane-eco <lane-eco.rst>`_, `top-16 <top-16.rst>`_, `top-17 <top-17.rst>`_, `top-18 <top-18.rst>`_, `top-19 <top-19.rst>`_, `top-20 <top-20.rst>`_, `top-21 <top-21.rst>`_, `top-grt10 <top-grt10.rst>`_, `top-tree-root <top-tree-root.rst>`_, `top-22 <top-22.rst>`_, `top-band37 <top-band37.rst>`_, `release run <release.rst>`_, `floorplan check
on a faulty lane <check-floorplan-fault.rst>`_, `function runs
<function.rst>`_, `cell count <cells.rst>`_.
