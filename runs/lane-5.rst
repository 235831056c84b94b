lane-5: closure ECO on the routed lane
=======================================

``lane-5`` runs ``flow/lane/closure.tcl`` (target ``lane-closure``) on the
routed database of ``lane-4`` to clear its two open timing rows: one slew
miss and the port skew at the record registers.

Cause
-----

The slew miss is on the net from the full adder
``u_harris/u_column/u_tree_yy/_1764_`` (FAx1, which has no larger size) to
the buffer ``place3018``, 26 um away at (56.3, 45.4) um.

.. code-block:: text

    u_harris/u_column/u_tree_yy/place3018/A  320.00  336.76  -16.76 (VIOLATED)

The late port registers are the egress record registers
``u_nms/u_egress/kp_data[*]`` on the leaves of ``clkbuf_4_14__f_clk_regs``
east of x = 175 um (leaves 117, 118, 120, 121 and 134). Their inputs come
over about 60 um of trunk, and those leaves reach the registers 46 to 54 ps
after the mean arrival at SS. The leaves of ``clkbuf_4_15__f_clk_regs``
(112 and 113), 8 to 14 um away, arrive 21 to 24 ps after it, and leaf 122
28 ps after it.

Edits
-----

- ``place3018`` is moved beside its driver and legalized to (82.5, 45.1) um,
  so that the buffer drives the long wire.
- The clock pins of 11 registers move to an earlier leaf: ``kp_data[32]``
  to ``[36]`` to leaf 112, ``kp_data[8]`` and ``[10]`` to leaf 113,
  ``kp_data[9]``, ``[11]``, ``[12]`` and ``[29]`` to leaf 122.

Twelve instances change (0.03% of the lane), with no cell added or removed.
Every other cell is locked during legalization, which moved nothing else
(total displacement 0.3 um). The wires of the 10 touched nets, and of one
untouched net (see Route), are destroyed and routed again. Outline, pins and macros are unchanged.

Route
-----

The first ECO route stopped in its third pass with

.. code-block:: text

    [ERROR DRT-1231] Pin u_harris/u_response/g_shared.u_multiply/value_q\[5\]$_DFF_P_/SE does not have access point

The pin is at (60.8, 75.1) um, far from every edit, on the scan enable
net ``net4334`` (50 pins). Its wire is now destroyed with the edited ones, so
the stage reroutes 11 nets. With that the route ran clean in 44 minutes on
4 threads: 285 markers after the first pass, 188 after the second, 193 after
the third and none after the fourth. Nearly all of those markers were M1 and
M2 spacing between clock root nets (mostly ``clknet_0_*``) and the supply
rails, on nets that the edits did not touch, although the lane-4 route had
ended with none. The route then moved wiring on those nets too (the via
count per layer changed by up to 50).

The stage then ran ``extract_parasitics`` before ``write_db``, which drops
the router's patches from the wires. Sign-off found the result in the
database and in the GDS:

.. code-block:: text

    rules/Min_Area/M2: 17199 ... Min_Area/M3: 1069 ... Corner_Spacing/M3: 2425
    note no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    gds/wires: 10 wires, vias or pins of the database are missing from the GDS
    rule/V1.M2.EN.2: 10392 of 'enclosure of V1 by M2 on one side : 5nm'

The script now writes ``6_1_fill.odb`` right after fill and leaves extraction
to the final report. That change has not been run yet. The in-session report
after the edits (hold -32.8 ps) also came from the lane-4 SPEF, which has no
parasitics for the changed pins, and was misleading. It has been removed.

Figures
-------

Sign-off runs ``build/signoff/lane`` (lane-4) and
``build/signoff/lane-closure-2`` (this ECO, ``--only
slack,clocks,electrical,routing,drc,lvs``).

.. list-table::
   :header-rows: 1

   * - Item
     - lane-4
     - after ECO
   * - slew/func/SS worst (ns)
     - 0.337 (1 pin over 0.32)
     - 0.319 (0 over)
   * - port_skew/func/SS (ps)
     - 54.3 (4 of 210 over 50)
     - 31.7 (0 over)
   * - port_skew/func/TT (ps)
     - 51.2 (2 over)
     - 29.3
   * - port_skew/func/FF (ps)
     - 49.2
     - 27.9
   * - setup SS / TT / FF (ps)
     - +12.7 / +210.7 / +279.8
     - +12.7 / +205.7 / +267.3
   * - hold SS / TT / FF (ps)
     - +14.7 / +11.4 / +3.8
     - +2.4 / -15.6 (4 miss) / -26.9 (7 miss)
   * - routing
     - pass
     - fail (patches lost, see above)
   * - drc (judged rules)
     - 0
     - 11,377
   * - lvs
     - pass
     - fail (gds/wires, 10 M2 wires)

The new hold misses are scan hops. Each moved record register now launches
about 70 ps earlier than the FIFO register behind it in the chain, which
stayed on the late leaf, and nothing lies between QN and SI:

.. code-block:: text

    u_nms/u_egress/kp_data[36]$_DFFE_PP_/QN to u_nms/u_egress/u_fifo/entry[12][17]$_DFFE_PP_/SI   -26.9 ps (FF)
    kp_data[33] to entry[0][11] -22.5, kp_data[35] to entry[8][13] -21.5,
    kp_data[10] to entry[12][3] -21.1, kp_data[9] to entry[12][7] -9.8, and 2 more

The output ports of the moved registers keep their hold slack (output hold at
FF +55.6 ps, as before). Only their scan-out hops were missed when the edits
were chosen.

Not done
--------

- The hold misses need a delay cell on the SI pin of each of the seven FIFO
  registers (``insert_buffer -load_pins``, to be legalized and routed in
  the same stage), or those registers need to move to the same earlier
  leaves. This is not written yet.
- The stage with the write moved ahead of extraction, and any hold fix,
  still has to be run and checked. Expect about 9 minutes of pin access and
  44 of routing on 4 threads.
- The checks outside the ``--only`` list (antenna, power, ir, parasitics,
  equiv and the rest) were not run on the ECO database.
