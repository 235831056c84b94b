Hirson-KPD specification
========================

Hirson-KPD finds corners in the unrectified images of the four fisheye
cameras of a surround-view parking system. It bends its sampling ring and its
structure tensor to the lens through a region table loaded from the lens
calibration, so the parking software can take corners straight from the raw
images. It is built in ASAP7 and runs its core clock at 1.0 GHz.

The block has eight identical lane partitions (``kpd_lane``) and the top logic
(``kpd_top``). Each lane processes one half of one camera image. The top cuts
the pixel stream into stripes, merges the keypoint records of the lanes onto
one output stream and holds the APB registers. Every lane is the same
hardened block, so one abstract, one set of port budgets and one ECO serve
all eight instances.

What can be seen at the ports and registers, and the exact arithmetic of the
detection, is given in the interface document (Hirson-KPD interface). This
document covers the structure, the floorplan, the clocks and the budgets.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - core clock
     - 1.0 GHz at SS, 0.63 V, 100 C with 5% OCV; hold also at FF;
       uncertainty 30 ps setup, 8 ps hold
   * - APB clock
     - 200 MHz, asynchronous to the core
   * - scan shift
     - 100 MHz, its own mode (``shift``)
   * - top I/O budgets
     - 400 ps on pixels, 500 ps on records, 2.0 ns each way on APB
   * - throughput
     - 2.0 Gpix/s sustained, a 30 fps frame set in a quarter of a frame
   * - lane outline
     - near 2:1, 56% starting utilization, ports on the long edge facing
       the top logic, layers M1 to M6
   * - top
     - lanes in two rows of four, channels at most 10 um, pixels south,
       records north, APB west, signals to M7
   * - Vt
     - SLVT at most 25% of cells
   * - static IR drop
     - 3% in all, 1.0% in the lane and 2.0% at the top
   * - latencies
     - a pixel beat reaches its lane at most 4 cycles after acceptance; a
       record leaves at most 4 cycles after leaving its lane
   * - ECO
     - FAST arc length 9 or 12 per region, at most 3% of the lane's
       instances

Data flow
---------

Each camera image is split into a left and a right stripe of W/2 columns.
Each lane also receives one seam beat per row from the other stripe of its
camera and keeps five of its pixels. The four nearest the seam complete the
windows of its own columns, and the fifth lets it score one column beyond its
stripe, for suppression only. A corner on the seam is therefore judged
against both of its neighbours exactly as in the whole image.

A lane takes one step per column. A step shifts one new column into the 9 x 9
window. When the window is centred on a pixel that can hold a keypoint, the
step lasts 16 / ``SAMPLES_PER_CYCLE`` cycles (4 at the chosen value). During
it, ``SAMPLES_PER_CYCLE`` ring samples are gathered per cycle, each through
one 81-way select. All other steps take one cycle. A row of a W-pixel image
takes 8 one-cycle steps and W/2 - 3 centre steps, 2W - 4 cycles (3,836 at
level 0).

With four cameras, a level-0 row of 1,920 pixels per camera every 3,836
cycles gives 7,680 / 3,836 = 2.002 pixels per ns. A frame set (four cameras,
three levels) holds 15,482,880 pixels. Each lane needs 5,869,128 cycles at
level 0, 1,460,040 at level 1 and 361,416 at level 2, plus one pass of
1,695 cycles in all to decide the last centre row of each image. The
7.69 ms total fits in the 8.33 ms quarter of a 30 fps frame.

Lane pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Content
   * - ingress
     - input registers, 4-beat FIFO with ``pix_credit``, row and column
       counts, seam pixel selection
   * - line store
     - LB0 to LB3; row r in LB((r mod 8) / 2), half (r mod 2), one word of
       eight pixels per beat; two reads and at most one write per macro
       every eight steps, through prefetch registers
   * - window
     - 9 x 9 x 8-bit registers behind a clock gate, shifted one column per
       step
   * - region
     - region index of each centre and the region table read ahead of its
       step; 96-bit staging register for table writes
   * - gather
     - ``SAMPLES_PER_CYCLE`` registered 81-way selects per cycle
   * - FAST
     - bright and dark compare, 16-bit masks in registers, run of nine
   * - Harris
     - gradients of the newest inner column, 21 products and three column
       sums per cycle, sliding 7-column sums, J^T M J, response
   * - score
     - FAST result paired in order with the Harris response, clamped score
   * - NMS
     - rows y - 1 and y - 2 of scores in SB, current row in registers;
       decides (x - 1, y - 1) as (x, y) arrives
   * - egress
     - record region, 16-entry record FIFO, output registers with two
       record credits

Harris at the row start. The first centre step of a row needs the column
sums of seven columns, and the row's first eight steps take one cycle each.
The column stage therefore forms one column per cycle, at 21 products a cycle,
so no row start costs cycles.

Record FIFO. A step is not started while the FIFO has K = 8 or fewer free
entries. The decision pipeline emits at most one record for every two scored
columns, so at most 7 records can follow a step already started, and the
eighth free entry holds the end-of-image record.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Per lane
     - Use
   * - ``u_lb0`` to ``u_lb3``
     - fakeram_256x64
     - 4
     - line store, eight rows of up to 1,024 pixels
   * - ``u_rt``
     - fakeram_256x128
     - 1
     - region table
   * - ``u_sb``
     - fakeram_256x64
     - 1
     - two rows of 8-bit scores

A level-0 lane row is 121 beats, which fits the 128 words of half a line
store macro. Two score rows of 965 bytes take 242 of the 256 words of SB.
There are 48 macros in all, none at the top. The kit has only a typical view
of these macros, so their timing carries a 10% derate, and every figure that
rests on their Liberty is an estimate.

Top logic
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Content
   * - ingress
     - ``s_axis`` register, stripe counts and order checks, seam copies,
       rebuilt lane flags, a 4-beat credit counter per lane
   * - distribution
     - one pixel bus for each half of the band, acceptance register, band
       register and lane-edge register: three cycles to every lane
   * - egress
     - two-entry buffer at each lane edge returning ``kp_credit``, 2:1 merge
       of the two lanes facing each other across the band, 2:1 merge of the
       two pairs of each half, round-robin 2:1 merge at the centre, output
       register with its skid buffer beside the north pins
   * - register block
     - APB slave in ``pclk`` at the west end of the band, request and
       acknowledge toggles through two-flop synchronizers, held address and
       data, core-side engine, and one configuration port at each lane edge;
       an access passes from port to port along the band, and the answer
       returns along the same chain
   * - reset
     - a reset synchronizer per domain, the core reset stretched by 16
       cycles and piped to each lane through the band

Clocks and resets
-----------------

``clk`` enters on the south edge beside the pixels and is buffered up the
central channel to the band, then east and west along it to the eight lane
clock pins and the top flops. The top tree presents each lane clock pin
early by the lane's own insertion delay, taken from its timing view, so
lane and band registers share one mean arrival. ``pclk`` enters on the west
edge and clocks the APB slave only.

The top's ``clk`` tree has three parts, all fed from one root buffer beside
the clock pin:

.. list-table::
   :header-rows: 1

   * - Part
     - Built by
     - Structure
   * - register tree
     - the flow's tree builder
     - trunk buffers 100 um apart, leaves of at most 10 flops within 20 um,
       behind a chain of delay buffers at its root
   * - lane tree
     - ``flow/top/lane_clock.tcl``
     - one branch point for each half of the band, midway between its two
       lane columns, repeaters every 55 um and a leaf buffer at each lane
       pin, so near and far lanes have the same depth
   * - stream-port tree
     - ``flow/top/lane_clock.tcl``
     - leaf buffers for the ``s_axis`` and ``m_axis`` registers, ten to a
       buffer, one buffer for each die edge, then delay buffers

The register tree's root delay is raised until no lane wants an earlier
clock, measured as the difference of the hold slacks at the lane's outputs
and inputs. The stream-port tree gets delay until its registers reach the
mean arrival of every register, which the port budgets count from.

Clock gates are inferred through ``kpd_clock_gate`` for the window, the
line store prefetch registers and other wide enabled registers. Their test
enable is ``scan_en``. Flops use synchronous reset, because the kit's scan
flops have none. Only the reset synchronizers assert asynchronously.

Scan chains are inserted in the flow by a project script. Chains stay within
one clock domain and none ends on a synchronizer's first stage. The lane has
four chains, and top chains 0 to 7 run through the top's core flops and lanes
0 to 7, while chain 8 holds the ``pclk`` flops. ``scan_en`` and
``scan_mode`` are plain buffered nets at both levels, so every flop of a
chain shifts and captures in the same cycle.

Lane floorplan
--------------

The lane stands in its own orientation with its ports on the north edge.
Every macro stands on the south core edge: the 84.0 um region table alone,
LB0 two rows above LB1, LB2 two rows above LB3, and SB in the south-east
corner. The rows above the columns run the full width and hold the port
registers and the east-west configuration and record wiring.

The core follows from the 56% starting utilization. The six macros cover
4,916 um2 (four 16.72 x 42.0 um line store macros, one 16.72 x 84.0 um region
table and one 16.72 x 42.0 um score buffer) and the synthesized cells about
4,750 um2, so the core holds about 17,260 um2. Its width is the widest below
a 2:1 die at which a lane and the top's 9.936 um channel span an even number
of the top's 10.8 um M7 strap pitches, so that the straps cross every lane
at the same places. With 2.16 um margins this gives a 184.5 um die
(194.4 um with the channel, nine pairs of strap pitches), and the height is
the whole number of rows that the area needs: 355 rows, a 100.2 um die, 1.84:1
(run ``lane-6b``). The flow computes both from the synthesized cell area.

.. list-table::
   :header-rows: 1

   * - x (um, approximate)
     - Content
   * - 0 to 17
     - RT, pins facing east
   * - 17 to 54
     - configuration, region and gather control, FAST
   * - 54 to 71
     - LB1, LB0 above it, pins facing east
   * - 71 to 110
     - ingress, line store control, window, gather selects, gradients and
       column sums
   * - 110 to 127
     - LB3, LB2 above it, pins facing west
   * - 127 to 163
     - Harris sums, Jacobian correction, response, NMS, record FIFO
   * - 163 to 180
     - SB in the south half, pins facing west; logic above it

The ports lie on the north edge in this order: ``cfg_`` and ``scan_`` over
the west region, ``pix_`` over the middle and ``kp_`` over the east region.
No pin stands in a 2.16 um slot under every second M7 strap of each supply
(VSS at 2.7 + 21.6 k um, VDD at 18.9 + 21.6 k um from the lane's west edge),
where the top joins its band rails to M7.
Data crosses the macros on M5 and M6, which the macros leave free.

Top floorplan
-------------

The lanes stand in two rows of four with an 11.6 um band (43 rows) between
the rows for the top logic, over the 10 um of the Targets table, and 10 um
channels between neighbours. The lower row is
placed in R0 and the upper row in MX, so every lane faces the band. Lanes 0
to 3 form the lower row and 4 to 7 the upper row, with the two halves of each
camera side by side. Pixels and ``clk`` enter south at the centre channel,
records leave north at the centre channel, and APB, ``pclk`` and scan enter
west.

The band is the scarce resource. M7 runs north-south, so every east-west
wire in the band uses M2, M4 or M6. The band holds 241 M4 and 181 M6
tracks, about 310 after the router's derating, and M2 is left to the band's
own cells. The wires that cross the band centre are one pixel bus and one
merged record stream for each half, about 160 wires or half of the usable
tracks. With 37 rows (10 um) the band was left over capacity at global
route west of the centre channel, where the merge logic stands. The configuration bus is a registered chain through the eight
configuration ports, in the order of lanes 0, 4, 1, 5, 2, 6, 3 and 7 from the
west end, so 82 wires (49 out and 33 back) cross the band centre instead of
the 256 read-data wires of a star. Scan and reset follow the same order.

Power
-----

The lane grid uses M1 and M2 rails, M5 straps at a 2.7 um pitch and M6
straps at 5.4 um, with its supply pins on M6. The top adds M7 straps at a
10.8 um pitch that land on the lane pins, and a pair of M7 straps on each
lane's centre line, where sign-off draws the lane's current from its pins.
M8 straps of 1.7 um run every 5.4 um for each supply beside the lane pins,
and M9 straps of 1.7 um every 10 um. Bumps at a 50 um pitch stand on every
fifth M9 strap, and sign-off takes them as the power sources. In the
band the rails join M7 only under every second strap of each supply, where
the lanes leave pin slots, because a via stack from M2 to M7 blocks M3 to M6
beside the lane pins. The 3% static drop is shared out as 1.0% in the lane and 2.0%
at the top, because the drops of the two levels add. Macro power is taken as
1.5 mW per 256x64 and 3 mW per 256x128 macro.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - lane cells
     - 24,000 planned; the specification's ceiling is 48,000, and synthesis
       may hold 1.5 times that
   * - top cells
     - 11,000 planned; the ceiling is 22,000
   * - lane ports
     - 0.5 ns external on inputs and outputs, minimum 0.0, from the mean
       clock arrival, the same in all eight positions
   * - top to lane
     - every ``pix_`` and ``kp_`` pin is driven or received by a top
       register within about 20 um of the lane edge, and every ``cfg_`` pin
       by its configuration port in the band beside the lane
   * - timing at placement
     - slow corner with scan flops, clock gates, 5% OCV and 30 ps
       uncertainty within 50 ps of 1.0 ns
   * - Vt
     - SLVT at most 25% of cells
   * - ECO
     - at most 3% of the lane's instances; about 1% spare cells placed in
       the lane after global placement

Every lane input goes to a register near its pin and every output comes from
one, so one set of lane budgets holds in every position. The far lanes pay
their distance in top pipeline stages, not in budget.

RTL freeze
----------

The RTL is frozen at commit 8754807. The logic that synthesis reads is that
of commit 47791f9, the last change that the first full pass called for (the
configuration engine holds each access for two cycles so that an APB reset
can overtake it); 8754807 changes only the simulation checks of
``kpd_top``. Every later change to ``rtl/`` needs a reason from a report, a
review or a failing test. The arc-length change is
made as an ECO on the signed-off lane, with its RTL change as a patch in
``eco/`` that the build applies to a copy.
