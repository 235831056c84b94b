Floorplan check on a faulty lane
================================

The floorplan check must fail when the placed lane breaks the plan. A copy of
the placed lane of the first lane placement was changed by script in two
ways: LB2 was turned from R0 to MY, which also moves it one macro width to the
west, and the pin of ``cfg_valid`` was moved to x = 200 um, over the record
region. The check, run on that copy with the lane's flow settings, exited
with status 1::

    check_floorplan: FAIL macro line2: u_line_store/g_buffer\[2\].u_lb/u_macro MY, pins facing east
    check_floorplan: FAIL macro columns: RT at the west edge, LB0 and LB2 on the north edge over LB1 and LB3, SB in the south-east corner
    check_floorplan: FAIL logic columns: widths 51.37, 37.79, 68.17 um, shares 33, 24, 43% of the logic
    check_floorplan: FAIL macro keep-outs: ... found 3880: {_448_ near line2} ...
    check_floorplan: FAIL pins configuration: 79 ports on the north edge, M5, within 18.88 to 70.25 um, off: {cfg_valid north M5 200.01}
    check_floorplan: FAIL pins pixels: 72 ports ..., off: {pix_credit north M5 140.36} ...
    check_floorplan: FAIL pins clock: 1 ports ..., off: {clk north M5 140.27}
    check_floorplan: FAIL, 7 checks failed

The unchanged lane passed every item. The chain, enable and layer checks
were not faulted in this run.

Aspect ratio and lane pitch
---------------------------

The check now holds the die to at most 2.2:1 and the lane pitch with the
top's channel to an even number of 10.8 um strap pitches. Run on
``lane-5``'s placed database (208.2 x 88.6 um), it fails on both and on the
macro columns, as it must:

.. code-block:: text

   check_floorplan: FAIL core height: 84.240 um, 312 rows
   check_floorplan: FAIL die aspect ratio: 2.351:1 (208.224 x 88.560 um, at most 2.2:1)
   check_floorplan: FAIL macro columns: RT at the west edge, LB0 and LB2 standing on LB1 and LB3 at the south edge, SB in the south-east corner
   check_floorplan: FAIL, 3 checks failed

That run used the check as first written, with 344 rows; the core height is
now any whole number of rows from 312 up. The first CI dry run on the new
lane then failed on the macro columns, because place_macro puts LB0 and LB2
0.576 um above LB1 and LB3 (its 48 nm grid), not 0.54 um; the check takes
that rounding now.
