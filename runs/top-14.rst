top-14: global route without the detours
=========================================

``top-14`` took ``top-13``'s placement and clock tree (same database after
the tree step) through global route with the settings of commit 47a390e:
two extra congestion iterations in place of 30, the non-default rule taken
off the 43 clock nets that had it, and repair after global route again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - global route, flow's estimate
     - -38.6 before repair, +0.002 after
     - +7.3 after repair (margin 10)
     - overflow 430 (M2 137, M4 148, M3 79); global route 12 s, repair 119 s
   * - detailed route (``top-14``)
     - 
     - 
     - 11,318 markers after the first pass, 1,790, 1,025, 240, 176, 120,
       105, 105, 95, 93, 62, 56, 55, 55, 16, 16, 7, 17, 17, 13, 13, then 12
       to 14 for every later pass
   * - detailed route cut at nine passes (``top-14b``)
     - 
     - 
     - 95 markers; fill, final report and GDS with the lane GDS
   * - ``top-14b`` routed, extracted (OpenROAD)
     - -8.1
     - -9.4
     - 
   * - ``top-14b``, sign-off (``--only slack,clocks,electrical,parasitics,routing``)
     - -186.4 (``scan_in[3]`` in func mode), functional paths met
     - -9.7 (FF, ``s_axis_tdata[7]``)
     - port skew 53.3 ps (1 of 214 over); 20 slew pins over, worst 0.399 ns;
       parasitics pass; router markers and 24 shorts

The detours are gone: the guides of ``clknet_1_1_1_clk`` are 254.2 um for
194.7 um of pins (650.4 um in ``top-13``), ``net3600`` 150.5 um for 141.2 um
(579.1 um), ``net3607`` 175.6 um for 167.4 um (497.0 um). Setup after
extraction went from -1,296.1 to -8.1 ps and hold from -340.7 to -9.4 ps.

The price is the overflow that detailed routing must clear. The full route
of ``top-14`` spent about 30 minutes in its ninth pass on one thread and
then stayed at 12 to 14 markers from the 22nd pass on. To reach a database within
the session, the same route was run again in ``top-14b`` with
``DETAILED_ROUTE_END_ITERATION=8`` on the command line (nine passes, 95
markers, 270,443 um of wire, first pass identical to ``top-14``'s), and the
closure stage took it from there.

Closure stage on ``top-14b``
----------------------------

``make top-closure TOP_WORK=build/top-14b NUM_CORES=8
KPD_CLOSURE_DROUTE_ITER=24`` (commit d2ba2bd and the fixes after it)
rebuilt the grid in a session of its own, then read the extracted database
at -8.1 ps setup and -9.4 ps hold, and changed 247 instances: 17 buffers
for 18 slew misses, 226 hold buffers for 202 endpoints within the 10 ps
margin, and 4 resized cells for 3 setup endpoints. It did not reach a
routed database:

- The first try, with the grid rebuilt in the repair session, stopped in
  ``pdngen`` with ``ORD-2008`` (unknown master term type) once Liberty and
  parasitics were loaded. The rebuild now runs before, on the database
  alone (``flow/top/grid_rebuild.tcl``).
- The second stopped in the router's first pass with ``DRT-1231`` on the
  untouched scan-enable pin ``u_egress/g_edge[2].u_edge_buffer/tail[17]/SE``.
  The stage now reroutes every scan-enable net with the edited ones (614
  nets in all).
- The third left 4,307 markers after the first pass and stopped in the
  second with ``DRT-1231`` on the lane pin ``u_lane5/kp_data[49]``.
- The fourth also reroutes the nets on lane pins within 20 um of an edit
  (2,176 nets in all, capped at 24 passes). The router had 6,175 markers
  after the first pass, 721, 601, ... 86, 52, 51, 20, 19, and 8 after the
  24th; the stage then filled, extracted, and wrote the final report and the
  GDS (``build/top-closure``, about 55 minutes in all). The stage's closing
  report read setup +3.1 ps and hold +10.0 ps, on stale parasitics (see
  below).

Sign-off ``--only slack,clocks,electrical,parasitics,routing`` on the
closure result (``build/signoff/top-closure``):

.. code-block:: text

    FAIL  slack        setup -0.697 ns at SS (88 endpoints), -0.422 TT, -0.249 FF,
                       worst u_reset/lane_rst_n[7] to
                       g_config_port[1].u_config_port/bus_valid_out; hold met (+7.5 ps)
    OPEN  clocks       port skew 53.5 ps, 1 of 214 port registers over
    OPEN  electrical   13 slew pins over at SS, worst
                       g_config_port[3].u_config_port/place4678/A at 2.043 ns
    OPEN  routing      8 router markers in 3 rules, 3 shorts (kp_data[342] to
                       kp_data[348] on M4; net4183 to VDD and VSS on V6)
    PASS  parasitics

Hold is met and the markers fell from 95 to 8, but setup at sign-off is
-697 ps on the configuration ports, where the stage's own report read
+3.1 ps. Neither database is a sign-off result.

The sign-off gap traced
-----------------------

The gap between the stage's +3.1 ps and sign-off's -696.6 ps has two causes,
both read from the ``top-14c`` database and sign-off's ``SS.spef``:

- The incremental global route of the stage sent new nets round the lanes.
  ``net6859`` (``wire6869`` to ``place4897``, a buffer that the stage's
  ``repair_design`` put into the configuration ports' reset net) has pins
  138.3 um apart in the band, but 509.5 um of wire: down the channel at
  x = 220 um to the die's bottom margin (y = 3.9 um), 204 um along it on M2,
  and up the channel at x = 424 um. Its 16.6 kOhm in the SPEF gave
  ``place4897`` 785 ps and the configuration ports 1.7 to 2.0 ns slews.
  Five nets of that kind carry wires of 500 to 535 um for pins of 82 to
  138 um; nine more nets of configuration ports 3 and 4 have guides 215 to
  274 um longer than their pins' half perimeter. The flow's own route
  (``top-14b``) has none.
- The stage's closing report did not see them. ``extract_parasitics``
  writes the parasitics into the database but does not pass them to the
  timer, which kept the input route's SPEF and estimates for the new nets.
  The stage now writes the extraction to a SPEF and reads it back per
  corner before its report; the second round read -696.6 ps at its start,
  sign-off's figure.

The stage's sign-off shortfall on ``top-14c`` is therefore a layout fault of
that round, not a disagreement between the tools.

Sign-off ``--only drc`` on ``top-14c`` (348 of the die's 1,740 windows):
no marker in the judged rules; the V6.S.1-2-3 markers of ``top-13`` (25,213)
are gone with the grid rebuilt at the 78 nm cut pitch, and the pending row
was removed. ``--only power,ir`` on the same database still stops with
"power.macro_mw: fakeram_256x64 must be a macro of the layout" (signoff
1.6d).

Closure round 2 (``top-14d``)
-----------------------------

``make top-closure2`` (commit 19c4306 and the SDC of aa474e2 aside; eight
threads) takes ``top-14c`` with the flow's extraction of it. Changes to the
stage, each from a fault seen here:

- Nets whose guides run over 200 um beyond their pins' half perimeter are
  found on entry (14 in ``top-14c``: five at 446 to 570 um, nine more of
  configuration ports 3 and 4 at 215 to 274 um), kept out of the repairs
  (dont-touch), and made anew under their own names with the nets of the
  input route's markers (4), so that the incremental global route gives
  them new guides. The first try only took a pin off each and put it back:
  the global route rerouted none of them, and ten kept their old guides
  (stopped by hand). A study on ``top-14c`` showed the cure: three nets
  made anew went from 579, 606 and 348 um of guides to 116, 167 and 119 um.
- The incremental global route has a layer adjustment of 0 in place of the
  flow's 0.25 (no rerouted net came out with detoured guides).
- The second try stopped in the router's second pass with ``DRT-1231`` on
  ``g_pixel_edge[6].u_pixel_edge/pix_data[27]/SI``, 8 um from the pins of
  ``net4183``, which had new guides. The round now also reroutes every net
  of the cells within 10 um of a pin of a renewed net or a moved register
  (6,949 cells). The third try took the same rule around every new or
  resized cell as well: 17,869 cells, most of the band (stopped by hand).
- The port register ``u_ingress/g_camera[3].u_order/left_at_end`` (869.1 ps
  at SS in ``top-14c`` against a mean of 815.6 ps) is moved to
  ``clkbuf_leaf_331_clk`` (861.3 ps, 15 um off). The leaves beside it in the
  channel between lanes 1 and 2 arrive at 865 to 871 ps.
- The stage reports on its own extraction (written to a SPEF and read back).

The fourth try ran through. Repair on the extracted ``top-14c`` (-696.6 ps,
the detoured nets held): 3 slew buffers, 15 hold buffers, 187 resized cells
(103 up, 84 threshold swaps) and 8 pin swaps, 103 instances changed in all;
8,202 nets rerouted. Router markers by pass: 10,427, 1,230, 884, 220, 116,
95, 66, 63, 63, 12, 12, 6, 6, 5 (six passes), 4, 4, 2 (nine passes), 1
(the 32nd, the cap); 61 minutes of detailed routing on eight threads, 28.7
GB peak. About 68 minutes from grid rebuild to GDS.

.. list-table::
   :header-rows: 1

   * - ``top-14d``
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - OpenROAD, own extraction
     - -5.7 (TNS -13.6)
     - -2.2 (TNS -4.9)
     - 3 slews over, worst 328.5 ps
   * - sign-off ``--only slack,clocks,electrical,parasitics,routing,lvs``
     - -181.4 at SS in func mode on five chain inputs (``scan_in[3]`` to
       ``g_config_port[6].u_config_port/bus_wdata_out[7]`` SI); functional
       paths -4.4 (``m_axis_tready`` to ``u_egress/skid_data[36]``)
     - -2.2 at FF (``u_egress/g_edge[5].u_edge_buffer/tail[60]`` to
       ``data[60]``), 3 endpoints
     - port skew met (the pending row no longer matches); 3 slews over,
       worst ``g_config_port[4].u_config_port/place5101/A`` 0.3285 ns;
       parasitics pass; 1 short, ``u_egress/g_edge[5].u_edge_buffer/_0572_``
       to VDD on M3 at (386.217, 100.170) um, beside a grid stack; LVS open
       on that short only

The chain inputs are false paths in func mode since aa474e2: scan_en low
deselects every SI pin, and the top's sign-off equiv and rtl checks, with
the chain ports free, show that they change nothing in func mode. The rest
goes to round 3.

Closure round 3 (``top-14e``)
-----------------------------

``make top-closure3`` on the extracted ``top-14d`` (-4.0 ps setup, -2.2 ps
hold in the stage's own timing, three slews just over): 3 slew buffers, 8
hold buffers, 7 threshold swaps, 87 instances new or resized in all; the
nets of round 2's last marker rerouted on their old guides, 894 nets in
all. Router markers by pass: 3,360, 393, 315, 54, 42, 42, then 7 from the
7th pass. The first run, capped at 32 passes, was stopped at the 12th with
7 markers; the round is now capped at 12 passes (26 minutes of detailed
routing) and repeated the same sequence. Stage's own extraction: setup
+0.9 ps, hold +3.8 ps.

The seven markers sit at two grid stacks of the band, under the M7 straps
at x = 364.3 and 386.1 um: shorts of five band nets
(``u_egress/g_edge[5].u_edge_buffer/_0572_``, ``_0405_``, ``_0073_``,
``_0461_``, ``net7134``) to the M3 enclosures of the stacks' VIA23 and
VIA34 arrays, and M5 spacing of ``kp_data[322]`` and ``kp_data[368]`` to
the stacks below lane 5's pins. The stacks stand on every rail under each
M7 strap (arrays 0.5 um wide every 0.54 um), so no M3 wire crosses such a
column, and pins under it must be reached on M2 from the side.

Scan shift passes on its ``6_final.v`` (nine chains, ``runs/scan-shift.rst``).
SLVT share 0.55% (126 of 22,757 cells, ``scripts/slvt_share.tcl``).

Whole sign-off on ``top-14e``
-----------------------------

``signoff run signoff/top.toml --record`` (signoff 1.6d), first on
``build/signoff/top-closure3`` with the pending list of ``top-14c`` (FAIL:
electrical, slack and clocks failed only on pending rows that no longer
matched, and drc on the M5 marker, which had no row), then again with the
list brought up to date (``build/signoff/top``), which ended ``SIGNOFF
OPEN top (not signed off): 23 passed; open: routing, power, ir, drc, lvs,
levels``:

.. code-block:: text

    PASS  lock placement size structure grid crossings equiv design macros
          parasitics electrical slack corners constrained sdc exceptions
          clocks bench gatesim coverage rtl mutants goals
    OPEN  routing      7 markers: 6 shorts to VDD on M3 at the stacks at
                       x = 364.3 and 386.1 um, 1 M5 spacing (kp_data[368])
    OPEN  lvs          VDD shorted to kp_data[338], net7134 and
                       u_egress/g_edge[5].u_edge_buffer/_0073_
    OPEN  drc          M5.S.1, 2 markers at (386.35, 102.33) um
    OPEN  power, ir    tool: power.macro_mw names SRAMs that sit in kpd_lane
    OPEN  levels       kpd_lane's own run is OPEN (ir, rtl)

Figures: setup +0.9 ps (func, SS), +208.8 ps (func, FF), +736.7 ps
(shift, SS); hold +2.9 ps (FF), +28.9 ps (SS); port skew 48.6 ps; clock
latency 818 ps at SS and skew 113 ps; 270,966 um of wire, 267,218 vias;
22,757 placed cells; coverage 99.7% of lines and 98.3% of branches; mutants
90%. Functional setup and hold, port skew and slew are met for the first
time on a routed top; the route and the layout checks are not clean.

Closure round 4 (``top-14f``, stopped)
--------------------------------------

Round 4 took ``top-14e`` with its seven markers and moved the 53 cells that
lay under the two stack columns within 2 um of a short out from under them
(a placement blockage over the column during legalization, 3.5 um at most),
made the seven marked nets anew and rerouted the nets of 1,962 cells beside
them (2,295 nets; the repair made 19 instances new or resized). Router
markers by pass:
5,404, 701, 502, 169, 115, 82, with 33 shorts to VDD after the sixth pass,
now along the same columns at y = 93 to 99 um. The shorts follow the
columns, not the cells, so the round was stopped and is not part of the
chain. The fault lies in the grid: under each M7 strap in the band, a
VIA23-to-VIA67 stack on every rail leaves no M3 track across a column
0.5 um wide. A grid that joins the band's rails to M7 at fewer rails, or
keeps the band's stacks out of the columns above pins, is the next step;
it needs a new top run from the floorplan.
