top-21: the port hold stage's second pass on the release run's top
===================================================================

``top-21`` is ``top-20`` (the release run's clean build, ``runs/top-20.rst``)
with a second pass of the port hold stage (``flow/top/eco/port_hold.tcl``) on
the first pass's routed and extracted result: commit 944ba2a, make
``top-result`` in the release run's clone, which ran only the new stage and
its report and GDS.

Cause
-----

Flat timing of ``top-20`` missed hold at FF by 4.6 ps on ``m_axis_tready``
into ``u_egress/m_axis_tdata[27]`` and by 1.2 ps into ``skid_data[6]``. A
flat session on the same outputs (the lane's ``--release`` sign-off netlist
and extraction, the port hold stage's netlist and extraction), with the
checks of one endpoint reported in full, read:

- The hold path runs ``input167`` -> ``u_egress/hold7858`` -> ``_0852_`` ->
  ``hold8778`` -> ``place4676`` -> ``_0940_/C`` -> ``_0941_/B`` ->
  ``_0942_/B`` -> ``D``. The setup-critical path into the same register at
  SS leaves that stem at ``hold8778`` and comes through ``_0857_``, the
  first pass's buffer ``port_hold9280``, ``hold7357``, ``hold8784`` and
  ``_0941_/A2`` (+28.2 ps flat).
- Setup slack at SS through ``_0940_/C`` and ``_0941_/B``: +78.4 ps; hold
  slack at FF through them: -4.6 ps. The branch had room for a buffer.

The first pass judges each buffer before its nets are legalized and
extracted, and picks the branch on the worst hold path of its start
timing. Into ``m_axis_tdata[27]`` that was the branch through
``hold7357`` (+16.8 ps at FF on the closing round's extraction, against the
stage's target of 19.8 ps), which took the buffer. After the route and
extraction the worst hold path was the other branch, at +11.9 ps, and the
stage was over: its report listed the pin with 21.0 ps of setup at its
``D`` input, which is the other branch's figure.

Change
------

A second pass of the same script after the first pass's report, on its
``6_final.odb`` and ``6_final.spef`` (``build/top-porthold2``, Makefile),
with a base target of 9 ps in place of 6 ps: flat timing of ``top-20`` read
these inputs 16.5 ps before the top's own reference, 2.7 ps more than the
13.8 ps between the two means that the stage adds. The setup floor stays at
20 ps. The sign-off configurations (``signoff/top.toml``, the ``start`` of
``signoff/top-eco.toml``) read the second pass's folder.

Result
------

The second pass, in its log (``6_0_port_hold_1.log``):

- Target 9.0 + 13.8 ps (the top's registers at 514.9 ps at FF on average,
  all registers at 501.0 ps); on the first pass's extraction setup +7.1 ps
  at SS, hold +8.1 ps at FF, 78 register inputs below the target.
- Rounds kept 64, 9 and 2 buffers and took none out (75 buffers).
  ``m_axis_tdata[27]``: ``BUFx2_ASAP7_75t_R`` at ``u_egress/_0940_/C``,
  setup through it 71.1 ps before and 44.7 ps after (unextracted);
  ``skid_data[6]``: at ``u_egress/_1304_/A2``, 80.8 to 55.3 ps.
- The route of the new nets ended with 0 violations on its first run (no
  DRT-1231 stop).
- On its own extraction: setup +4.4 ps at SS, hold +8.1 ps at FF; 15
  register inputs still below the 22.8 ps target, all with no branch pin
  left above the setup floor, the lowest ``u_egress/m_axis_tlast`` at
  19.2 ps.

Flat timing of the second pass's outputs with the lane's ``--release``
sign-off outputs (``build/flat-porthold2``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Port registers (ps)
     - Result
   * - func
     - SS
     - +11.7
     - +30.2
     - 42.4 of 50.0
     - PASS
   * - func
     - FF
     - +210.3
     - +2.3
     - 48.1 of 50.0
     - PASS
   * - shift
     - SS
     - +756.4
     - +30.2
     - 42.4 of 500.0
     - PASS
   * - shift
     - FF
     - +888.3
     - +2.3
     - 48.1 of 500.0
     - PASS

The top's sign-off (``signoff run signoff/top.toml``, ``build/signoff/top``):
``SIGNOFF PASS top``, 30 checks: setup +3.3 ps at SS, hold +8.1 ps at FF,
port registers 36.4 ps, clock slew 40.7 ps, skew 89.5 ps, drop 1.86% VDD
and 1.76% VSS, 351.9 mW, cell area 3,250.6 um2. The 75 buffers cost the
top 2.7 ps of setup at SS (``top-20``: +6.0 ps). On the sign-off's
outputs, flat timing (``make flat-timing``) reads the same figures as in
the table above, and passes; scan shift passes through every chain;
``scripts/targets.py`` gives 0.377% + 1.861% = 2.238% of drop against 3%,
top insertion delay 816.0 ps and skew 89.5 ps at SS; the SLVT share is
0.82% (200 of 24,273 cells; ``top-20``: 176 of 24,198). The release run's
record (``runs/release.rst``, sixth attempt) gives the ECO pair and the
``--release`` runs.

The layout differs from ``top-20``'s only by the 75 buffers; its picture is
``runs/top-20_routed.png``.
