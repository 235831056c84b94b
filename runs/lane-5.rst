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
(total displacement 0.3 um). The wires of the 10 touched nets are destroyed
and routed again. Outline, pins and macros are unchanged.

Figures
-------

The figures before the ECO are from the lane-4 sign-off run. The figures
expected after it come from single-corner sessions on the lane-4 database,
computed as the port-skew check computes them. No sign-off run after the
ECO has been made yet.

.. list-table::
   :header-rows: 1

   * - Item
     - lane-4
     - after ECO
   * - slew/func/SS worst (ns)
     - 0.337 (1 pin over 0.32)
     - not measured
   * - port_skew/func/SS (ps)
     - 54.3 (4 of 210 over 50)
     - about 32 expected (kp_valid, kp_data[61] at 31.4 remain)
   * - port_skew/func/TT (ps)
     - 51.2 (2 over)
     - not measured
   * - port_skew/func/FF (ps)
     - 49.2
     - not measured
   * - setup SS / FF (ps)
     - +12.7 / +267.5
     - not measured
   * - hold SS / FF (ps)
     - +14.65 / +3.8
     - not measured

The moved registers keep large slack: their data inputs had 322 to 356 ps of
setup slack at SS, and their output ports 190 to 204 ps of hold slack at SS
and 106 to 112 ps at FF, against a capture or launch about 20 to 25 ps
earlier.

Not done
--------

The detailed route of the ECO treats the whole lane. It found 267 markers
after its first pass and 182 after the second, at about 20 minutes a pass on
4 threads and 14 GB, and then stopped in the third pass:

.. code-block:: text

    [ERROR DRT-1231] Pin u_harris/u_response/g_shared.u_multiply/value_q\[5\]$_DFF_P_/SE does not have access point

That pin's net was not touched by the edits. The next step is to destroy the
wires of the nets that stop the router as well (or every wire, keeping the
guides) and to route again. No database, GDS or sign-off run after the ECO
exists yet, so every figure after the ECO above is an expectation only.
