Hirson-KPD interface
====================

Hirson-KPD takes the luma of four fisheye cameras, at three pyramid levels,
on one 64-bit AXI4-Stream and returns keypoint records on another. Eight lanes
process one half-image stripe each. The top splits the stream into stripes,
merges the records and holds the APB registers. This document gives what can
be seen at the ports and registers of ``kpd_top`` and ``kpd_lane``, fully
enough to verify either from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Use
   * - ``clk``
     - core clock, 1.0 GHz; every port except ``apb_*`` is timed to it
   * - ``pclk``
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low, asserted asynchronously, released through a
       synchronizer on ``clk``
   * - ``presetn``
     - APB reset, active low, asserted asynchronously, released through a
       synchronizer on ``pclk``

``rst_n`` must be held low for at least 4 ns and ``presetn`` for at least
10 ns. Either may be asserted while its clock is stopped. After ``rst_n``
rises, the core stays in reset for 2 synchronizer cycles plus 16 ``clk``
cycles, so the reset takes effect even when it was shorter than a ``clk``
period or was applied with ``clk`` stopped. The reset behaviour of each domain
alone is given in `Resets`_.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``s_axis_tdata``
     - in
     - 64
     - clk
     - eight pixels, pixel 0 in bits 7:0 is the leftmost
   * - ``s_axis_tdest``
     - in
     - 3
     - clk
     - stripe, 2 x camera + half (half 0 is the left)
   * - ``s_axis_tuser``
     - in
     - 4
     - clk
     - bit 0 start of image, bit 1 end of image, bits 3:2 pyramid level
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last beat of a stripe row
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1
     - clk
     - handshake
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - keypoint record
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - high with the end-of-image record of a stripe
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1
     - clk
     - handshake
   * - ``apb_paddr``
     - in
     - 16
     - pclk
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - pclk
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - APB response
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - test mode, shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     -
     - scan chains; chain 8 holds the ``pclk`` flops

Both streams follow AXI4-Stream. A beat moves in a cycle in which ``tvalid``
and ``tready`` are both high. ``s_axis_tready`` does not depend on the beat
offered in the same cycle. ``m_axis_tvalid``, once high, stays high with its
data unchanged until the beat moves. ``m_axis_tdata`` and ``m_axis_tlast``
also hold their last values while ``m_axis_tvalid`` is low, except across a
core reset, which may change them. ``apb_prdata`` and ``apb_pslverr`` change
only when ``apb_pready`` rises, except while ``presetn`` is low and in the
3 ``pclk`` cycles after it rises.

Pixel stream
------------

Images and stripes
~~~~~~~~~~~~~~~~~~

An image of pyramid level L (0, 1 or 2) is W = 1920 >> L pixels wide and H
rows high. H is not fixed by the level. Any H from 9 to 2047 is supported;
the full frames have 1536 >> L rows. Each image is cut into two stripes. The
left stripe (half 0) holds image columns 0 to W/2 - 1 and the right stripe
(half 1) columns W/2 to W - 1. Each stripe row is sent as W/16 beats (120, 60
or 30) in raster order. A beat carries eight pixels, the leftmost in bits 7:0.

The source marks the first beat of a stripe's image with ``tuser[0]``, the
last beat of the stripe's image with ``tuser[1]``, and the last beat of each
stripe row with ``tlast``. ``tuser[3:2]`` gives the level on every beat. The
value of the image's first beat is used, and later beats' levels are
ignored. Level 3 is not allowed on that beat and is treated as a stripe order
error.

Stripe order
~~~~~~~~~~~~

The source interleaves the eight stripes. Within a camera the right stripe
runs one row behind the left one:

- The right stripe sends row r only after the left stripe has sent all of
  row r.
- The left stripe sends the first beat of row r + 1 only after the right
  stripe has sent the first beat of row r, and the last beat of row r + 1
  only after the right stripe has sent all of row r.
- The left stripe starts the camera's next image only after the right stripe
  has sent the last row of the current one.

The top keeps a row and beat count for each stripe and rebuilds all flags
that it passes to the lanes from them. A beat breaks the stripe order when
any of the following holds. The stripe is then out of step, and the top sets
the camera's sticky bit in ``TOP_STATUS``.

- ``tuser[0]`` on a beat that is not the first of a stripe image, or its
  absence on the first beat of one.
- ``tlast`` on a beat that is not the last of its row by the count, or its
  absence on the last one.
- ``tuser[1]`` on a beat that is not the last of a row, or on a right-stripe
  row other than the left stripe's last row.
- A right-stripe beat of row r before the left stripe has finished row r.
- A left-stripe first beat of row r + 1 before the right stripe has sent the
  first beat of row r, or a left-stripe last beat of row r + 1 before the
  right stripe has finished row r.
- A left-stripe start of image while the right stripe has not finished the
  previous image.
- Level 3 on a left stripe's first beat, or a level on a right stripe's
  first beat that differs from the left stripe's.

Out of step and after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset, and after any stripe order error, a camera is out of
step. The top then accepts and discards the camera's beats until a
left-stripe beat with ``tuser[0]`` starts an image. The left stripe restarts
its counts there, and the right stripe is taken from its next start of image
on. Beats of the right stripe before that are discarded. The beat that breaks
the order is discarded too, even a left-stripe beat with ``tuser[0]``.
Discarded beats are still accepted, so the stream never stops on an error.
Beats discarded while the camera is out of step set no bit in ``TOP_STATUS``,
except a left-stripe beat with ``tuser[0]`` that cannot start an image
(level 3, ``tlast`` or ``tuser[1]``), which is itself a stripe order error.
An image that is cut short this way gives no end-of-image record. Its
records up to the error are valid. The lanes of the other cameras are not
affected.

Seam copies
~~~~~~~~~~~

To judge a corner at the seam exactly as in the whole image, each lane also
receives one beat per row from across the seam:

- the last beat of each left row also goes to the right lane, ahead of the
  right lane's own beats of that row;
- the first beat of each right row also goes to the left lane, after the left
  lane's own beats of that row.

A left lane keeps pixels 0 to 4 of its seam beat and a right lane pixels 3
to 7. Each lane therefore sees W/2 + 5 columns per row (965, 485 or 245). In
image columns, the left lane covers 0 to W/2 + 4 and the right lane W/2 - 5
to W - 1.

Record stream
-------------

Each record is one 64-bit beat.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 63:61
     - lane
     - stripe number, 2 x camera + half
   * - 60:59
     - level
     - pyramid level of the image
   * - 58:48
     - column
     - image column x of the corner
   * - 47:37
     - row
     - image row y of the corner; in an end-of-image record, H - 1
   * - 36:29
     - score
     - keypoint score, 1 to 255
   * - 28:13
     - reserved
     - zero
   * - 12:5
     - region
     - region table entry of the corner's own (x, y)
   * - 4
     - reserved
     - zero
   * - 3
     - end of image
     - 1 in the end-of-image record, else 0
   * - 2:0
     - reserved
     - zero

After the last keypoint of a stripe image, its lane sends one end-of-image
record. It carries lane, level, row = H - 1 and bit 3. Its other fields are
zero. ``m_axis_tlast`` is high with it and low with every other record.

The records of one lane leave in raster order (row, then column), followed by
the end-of-image record. Records of different lanes interleave in any order.
The record fields 28:13 and bit 4 are reserved because the Harris response and
the polarity of a corner are known only a row before non-maximum suppression
decides it, and no memory of the lane has room to keep them that long.

Keypoint detection
------------------

The detection below is exactly what the lane computes. Every quantity is an
integer. ``>>`` is an arithmetic shift, which rounds towards minus infinity.

Centres
~~~~~~~

A pixel (x, y) of a stripe image is a centre when it lies at least four
columns and four rows inside the image, that is 4 <= x <= W - 5 and
4 <= y <= H - 5, and lies within the lane's columns with four more to each
side. A left lane scores the centres 4 to W/2 and a right lane W/2 - 1 to
W - 5. Column W/2 in the left lane and W/2 - 1 in the right lane are scored
for suppression only and never give a record.

The window of a centre is the 9 x 9 block of pixels P(r, c), with r and c from
0 to 8, where P(r, c) is the pixel at (x + c - 4, y + r - 4). P(4, 4) is the
centre.

Region
~~~~~~

The region of a pixel (x, y) at level L is::

    index = (base_L + (y >> shift_L) * columns_L + (((x - x0_L) mod 2048) >> shift_L)) mod 256

with base, columns, shift and x0 from ``GRID_L0`` to ``GRID_L2``. The lane
reads that table entry for every centre and once more, for the record, for
every corner. Entries 252 to 255 are reserved for software and are read like
any other.

.. list-table:: Region table entry (128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 8k + 7 : 8k, k = 0 to 7
     - ring offset k, {dy[3:0], dx[3:0]}, each signed
   * - 71:64
     - j00, signed, 6 fraction bits
   * - 79:72
     - j01
   * - 87:80
     - j10
   * - 95:88
     - j11
   * - 103:96
     - threshold t, unsigned
   * - 127:104
     - spare, stored and read back, not used

An offset component outside -4 to 4 is clamped to -4 or 4.

FAST segment test
~~~~~~~~~~~~~~~~~

The ring has 16 samples. Sample k, for k from 0 to 7, is P(4 + dy_k, 4 + dx_k)
and sample k + 8 is its mirror P(4 - dy_k, 4 - dx_k). With centre value p and
threshold t, sample s is bright when s - p > t and dark when p - s > t. The
centre passes when there is a run of at least nine consecutive samples, taken
circularly in the order 0 to 15, that are all bright, or all dark.

Harris response
~~~~~~~~~~~~~~~

Gradients are taken at the 49 inner positions r, c = 1 to 7::

    Ix = P(r, c + 1) - P(r, c - 1)
    Iy = P(r + 1, c) - P(r - 1, c)

and summed::

    Sxx = sum(Ix * Ix)    Syy = sum(Iy * Iy)    Sxy = sum(Ix * Iy)
    A = Sxx >> 7          C = Syy >> 7          B = Sxy >> 7

The structure tensor is corrected by the region's Jacobian J = [[j00, j01],
[j10, j11]] as M' = J^T M J, in two steps with the same rounding::

    P00 = (A * j00 + B * j10) >> 6      P01 = (A * j01 + B * j11) >> 6
    P10 = (B * j00 + C * j10) >> 6      P11 = (B * j01 + C * j11) >> 6
    a = ((j00 * P00 + j10 * P10) >> 6) >> 4
    b = ((j00 * P01 + j10 * P11) >> 6) >> 4
    c = ((j01 * P01 + j11 * P11) >> 6) >> 4

and the response, with k the unsigned ``HARRIS_K`` field, is::

    R = a * c - b * b - ((k * (a + c) * (a + c)) >> 8)

R fits in 34 bits, signed.

Score and suppression
~~~~~~~~~~~~~~~~~~~~~

The score of a centre is ``clamp(R >> SCORE_SHIFT, 1, 255)`` when it passes
the segment test, and 0 when it does not. A pixel that is not a centre has
score 0.

A centre with a non-zero score is a keypoint when its score is strictly
greater than the scores of its neighbours above and to the left, (x - 1,
y - 1), (x, y - 1), (x + 1, y - 1) and (x - 1, y), and at least equal to the
scores of the neighbours below and to the right, (x + 1, y), (x - 1, y + 1),
(x, y + 1) and (x + 1, y + 1). A plateau therefore gives one keypoint, its
first pixel in raster order.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, held low for at least 16 ``clk``
       cycles
   * - ``lane_id``
     - in
     - 3
     - stripe number, tied at the top; bit 0 gives the side
   * - ``pix_valid``
     - in
     - 1
     - a beat on ``pix_data``
   * - ``pix_data``
     - in
     - 64
     - eight pixels
   * - ``pix_sof``
     - in
     - 1
     - first beat of the lane's image
   * - ``pix_eol``
     - in
     - 1
     - last beat of a lane row
   * - ``pix_eoi``
     - in
     - 1
     - last beat of the lane's image, with ``pix_eol``
   * - ``pix_seam``
     - in
     - 1
     - the beat is a seam copy
   * - ``pix_level``
     - in
     - 2
     - level, taken from the beat with ``pix_sof``
   * - ``pix_credit``
     - out
     - 1
     - high for one cycle for each input FIFO entry freed, and every high
       cycle is one credit
   * - ``kp_valid``
     - out
     - 1
     - a record on ``kp_data``
   * - ``kp_data``
     - out
     - 64
     - record
   * - ``kp_last``
     - out
     - 1
     - the record is the end-of-image record
   * - ``kp_credit``
     - in
     - 1
     - high for one cycle for each record that the top has passed on, and
       every high cycle is one credit
   * - ``cfg_valid``
     - in
     - 1
     - one configuration access
   * - ``cfg_write``
     - in
     - 1
     - write when high, read when low
   * - ``cfg_addr``
     - in
     - 12
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rvalid``
     - out
     - 1
     - the access is done
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid with ``cfg_rvalid``, zero for a write
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - test mode, shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains

Every input is registered next to its pin and every output comes from a
register, so the ports carry one set of budgets in all eight positions.

Pixel beats
~~~~~~~~~~~

The lane has a 4-beat input FIFO and raises ``pix_credit`` for one cycle for
each entry freed. The top starts with four credits, sends a beat only while
it holds one, and gets one back for every cycle in which ``pix_credit`` is
high. A lane row is the beats from the one after ``pix_eol`` up to the next
``pix_eol``. In a left lane (``lane_id[0]`` = 0) the seam beat is the row's
last, with ``pix_seam`` and ``pix_eol``. In a right lane it is the row's first,
with ``pix_seam``. ``pix_sof`` marks the image's first beat, which in a right
lane is the seam beat of row 0. ``pix_eoi`` marks the last beat of the lane's
last row.

A beat with ``pix_sof`` always starts a new image. An image in progress is
then dropped without an end-of-image record. Its records already decided are
still sent.

Records
~~~~~~~

A lane starts with two record credits, sends a record only while it holds
one, and gets one back for every cycle in which ``kp_credit`` is high. The top
raises ``kp_credit`` for one cycle for each record that it has passed on.
``kp_valid`` is high for exactly one cycle per record.

The lane keeps a 16-entry record FIFO. A step is not started while the FIFO
has K = 8 or fewer free entries. At most 7 records can still be produced by
steps already started, so with the end-of-image record the FIFO never
overflows and no record is lost while ``m_axis_tready`` is low.

Configuration
~~~~~~~~~~~~~

The top issues one access at a time: ``cfg_valid`` is high for one cycle, and
the next access waits for ``cfg_rvalid``. The lane answers every access,
read or write, with exactly one ``cfg_rvalid`` pulse, within 16 cycles
(2 cycles at the pins for a register, about 5 for a table word).

Throughput
~~~~~~~~~~

The lane takes one step per column. A step whose column completes a centre
takes 16 / ``SAMPLES_PER_CYCLE`` cycles (4 at the default); every other step
takes one. A lane row of a W-pixel image therefore takes
8 + (W/2 - 3) x 16 / ``SAMPLES_PER_CYCLE`` cycles, which is 2W - 4 at the
default, as long as beats are waiting and the record FIFO has more than K
free entries. Rows 0 to 7 of an image have no centre and take one cycle per
column. After the last row of an image the lane takes one more pass over the
scored columns, at one cycle each once the last centre has left the Harris
pipeline, to decide the last centre row, and then sends the end-of-image
record. A beat with ``pix_sof`` waits until every score of the previous image
has been passed on, so an image boundary costs a few tens of cycles.

Registers
---------

APB map
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte address
     - Content
   * - 0x0000
     - ``TOP_ID``, read only, 0x4B504431
   * - 0x0004
     - ``TOP_STATUS``
   * - 0x0008 to 0x3FFF
     - reserved, read as zero, writes ignored
   * - 0x4000 to 0x7FFF
     - lane registers: lane = ``paddr[13:11]``, lane word = ``paddr[10:2]``
   * - 0x8000 to 0xFFFF
     - lane region tables: lane = ``paddr[14:12]``, lane word =
       0x800 + ``paddr[11:2]``

``paddr[1:0]`` is ignored. ``apb_pstrb`` is not provided; every write is a
full word.

.. list-table:: ``TOP_STATUS``
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
   * - 3:0
     - stripe order error, one bit per camera
     - read, write 1 to clear
     - 0
   * - 31:4
     - reserved
     - read as zero
     - 0

A write that clears a bit in the same cycle as a new error on that camera
leaves the bit set.

Lane registers
~~~~~~~~~~~~~~

Lane word addresses (``cfg_addr``):

.. list-table::
   :header-rows: 1

   * - Word
     - Register
     - Bits
     - Reset
   * - 0x000
     - ``LANE_CTRL``
     - 7:0 ``HARRIS_K``, 12:8 ``SCORE_SHIFT``
     - 0x0000_0610
   * - 0x001 to 0x003
     - ``GRID_L0`` to ``GRID_L2``
     - 7:0 base, 15:8 columns, 19:16 shift, 30:20 x0
     - 0
   * - 0x004
     - ``LANE_STATUS``, read only
     - 2:0 ``lane_id``, 8 image in progress
     - 
   * - 0x800 to 0xBFF
     - region table, entry e word w at 0x800 + 4e + w
     - word w holds entry bits 32w + 31 : 32w
     - not reset

Unlisted bits read as zero. Other word addresses read as zero and ignore
writes. ``LANE_CTRL`` and ``GRID_Ln`` may be written at any time, and take
effect when the next beat with ``pix_sof`` is taken. ``LANE_STATUS`` bit 8
is set when a beat with ``pix_sof`` is taken and cleared when the lane has
decided the image's end-of-image record, before that record leaves on
``kp_valid``. An image cut short by a reset of the source and not followed by
a new start therefore stays in progress.

A beat is taken when the lane moves it out of its input FIFO, the cycle
before its ``pix_credit`` pulse. A register write whose ``cfg_rvalid`` comes
before that pulse applies to the image that the beat starts, one whose
``cfg_rvalid`` comes after it applies from the next start of image, and one
answered in the same cycle may do either.

Region table writes
~~~~~~~~~~~~~~~~~~~

The table macro has no write mask, so an entry is written whole. Words 0, 1
and 2 of a write go to a 96-bit staging register in the lane, regardless of
the entry that they address. A write to word 3 of entry e writes word 3 with
the staging register into entry e. Software writes words 0, 1, 2 and then 3
of each entry. A write of word 3 alone rewrites the entry with whatever the
staging register holds, and words 0 to 2 written without a word 3 never reach
the table. A read of any word returns the table, never the staging register.
Reset clears the staging register, not the table.

A table write may address the entry in use. Each step reads a whole entry,
so a step sees either the old or the new entry, never a mix. Steps that start
after the write's ``cfg_rvalid`` see the new entry. Which of the two a step in
between sees is free.

APB accesses and the core
~~~~~~~~~~~~~~~~~~~~~~~~~

All registers are in the core domain. The APB slave passes each access to
the core through a request toggle and takes the answer back through an
acknowledge toggle. ``apb_pready`` rises once the answer has arrived, so
every access that the core answers has wait states. An access refused because
the core is in reset or a time-out is pending can end in its first access
cycle. ``apb_pslverr`` is high with ``apb_pready`` when:

- the core is in reset when the access starts, or enters reset while it is
  under way, unless the core's answer had already left for the slave, in
  which case the access ends normally and a read returns its data;
- no answer has come 256 ``pclk`` cycles after the access phase started (a
  stopped ``clk``);
- an earlier access timed out and its late answer has not arrived yet.

After a time-out the slave keeps the request, address and data of the
timed-out access, and ends every later access with ``apb_pslverr`` until the
late answer arrives. That answer is discarded. The timed-out access may
therefore still be performed once ``clk`` runs again, and software must treat
its outcome as unknown.

An access that ends with ``apb_pslverr`` because of a core reset may or may
not have been performed. A core reset clears every register, so only a
region table write can be left behind.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears the core: the stream pipelines, every lane, the records in
       flight, all registers and the APB request state in the core.
       ``s_axis_tready`` and ``m_axis_tvalid`` fall as soon as ``rst_n``
       falls and stay low until the core has left reset. Every camera is out
       of step afterwards. APB accesses under way or started before the core
       has left reset end with ``apb_pslverr`` as given in `APB accesses and
       the core`_, and so may an access that starts less than 3 ``pclk``
       cycles after the core has left reset, because the APB slave learns of
       the release through a synchronizer. The region tables keep their
       contents.
   * - ``presetn`` alone
     - Clears the APB slave. ``apb_pready`` falls as soon as ``presetn``
       falls. An access under way is abandoned: if the core has not yet
       performed it, it never will; if it has, its answer is discarded. This
       holds when ``clk`` is stopped during the reset. The slave issues no
       new access until the core has seen the reset, so the first access
       after the release waits for ``clk``, or times out if it stays stopped.
       The stream and the registers are not affected.
   * - both
     - Both of the above. Both toggles are cleared, and no access is
       created or repeated, whatever the order of release.

No port accepts a transfer while the logic behind it is in reset. The first
access after either reset ends is served normally once the core has left
reset and 3 ``pclk`` cycles have passed.

Latency
-------

With no contention, the top adds fixed latencies:

- a pixel beat accepted on ``s_axis`` in cycle n is on its lane's ``pix_``
  ports, and on the other lane's for a seam copy, in cycle n + 3;
- a record on a lane's ``kp_`` ports in cycle n leaves on ``m_axis`` (with
  ``m_axis_tvalid`` high) in cycle n + 4 or earlier when no other lane sends
  in cycles n to n + 4 and ``m_axis_tready`` is high.

Both hold for every lane. Assertions in ``kpd_top`` check them in simulation.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lanes offer records to one merge in the same cycle
     - One goes first. The centre merge alternates between the two halves;
       other merges alternate between their two inputs. The order between
       lanes is free; each lane's own order is kept.
   * - A seam copy and a beat of the other lane
     - A seam copy travels with its original in the same cycle, so they
       never meet.
   * - A table write and a step read the same entry
     - As in `Region table writes`_.
   * - A ``TOP_STATUS`` clear and a new error on one camera
     - The bit stays set.
   * - An APB access while the core is in reset
     - Ends with ``apb_pslverr``, not performed.
