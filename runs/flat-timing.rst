Flat timing
===========

Sign-off times each level on its own, and the top only through the lane's
abstract Liberty. ``scripts/flat_timing.tcl`` times ``kpd_top`` with its
eight ``kpd_lane`` copies as gates instead. It runs in OpenSTA (``sta``),
one session for each mode and corner, and reads:

- the ASAP7 Liberty of the corner (AO, OA, SIMPLE, INVBUF and SEQ in RVT,
  LVT and SLVT) with ``fakeram_256x64`` and ``fakeram_256x128``, never the
  lane's abstract view;
- the lane's and the top's final netlists, linked at ``kpd_top``;
- the top's SPEF, and the lane's SPEF once for each ``kpd_lane`` instance
  with ``read_spef -path``;
- ``constraints/kpd_top.sdc`` with ``SIGNOFF_MODE``, ``SIGNOFF_CORNER`` and
  ``SIGNOFF_ROLE`` set as sign-off sets them, every clock propagated, and
  the lane's 10% derate on the SRAMs, which the top's SDC does not carry.

With ``--level lane`` it times the lane alone against
``constraints/kpd_lane.sdc``, which is how its figures are compared with
sign-off's. ``scripts/flat_timing.sh`` runs the sessions, at most four at a
time, and prints one table.

Running it
----------

Once a whole sign-off run of both levels exists, no option is needed::

    scripts/flat_timing.sh

.. list-table::
   :header-rows: 1

   * - Option
     - Variable of the Tcl script
     - Default
   * - ``--level``
     - ``KPD_LEVEL``
     - ``top`` (or ``lane``)
   * - ``--modes``, ``--corners``
     - ``KPD_MODE``, ``KPD_CORNER``
     - ``func shift``, ``SS FF``
   * - 
     - ``KPD_SIGNOFF_DIR``
     - ``build/signoff``, the folder of the defaults below
   * - ``--lane-netlist``
     - ``KPD_LANE_NETLIST``
     - ``build/signoff/lane/layout/final.v``
   * - ``--lane-spef``
     - ``KPD_LANE_SPEF``
     - ``build/signoff/lane/parasitics/CORNER.spef``
   * - ``--top-netlist``
     - ``KPD_TOP_NETLIST``
     - ``build/signoff/top/layout/final.v``
   * - ``--top-spef``
     - ``KPD_TOP_SPEF``
     - ``build/signoff/top/parasitics/CORNER.spef``
   * - ``--period``
     - ``KPD_PERIOD_NS``
     - the SDC's ``clk`` period
   * - ``--out``
     - ``KPD_OUT`` (one session)
     - ``build/flat``
   * - ``--jobs``
     - 
     - 2, at most 4

The word ``CORNER`` in a SPEF path is replaced by ``SS`` or ``FF``, so the
flow's single ``6_final.spef`` can be given as it is. Each session writes
``setup.rpt``, ``hold.rpt``, ``clock.rpt``, ``annotation.rpt``,
``boundary.rpt`` (top only), ``figures.tsv`` and its log under
``OUT/LEVEL/MODE/CORNER/``.

A session fails, and the wrapper exits non-zero, when:

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - inputs
     - a netlist or SPEF is missing, the top holds other than eight
       ``kpd_lane`` instances, or any step stops with an error
   * - parasitics
     - a driver whose net has a load is unannotated or partly annotated in
       ``report_parasitic_annotation`` (nets without loads, such as unused
       adder outputs and the tree's dummy loads, have no wire and are left
       out)
   * - setup, hold
     - the worst slack of any path group is negative (setup and hold are
       both judged at each corner, as sign-off does)
   * - port registers
     - at a lane boundary, the mean clock arrival of the top's registers
       and that of the lane's registers differ by more than the limit, or
       one of these registers lies farther than the limit from the mean of
       all registers

The limit is sign-off's for port registers on ASAP7, the larger of 5% of
the period and 30 ps, so 50 ps in ``func`` and 500 ps in ``shift``. The
arrival of a register is midway between its early and late clock latency,
as the port budgets count it. The top side of a boundary is every register
that drives a ``pix_``, ``kp_`` or ``cfg_`` pin of the lane or captures one
of its outputs, and the lane side is every register behind those pins. For
the lane alone, the port registers are found as sign-off finds them.
``clock.rpt`` also gives the insertion delay from the ``clk`` port of every
register, by block.

Two settings follow sign-off's own session. The ASAP7 clock gate's falling
arc carries a ``when`` condition that, with the gate held open, also turns
off its default arc, so the gated registers would go untimed. The script
therefore reads a run-time copy of each SEQ library without that condition.
Sign-off's SDC library (``/opt/signoff/sdc.tcl``) takes the macros from the
OpenROAD database, which ``sta`` does not have. It would then count the six SRAM clock pins among the
registers (6,639 instead of 6,633) and move the mean by 0.01 ps, which was
enough to pick another reference register for the port budgets and to shift
the worst hold slack by 2.3 ps. The script names the SRAMs to that library.

Note that in ``shift`` the worst hold paths are the functional ones.
OpenSTA keeps the D pin's hold check of the scan flop although its
condition (``!SE``) is false with ``scan_en`` held at 1, and sign-off does
the same.

Lane alone against sign-off
---------------------------

The lane of commit c0adab8, routed and finished by the flow in
``build/lane``, is a trial database (``6_final.v`` and ``6_final.spef``). It
was timed with::

    scripts/flat_timing.sh --level lane --jobs 2 --out build/flat/lane-c0adab8 \
      --lane-netlist build/lane/results/asap7/kpd_lane/base/6_final.v \
      --lane-spef build/lane/results/asap7/kpd_lane/base/6_final.spef

and sign-off's timing group was run on the same database into a folder of
its own::

    signoff run signoff/lane.toml --only timing --out build/flat/signoff-lane

The sign-off folder holds ``timing/MODE/CORNER/`` for ``func`` and
``shift`` at SS, TT and FF, each with ``setup.rpt``, ``hold.rpt``,
``sta.tsv`` (the worst slack per side, each endpoint's slack, each sink's
arrival and the reference register) and ``audit.tsv`` (the port registers),
next to ``layout/final.v`` and ``parasitics/CORNER.spef``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, flat (ps)
     - Setup, sign-off (ps)
     - Hold, flat (ps)
     - Hold, sign-off (ps)
     - Farthest port register (ps)
   * - func, SS
     - 12.696
     - 12.696
     - 14.650
     - 14.650
     - 54.3 (sign-off 54.304)
   * - func, FF
     - 267.541
     - 267.541
     - 3.823
     - 3.823
     - 49.2 (sign-off passes)
   * - shift, SS
     - 9012.696
     - 9012.696
     - 14.650
     - 14.650
     - 54.3
   * - shift, FF
     - 9267.541
     - 9267.541
     - 3.823
     - 3.823
     - 49.2

The two agree to the last digit that sign-off writes (1 fs), with the same
reference register at each corner. The figures are the same whether the
flow's ``6_final.spef`` or sign-off's own extraction is read. Every loaded
net was annotated, and the lane holds 6,633 registers.

The lane itself fails one item. Its ``kp_data[36]`` register is clocked
54.3 ps after the mean at SS (443.0 ps against 388.7 ps), over the 50 ps
limit, and sign-off reports the same::

    fail port_skew/func/SS/clk: 0.054304 ns (at most 0.05), u_nms/u_egress/kp_data[36]$_DFFE_PP_/CLK at 0.443, mean 0.3887; 4 of 210 port registers over

The worst setup path (``runs/paths/flat-lane_setup.txt``) runs from the
column sum into the tensor's change adder, and the worst hold path
(``runs/paths/flat-lane_hold.txt``) is the ``pix_level[1]`` input at FF,
with 3.8 ps.

Top, trial run
--------------

No routed top exists yet, so the top level was tried on trial databases
only. The top is ``top-5`` after its clock tree (its global route failed),
built on the ``lane-r1`` views written after that lane's tree. Its netlist
and a SPEF of placement-estimated parasitics were written in OpenROAD from
``4_cts.odb`` (``write_verilog`` and ``estimate_parasitics -placement
-spef_file`` after the platform's ``setRC.tcl``). The lane is the routed
lane above, which is not the lane that the top's tree was balanced for::

    scripts/flat_timing.sh --level top --jobs 2 --out build/flat/trial \
      --lane-netlist build/lane/results/asap7/kpd_lane/base/6_final.v \
      --lane-spef build/lane/results/asap7/kpd_lane/base/6_final.spef \
      --top-netlist build/flat/dev/top5_cts.v --top-spef build/flat/dev/top5_cts.spef

The run shows that the flat machinery works on the whole chip (363,121
cells and 56,807 registers, all nets annotated). Its slacks judge these
trial databases, not the design.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Hold TNS (ps)
     - Port registers (ps)
   * - func, SS
     - -821.6
     - -10,267
     - -255.4
     - -93,428
     - 214.1 (limit 50)
   * - func, FF
     - -341.4
     - -818
     - -214.9
     - -239,250
     - 155.7 (limit 50)
   * - shift, SS
     - +735.1
     - 0
     - -255.4
     - -93,428
     - 214.1 (limit 500)
   * - shift, FF
     - +878.0
     - 0
     - -214.9
     - -239,242
     - 155.7 (limit 500)

The worst setup path runs from the last chain register of lane 7
(``u_nms/centre_next[19]``) through the top's buffers to ``scan_out[7]``,
1.0 ns of wire and buffers against the 500 ps output budget that
``func`` gives the chain outputs. No top register stands between the lane's
``scan_out`` and the port.

The clock insertion delay at SS, by block, shows the far lanes (0, 3, 4
and 7) clocked about 240 ps after the near ones, although every lane is the
same netlist. The lane alone has a mean insertion of 388.7 ps at SS, so the
top's tree reaches the far lanes' clock pins at about 700 ps and the near
lanes' at about 455 ps, where the top's own registers average 1043.7 ps.

.. list-table::
   :header-rows: 1

   * - Block
     - Registers
     - Min (ps)
     - Max (ps)
     - Mean (ps)
   * - top
     - 3,743
     - 934.4
     - 1181.8
     - 1043.7
   * - lanes 0, 3, 4, 7
     - 6,633 each
     - 1047.6 to 1065.7
     - 1132.3 to 1150.4
     - 1076.4 to 1094.5
   * - lanes 1, 2, 5, 6
     - 6,633 each
     - 812.2 to 819.9
     - 896.9 to 904.5
     - 841.0 to 848.6

Across the boundaries, the lane side's mean lies from 159 to 214 ps below
the top side's for the near lanes and from 8 to 65 ps above it for the far
ones. The resulting hold misses are on the record paths out of the near
lanes, for example ``kp_data[58]`` of lane 6 into its edge buffer, captured
444 ps after launch, with -255.4 ps
(``runs/paths/flat-top-trial_boundary.txt``, which also holds the table of
boundary slacks). Because the lane was not the one that the tree was built
for, these figures say only that the near and far lanes differ. Whether the
top's tree keeps that difference must be checked on a routed top.

Failure on bad inputs
---------------------

Each of these was run at ``func`` and SS on the routed lane and ended with
``flat lane: FAIL`` and exit status 1.

.. list-table::
   :header-rows: 1

   * - Input
     - What the script printed
   * - ``--lane-spef`` naming a file that does not exist
     - ``FAIL cannot run: missing input .../6_final_missing.spef``
   * - ``--period 0.5``
     - ``FAIL setup slack -487.3 ps at SS`` and ``FAIL port registers 54.3
       ps off (u_nms/u_egress/kp_data[36]$_DFFE_PP_/CLK), over 30.0 ps``
   * - ``--lane-spef build/flat/dev/lane_grt.spef``, the global-route
       estimate of ``lane-r1`` against the routed lane's netlist
     - ``FAIL 2540 loaded nets unannotated, 15361 partly``, then setup
       -19.9 ps and hold -23.9 ps

Run times
---------

Measured on the 15-core build machine while other jobs ran, one thread a
session.

.. list-table::
   :header-rows: 1

   * - Run
     - Sessions at once
     - Time
     - Peak memory a session
   * - lane alone, four sessions
     - 2
     - 148 s
     - 0.8 GB
   * - lane alone, four sessions
     - 4
     - 75 s
     - 0.8 GB
   * - top with eight lanes, four sessions
     - 2
     - 1,388 s (626 to 715 s each)
     - 4.6 GB
   * - sign-off timing group, lane
     - its own
     - 386 s
     - 

Of a top session, reading the netlists and the nine SPEFs took one to three
minutes, the SDC about three (the mean clock arrival times the whole design
twice), setup and hold one and a half, and the boundary paths two and a
half.

Routed top ``top-8c``
--------------------

The first flat run on a routed top read the ``top-8c`` sign-off netlist and
its extracted SPEF per corner, with the ``lane-4`` netlist and the flow's
SPEF of the lane (one file for both corners) for each of the eight lane
instances. It linked 357,850 cells, annotated every loaded driver and took
about eight minutes with four runs side by side. It fails, as the top's own
sign-off run does:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Port registers from the mean (ps)
   * - func SS
     - -784.3
     - -45.4
     - 139.7
   * - func FF
     - -369.2
     - -51.8
     - 121.6
   * - shift SS
     - +753.2
     - -45.4
     - 139.7 (500 allowed)
   * - shift FF
     - +887.1
     - -51.8
     - 121.6 (500 allowed)

The boundary table (``runs/paths/flat-top-8c_boundary.txt``) shows the
cause that ``top-9`` removes: the registers of the far lanes (0, 3, 4, 7)
reach their mean arrival 48 to 67 ps after the band registers beside them
at the slow corner, and those of the near lanes 74 to 88 ps before them.

Top, ``top-14e``
----------------

``scripts/flat_timing.sh --jobs 4`` on the whole sign-off outputs of
``lane-5`` and ``top-14e`` (``build/signoff/lane``, ``build/signoff/top``;
363,000 cells, 56,809 registers, every net annotated, 219 s):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Port registers (ps)
   * - func SS
     - -38.8 (TNS -76.9)
     - +26.4
     - 58.7 (50 allowed)
   * - func FF
     - +208.8
     - -2.9 (TNS -8.2)
     - 52.7 (50 allowed)
   * - shift SS
     - +736.7
     - +26.4
     - 58.7 (500 allowed)
   * - shift FF
     - +877.6
     - -2.9
     - 52.7 (500 allowed)

The script fails. Sign-off, which times the top through the lane's
Liberty view, met the same top by +0.9 ps of setup and +2.9 ps of hold.
The worst setup path (``runs/paths/flat-top-14e_setup.txt``) runs from the
top's reset register ``u_reset/lane_rst_n[7]`` through three buffers to
``u_lane0/rst``, the lane's own reset register, and reaches the lane's pin
with a 217 ps slew; the lane's input buffers (``hold9306``, ``hold7244``,
``input230``) then take 150 ps. The worst hold path runs from
``u_lane5/u_nms/u_egress/kp_data[58]`` to the top's
``u_egress/g_edge[5].u_edge_buffer/data[58]``. The port registers furthest
from the mean are ``g_config_port[6].u_config_port/bus_wdata_out[31]`` (SS)
and ``g_pixel_edge[2].u_pixel_edge/pix_data[51]`` (FF); the registers of
lanes 2 and 6 reach their mean arrival about 25 ps after those of the
other lanes (837.9 and 837.6 ps against 811.6 to 822.8 ps at SS). The
paths across the ``pix_``, ``kp_`` and ``cfg_`` pins meet with at least
185 ps of setup and 49.8 ps of hold at SS (``runs/paths/flat-top-14e_boundary.txt``).
The lane's view does not carry how slowly a top net drives a lane pin
into the lane's first cells, which is a limit of the abstract views; it is
listed as a miss, not resolved.

Not checked
-----------

The routed tops timed here are ``top-8c`` and ``top-14e``, whose routes
keep router markers, so no figure above signs off the top or the chip. The SRAM views are typical only,
so every path through a macro is an estimate with the 10% derate. TT was not
timed, and neither were slew, capacitance and pulse width, which sign-off
judges at each level.
