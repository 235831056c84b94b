top-19: lane views at the top's clock edge and earliest outputs, closing round
==============================================================================

``top-19`` repairs ``top-18``'s routed top again, on lane views that time
hold the way flat timing does, and adds a closing round to make's chain.
``top-18``'s synthesis, floorplan, placement, tree and route are kept (make
ran with ``-o`` on those stages, ``build/o19b.txt``); only the repair stage
and what follows ran again.

Cause
-----

Flat timing of ``top-18-fix`` missed hold by 13.5 ps at FF on band
registers behind lane 6's ``kp_data`` outputs, where the top read +11.1 ps
on the same path. Timing the same path both ways (``build/cmp``) put the
whole difference in the lane's fast view: ``u_lane6/kp_data[56]`` left the
view at 563.7 ps and the flat lane at 537.4 ps, 26.3 ps apart.

- ``write_timing_model`` tabulates each output's latest arrival (OpenSTA's
  ``MakeTimingModel`` builds clock-to-output arcs from the max path only),
  and the parent times hold with that one table. At FF the latest arrival
  at ``kp_data[56]`` was about 14 ps after the earliest.
- The lane's SDC gives every input 60 ps, the clock included, and the
  model's clock arcs have no input-transition axis. The top's lane clock
  buffers deliver 20.1 ps at SS, 14.5 ps at TT and 11.8 ps at FF; at 60 ps
  the lane's clock-to-output at FF came out 10.3 ps later than at 12 ps.

The view writer now sets each clock port to the transition that the top
delivers and moves the fast view's clock-to-output tables to the earliest
arrival (168 tables, up to 16.4 ps earlier). The fast view then gives
``kp_data[56]`` at 540.1 ps, 2.6 ps after flat timing, and the top reads
that hold path at -12.6 ps against flat timing's -13.5 ps. Lane and ECO lane
views were written again; their LEFs are unchanged. Design review case 23.

Repair stage
------------

Two repair runs on ``top-18``'s routed database, side by side:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``top-19`` (eight threads)
     - new views; hold and setup repair keep 10 ps of setup margin
     - 717 instances new or resized, 1,393 nets rerouted; after the
       threshold swaps the session stopped in its last
       ``report_check_types`` ("invalid command name -corner") after
       writing its database; on the final extraction SS setup +11.9 ps,
       FF hold -2.9 ps
   * - ``top-19b`` (six threads)
     - as ``top-19``, and the clock leaves of lane-boundary registers more
       than 38 ps after the top's mean get their SLVT flavour
       (``flow/top/eco/late_leaves.tcl``: 11 leaves, latest boundary
       register +44.9 to +35.6 ps)
     - 696 instances, 1,335 nets, route 20.6 minutes; after the swaps
       SS setup +17.4 ps, FF hold -2.1 ps on three endpoints
       (``right_beat[3]/SI``, ``skid_data[5]``, ``skid_data[54]``)

Flat timing of ``top-19b`` with ``lane-7`` (func, the repair's own
extraction): setup +21.7 ps at SS, port-register window 43.7 ps at SS and
42.6 ps at FF against 50 ps (51.8 ps on ``top-18-fix``), hold -7.8 ps at FF
on ``m_axis_tready`` into the skid buffer (5 endpoints, TNS -48.8 ps).

Two causes of the remaining hold misses were found:

- The repair gives registers that still miss hold extra setup uncertainty
  on their clock pins. A pin's uncertainty replaces the clock's for both
  checks, so those pins lost the SDC's 8 ps of hold uncertainty, and the
  second hold repair met them 8 ps short (seen in OpenSTA on
  ``skid_data[5]``: hold -1.4 ps with the clock's uncertainty, -9.4 ps with
  16 ps on the pin, setup +240.9 ps moving to +270.9 ps until the pin's
  setup uncertainty was set as well). The repair now sets both.
- Flat timing counts the input budgets from the mean of all registers,
  which at FF comes before the top's own mean, so ``m_axis_tready`` reads
  6.4 ps worse flat than on the top.

Closing round
-------------

A closing round now follows the repair in make's chain (``build/top-close``):
the top-eco stage's script with the lane's own views times both corners on
the repair's final extraction and repairs only what fails. It gives the 213
registers behind the core clock's data and chain inputs 8 ps more hold
uncertainty, and runs the threshold swaps when setup fails on its own
extraction.

.. list-table::
   :header-rows: 1

   * - Round
     - Result
   * - ``top-19b-close`` (first form: no input margin, no swaps)
     - 61 instances, 118 nets; extracted: SS setup -8.3 ps (TNS -27.8 ps),
       FF hold +7.2 ps. Its hold buffers, timed without parasitics, cost
       25 ps of setup on the skid buffer's paths. Not used.
   * - ``top-19c``
     - 261 instances, 490 nets; extracted: SS setup -8.4 ps (TNS -39.8 ps),
       FF hold -0.2 ps with the 8 ps input margin; threshold swaps (8 cells
       legalized, route clean): SS setup +4.4 ps, FF hold -3.9 ps with the
       margin (TNS -17.0 ps), +1.9 ps without it

The closing round ran 56 minutes on eight threads (09:04 to 10:00 UTC with
its final report and GDS).

Sign-off of ``top-19c``
-----------------------

``signoff run signoff/top.toml -j 10 --record -D work=build/top-19c``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
           setup/func/SS: 0.003948 ns, m_axis_tready to u_egress/skid_data[63]$_DFFE_PP_/D
           hold/func/FF: 0.001948 ns, u_egress/g_half[0].u_half_merge/u_buffer/data[28]$_DFFE_PP_/QN to u_ingress/credit[15]$_SDFF_PP0_/SI
   PASS  clocks       16 of 16 items passed (port skew 28.0 ps at SS)
   PASS  ir           drop/VDD: 1.829 % at u_lane3; drop/VSS: 1.7636 % at u_lane4
   PASS  power        351.69 mW (each kpd_lane with the 42.38 mW of its own run)
   PASS  drc          3 of 3 items passed, 1828 s (355 windows)
   PASS  gatesim      18 of 18; lvs, rtl, equiv, mutants, levels, goals pass
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote its figures to ``runs/signoff.csv``. A second whole run with
``--release`` (``build/signoff/top-19c-release``) gave ``SIGNOFF PASS top``
with 30 checks, its record check comparing 16 figures with the recorded
ones; ``lane-7`` with ``--release`` gave ``SIGNOFF PASS lane`` (29 checks).
``scripts/targets.py``
on ``lane-7`` and ``top-19c``: drop 0.377% + 1.829% = 2.206% against 3.0%,
top insertion delay 807.5 ps and skew 108.7 ps at SS, PASS. Scan shift
passes through all nine chains (``build/scan-top-19c``), SLVT share 0.70%
(169 of 24,268 cells).

Flat timing of ``top-19c`` with ``lane-7`` (``scripts/flat_timing.sh`` on
both sign-off runs' netlists and parasitics):

.. code-block:: text

   mode   corner   setup_ps    hold_ps  port_ps     result
   func   SS            9.1       30.2  43.7/50.0   PASS
   func   FF          215.6       -5.6  42.7/50.0   FAIL
   shift  SS          752.5       30.2  43.7/500.0  PASS
   shift  FF          887.0       -5.6  42.7/500.0  FAIL

The lane-output hold misses of ``top-18-fix`` (-13.5 ps) are gone and the
port-register window is met (51.9 ps before). The five paths left, with
TNS -32.7 ps, all start at ``m_axis_tready`` and end at the skid buffer and
the output registers behind it (design review case 24): the closing round's
hold repair stopped at the 10 ps of setup margin that it keeps, since the
same paths hold the top's worst setup slack.

The top on the ECO lane
-----------------------

``make eco-top ECO_TOP_START=build/top-19c ECO_TOP_WORK=build/eco-top-19c``
timed ``top-19c`` on the ECO lane's views (written again with the new view
writer): SS setup +4.4 ps, FF hold +1.9 ps, slews and loads clean, so the
stage kept the top unchanged. ``signoff/lane-eco.toml`` with ``--release``
gave ``SIGNOFF PASS lane-eco`` (30 checks). The top's whole sign-off (``signoff/top-eco.toml``,
``--record``, ``build/signoff/top-eco-19c``): ``SIGNOFF PASS top-eco``, 30
checks, ``frozen`` with no change in outline, ports, pins, pin order, clock
tree, placement and netlist, setup +3.9 ps at SS, hold +1.9 ps at FF, port
registers 24.0 ps (func, SS). ``scripts/targets.py`` on ``lane-eco`` and
``top-eco``: drop 2.207%, PASS. Scan shift passes through all nine chains
on the ECO pair. Flat timing of the pair misses hold by 5.1 ps at FF on
``m_axis_tready`` (TNS -27.2 ps), as the top does; setup +8.2 ps at SS,
port registers 44.7 ps.

Hand-off
--------

``make handoff`` and ``make handoff-eco`` (with ``-o`` on the stages before
the repair, as above) wrote the odb, GDS, netlist, SPEF, LEF, three Liberty
views and a flat SDC per mode of the lane, the top, the ECO lane and the
top on the ECO lane into ``build/handoff``; each SDC was read back against
its netlist and passed. The top's fast view moved 220 clock-to-output
tables to the earliest arrival, up to 51.9 ps earlier.

Port hold stage: ``top-19d`` and ``top-19e``
--------------------------------------------

Cause of the flat hold miss, read on ``top-19c``'s sign-off database and
parasitics (per-endpoint slacks of the paths from ``m_axis_tready``, top
frame): the five failing register inputs held +3.5 to +6.2 ps of hold at
FF on the top and 37 to 61 ps of setup at SS, while the setup-critical
ones (``skid_data[63]``, +3.9 ps) held more than 16 ps of hold. Both sets
share the stem from the port (``input167``, ``u_egress/hold9046``, the
OR4 ``_1123_``); the hold-critical paths leave it on private branches near
their registers, where the setup slack through each input pin is 47 to
110 ps. Flat timing reads these paths 9.1 ps worse than the top's sign-off
(its reference is the FF mean of all registers, the lanes' included), and
the stage's own timing reads them 0.65 ps better than sign-off. The closing
round's blanket 8 ps of input hold uncertainty had put its hold buffers on
the shared stems, and the threshold swaps that the setup loss then needed
took the hold back.

A new stage after the closing round (``flow/top/eco/port_hold.tcl``,
``build/top-porthold`` in make's chain) finds every register input that the
core clock's input ports reach with less than 14 ps of hold at FF, and puts
a buffer in front of the input pin on its worst hold path that has the most
setup slack through it. A round picks its pins on the round's start
timing, puts its buffers, reads the extraction again (a net that gains or
loses a pin loses its parasitics in the timer, which a first form of the
stage showed as new short endpoints behind the opened nets), and takes out
any buffer whose pin keeps less than 12 ps of setup. Only the new buffers
are placed, with every other cell locked, and only their nets are
rerouted. Both runs start from ``top-19c``'s closed top
(``make TOP_CLOSE_WORK=build/top-19c TOP_PORT_HOLD_WORK=build/top-19d``,
with ``-o`` on the stages before, ``build/o19c.txt``).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - first form (one buffer at each register's D pin)
     - 14 of 30 register inputs kept a buffer; 16 gave it back, because a
       BUFx2 at the D pin costs 23 to 26 ps of setup there. Stopped before
       the route; not used.
   * - ``top-19d`` (branch pins, regular-threshold BUFx2 only)
     - 37 buffers in two rounds, 47 nets rerouted, route clean. Extracted:
       SS setup +5.0 ps, FF hold +2.1 ps; 12 register inputs behind the
       ports stay under 14 ps, the lowest ``skid_data[5]`` at 10.1 ps (its
       branches had less than 37 ps of setup room). Flat timing on the
       stage's extraction with ``lane-7``: PASS at SS and FF in both modes,
       hold +0.4 ps at FF on ``skid_data[5]``.
   * - ``top-19e`` (as ``top-19d``, and an SLVT BUFx2 where a branch has
       room for it but not for the regular one)
     - 45 buffers (37 regular, 8 SLVT) in two rounds, 55 nets rerouted,
       route clean, 21 minutes on six threads. Extracted: SS setup
       +4.9 ps, FF hold +1.5 ps; three register inputs behind the ports
       stay under 14 ps, the lowest at 13.0 ps. Flat timing on the stage's
       extraction with ``lane-7``: PASS at SS and FF in both modes, hold
       +1.5 ps at FF on ``u_ingress/credit[15]``, a path inside the top.

Sign-off of ``top-19e``
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/top.toml -j 8 --record -D work=build/top-19e``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
           setup/func/SS: 0.003959 ns, m_axis_tready to u_egress/skid_data[63]$_DFFE_PP_/D
           hold/func/FF: 0.001461 ns, u_egress/g_half[0].u_half_merge/u_buffer/data[28]$_DFFE_PP_/QN to u_ingress/credit[15]$_SDFF_PP0_/SI
   PASS  clocks       16 of 16 items passed (port skew 23.9 ps at SS)
   PASS  ir           drop/VDD: 1.829 % at u_lane3; drop/VSS: 1.7636 % at u_lane4
   PASS  power        351.7 mW (each kpd_lane with the 42.38 mW of its own run)
   PASS  drc          3 of 3 items passed, 4329 s (355 windows)
   PASS  gatesim      18 of 18; lvs, rtl, equiv, mutants, levels, goals pass
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing of ``top-19e`` with ``lane-7``, on both sign-off runs'
netlists and parasitics (``build/flat-19e``):

.. code-block:: text

   mode   corner   setup_ps    hold_ps  port_ps     result
   func   SS            9.6       30.2  43.7/50.0   PASS
   func   FF          215.7        1.5  42.7/50.0   PASS
   shift  SS          752.5       30.2  43.7/500.0  PASS
   shift  FF          887.0        1.5  42.7/500.0  PASS

``scripts/targets.py`` on ``lane-7`` and ``top-19e``: drop 0.377% + 1.829%
= 2.206% against 3.0%, top insertion delay 807.5 ps and skew 108.7 ps at
SS, PASS. Scan shift passes through all nine chains
(``build/scan-top-19e``), SLVT share 0.73% (177 of 24,313 cells).

``make eco-top ECO_TOP_START=build/top-19e ECO_TOP_WORK=build/eco-top-19e``
timed ``top-19e`` on the ECO lane's views: SS setup +4.9 ps, FF hold
+1.5 ps on the stage's timing, slews and loads clean, so the stage kept the
top unchanged. The top's whole sign-off on the ECO lane
(``signoff/top-eco.toml``, ``--record``, ``build/signoff/top-eco-19e``):
``SIGNOFF PASS top-eco``, 30 checks, ``frozen`` with no change in outline,
ports, pins, pin order, clock tree, placement and netlist, setup +4.0 ps at
SS, hold +1.5 ps at FF, drop 1.83% VDD and 1.76% VSS, 351.8 mW.
``scripts/targets.py`` on ``lane-eco`` and ``top-eco``: drop 2.207%, PASS.
Scan shift passes through all nine chains on the ECO pair
(``build/scan-eco-top-19e``). Flat timing of the pair passes in both modes
at SS and FF: setup +8.6 ps at SS, hold +1.5 ps at FF, port registers
44.7 ps.

The mutant draw of both top runs left the three lane datapath survivors
listed in runs/function.rst (a mirror tap in ``kpd_gather``, bit 0 of the
grid shift in ``kpd_region_index``, one window bit of the Harris column
sums); the check passes with them.

A second whole run of ``top-19e`` with ``--release``
(``build/signoff/top-19e-release``, four jobs) gave ``SIGNOFF PASS top``
with 30 checks, its record check comparing 16 figures with the recorded
ones. ``top-eco`` on ``top-19e`` was not repeated with ``--release``. The
release run (runs/release.rst) signs off the top that make's chain builds.
