# Hirson-KPD

Hirson-KPD is the fisheye keypoint detector of a surround-view parking SoC.
It takes the luma of four unrectified fisheye cameras, at three pyramid
levels, on a 64-bit AXI4-Stream, finds corners with a FAST segment test and a
Jacobian-corrected Harris score, suppresses non-maxima over 3 x 3 and returns
64-bit keypoint records on a second stream. A region table loaded from the
lens calibration bends the sampling ring and the structure tensor to the
lens. The design is built in ASAP7 at 1.0 GHz: eight identical lane
partitions (`kpd_lane`, six SRAM macros each) and the top logic (`kpd_top`).

![Routed lane](runs/lane_routed.png)

## Status

**Not signed off.** The band between the two lane rows is 11.61 um
(43 rows), against the specification's channels of at most 10 um (Targets):
the top floorplan check (`scripts/check_floorplan.tcl`, `make top-check`,
part of `make signoff`) fails on it, and `signoff/pending` lists it. With
37 rows (9.99 um) global route left 834 and 1,389 gcells of overflow in the
band with two congestion iterations (runs/top-15.rst), and 496 with ten,
with setup at -51.9 ps after its repair (runs/top-band37.rst).

On the current tree (RTL frozen at commit 8754807, flow of commit
9c7bddf; run `top-22`, runs/top-22.rst) every level was built from an
empty build folder at commit 60c704e, target by target, not as one
`make signoff`. The whole sign-off runs give `SIGNOFF PASS lane`
(29 checks), `SIGNOFF PASS lane-eco` (30), `SIGNOFF PASS top` (30) and
`SIGNOFF PASS top-eco` (31), and the `--release` runs of all four give
`SIGNOFF PASS` with the same figures. Flat
timing passes in both modes at SS and FF for the top with the lane (setup
+5.0 ps, hold +4.0 ps, port registers 41.7 ps against 50 ps) and for the
ECO top with the ECO lane (setup +2.7 ps, hold +5.8 ps, port registers
41.1 ps). Scan shift through every chain, the four-state reset simulation,
`scripts/targets.py` (drop 2.207% against 3% on both pairs), the SLVT
share, the ECO's instance count (230 of 41,524, 0.55%) and the hand-off
views of all four levels pass. The top's ECO stage finds nothing failing
on the ECO lane's views and leaves the top as it is.

The last complete release run (`make signoff` from a clean checkout,
runs/release.rst, tag v1.0, built from commit 944ba2a) gave `SIGNOFF PASS`
at all four levels, each in a whole run and in a `--release` run with the
locked limits compared, and passed every project check on both pairs. Rows
below that name `top-21` or the release run give its figures.
Each figure names the run that gave it, and runs are listed in
`runs/README.rst`.

Open items:

- The top's port registers lie 43.4 ps apart at SS in its sign-off
  (`top-22`): within the sign-off's 50 ps, but over the 40 ps that the
  plan gives the top as its share (36.4 ps on `top-21`). Flat timing, which
  judges the pair, reads 39.3 ps at SS and 41.7 ps at FF against 50 ps.
- Setup at SS is +0.7 ps on the top (`top-22`, from `m_axis_tready` into
  the egress), against +3.3 ps on `top-21`.
- The architecture plan gives each lane clock pin 5 ps from its target at
  SS and FF. The v1.0 top left the pins 18.3 ps apart at SS (459.6 to
  477.9 ps) and 15.9 ps at FF (289.1 to 305.0 ps), read in its repair stage
  (runs/top-20.rst); the window itself is met flat (42.4 ps at SS, 48.1 ps
  at FF). The lane tree's root now stands midway between its two branch
  points (`flow/top/lane_clock.tcl`), which took the pins from 40.7 to
  23.7 ps apart at SS on the v1.0 placement (runs/top-tree-root.rst), and
  on `top-22`'s tree step they lie 14 ps apart at SS and 9 ps at FF
  (placement parasitics). The tree step still moves each lane tree buffer 10 to 12 um west to a band
  rail join, for the band's drop; with the buffers left where asked the
  pins came 9.0 ps apart at SS, but the drop of that tree was not read. The
  balance steps of one `BUFx24` (about 30 ps at SS) are too coarse for
  5 ps.

![Routed top, `top-22` (`make top-routed-picture`)](runs/top-22_routed.png)

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, lane, routed (SS and FF, 5% OCV, extracted) | 1.0 GHz, no negative slack | setup +14.2 ps, hold +4.0 ps, every mode and corner | `top-22`'s lane (the figures of `lane-7`), sign-off and `--release` (PASS) |
| Core clock, lane after the ECO | 1.0 GHz, no negative slack | setup +15.2 ps, hold +9.2 ps | `top-22`'s `lane-eco`, sign-off and `--release` (PASS) |
| Core clock, top, routed (SS, TT and FF, 5% OCV, extracted) | 1.0 GHz, no negative slack | setup +0.7 ps at SS, hold +6.4 ps at FF, every mode and corner | `top-22`, sign-off and `--release` (PASS) |
| Core clock, top on the ECO lane | 1.0 GHz, no negative slack | setup +0.7 ps at SS, hold +7.2 ps at FF; the ECO stage changes nothing | `top-22`'s `top-eco`, sign-off and `--release` (PASS) |
| Top floorplan, channels and band | channels at most 10 um | channels 9.94 um; **band 11.61 um, not met** (43 rows); with 37 rows (9.99 um) and ten congestion iterations, global route left 496 gcells over and setup at -51.9 ps after its repair | `top-22`, `scripts/check_floorplan.tcl` (fails on the band alone); `top-band37` (runs/top-band37.rst) |
| Top global route, band | no overflow | 0 gcells over with ten congestion iterations, 292,140 um; the v1.0 top kept **56 gcells over** with two | `top-22`; v1.0 release run (`top-20`, `top-21`) |
| Routing, DRC and LVS, top | clean | no router marker after the route and after each repair, closing and port hold reroute; DRC clean on every window drawn (258 rules); LVS traces clean | `top-22`, sign-off |
| Port registers, lane | within 50 ps of the mean arrival (35 ps as the lane's share) | 29.5 ps (30.0 ps after the ECO) | `top-22`'s lane and `lane-eco`, sign-off clocks |
| Port registers, top | within 50 ps of the mean arrival (40 ps as the top's share) | 43.4 ps at SS, **over the 40 ps share** (36.4 ps on `top-21`) | `top-22`, sign-off clocks |
| Flat timing, lane and top together | no negative slack, port registers within 50 ps | setup +5.0 ps at SS, hold +4.0 ps at FF, port registers 39.3 ps at SS and 41.7 ps at FF, both modes; after the ECO setup +2.7 ps, hold +5.8 ps, port registers 38.6 ps at SS and 41.1 ps at FF | `top-22` with its lane, and its `top-eco` with `lane-eco`; `scripts/flat_timing.sh` |
| Clock insertion delay and skew | reported | lane 400.7 ps and 95.8 ps; top 808.6 ps and 94.0 ps at SS | `top-22`, sign-off, `scripts/targets.py` |
| Slew, lane and top | Liberty and SDC limits (60 ps at lane inputs) | met; clock slew at most 53.0 ps in the lane and 41.4 ps in the top | `top-22`, sign-off |
| Throughput | at least 2.0 Gpix/s | 2.0021 Gpix/s | top bench, run `workload` |
| Lane row time, level 0 | 2W - 4 = 3,836 cycles | 3,836 cycles | lane bench |
| Ingress and egress latency | at most 4 cycles | 3 and 4 cycles, asserted in every top run | `kpd_top` assertions |
| Lane starting utilization | 56% | 55.96% (62.9% after routing) | `lane-7` |
| Lane outline | near 2:1 (at most 2.2:1), ports on the long edge, die at most 18,650 um2 | 184.5 x 100.2 um (1.84:1), 18,478 um2, ports north | `lane-7` |
| Top outline | die at most 169,000 um2 | 767.7 x 220.1 um, 168,924 um2 | `top-22`, sign-off |
| Lane layers | M1 to M6 | signals M2 to M6, grid to M6 | `lane-7`, sign-off routing |
| SLVT share | at most 25% | lane 0.75% (311 of 41,518); top 0.65% (154 of 23,803) | `top-22`, `scripts/slvt_share.tcl` |
| Static IR drop | 1.0% lane, 2.0% top, 3% in all | lane 0.38%; top 1.83% VDD, 1.76% VSS; 2.21% in all, before and after the ECO | `top-22`, sign-off ir, `scripts/targets.py` |
| DRC and LVS, lane | clean | clean; LVS traces metal to pins (no ASAP7 LVS deck) | `lane-7`, sign-off |
| Lane cells | 24,000 planned, 48,000 ceiling | 33,644 logic cells, 41,518 placed | `lane-7` |
| Top cells | 11,000 planned, 22,000 ceiling | 20,297 synthesized cells, buffers and ties included (18,501 logic cells); 23,803 in the routed top, as `scripts/slvt_share.tcl` counts them | `top-22`, sign-off size check, `scripts/slvt_share.tcl` |
| Coverage | 90% lines and branches | lane 99.9% and 98.0%, top 99.7% and 98.3% | `top-22`'s lane and top, sign-off coverage; `runs/function.rst` |
| Mutants | 26 of 30, 14 of 20 | lane 27 of 30, 19 of 20; top 27 of 30, 20 of 20 | `lane-4`; `runs/function.rst` |
| Gate simulation, top | every bench test passes on the routed netlist | 18 of 18; 20 of 20 on the ECO top | `top-22` and its `top-eco`, sign-off |
| Scan shift | every chain shifts | lane 4 chains on `top-22`'s lane and `lane-eco`; top 9 chains on `top-22` with the lane and on its ECO top with `lane-eco` | `scripts/scan_shift.sh` |
| ECO | at most 3% of lane instances | 230 of 41,524 (0.55%): 171 added, 59 removed | `top-22`'s `lane-eco`, `scripts/eco_count.py` |

## Using the repository

The documents in `doc/` are the specification (`specification.rst`), the
interface (`interface.rst`), the integration notes (`integration.rst`) and
the design review (`design_review.rst`).

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | lane and top testbenches, local models of the macros and the clock gate |
| `model/` | reference model and the generator of the test cases |
| `tests/` | generated cases, unit benches, model self-test, four-state reset check |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | the physical flow on OpenROAD-flow-scripts, per level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records, layout pictures and report excerpts |

The test command is:

    make ci

It runs the model self-test, the unit benches, the directed review cases of
the configuration chain, the four-state reset check,
`signoff run --only lock,design,bench,coverage` and `--only mutants` at both
levels, the same bench and coverage on the copy of the tree that carries the
arc-length patch (`make eco-bench`), the lane flow through global placement with its floorplan, scan and
SLVT checks, and `signoff run --early` on both levels, six jobs side by side.

`make` (the target `all`) builds both levels to GDS and writes the hand-off
views (GDS, LEF, Liberty, netlist, SPEF, SDC) into `build/handoff/`. The
lane's result is the flow's routed database (`build/lane`), and beside its
views the mean clock arrival of its registers from its clock pin at SS and
FF (`flow/lib/view_clock.tcl`). The top's result is its repair stage on the
routed database (`build/top-repair`, `flow/top/repair.tcl` and
`flow/top/vt_swap.tcl`), which first sets the lane pins and the register
tree against the lanes' registers on the routed extraction, as flat timing
counts them (`flow/top/eco/clock_balance.tcl`), then a closing round that
times both corners on the repair's extraction and repairs only what fails
(`build/top-close`, `flow/top/eco/eco_top.tcl`), and last a stage that
buffers the hold paths from the input ports where they branch off the
setup-critical ones, so that flat timing keeps hold at FF
(`build/top-porthold`, `flow/top/eco/port_hold.tcl`), and a second pass of
that stage on the first pass's routed extraction (`build/top-porthold2`),
which is the top's result. `make eco-lane` applies
the arc-length ECO to the routed lane (`build/eco-lane`).
The closure ECO rounds of `lane-5` and `top-14` (`flow/lane/closure.mk`,
`flow/top/closure.mk`) name cells and nets of those databases and are no
longer part of the chain; they run at commits a28a31d (`make lane-closure`)
and 1d6db93 (`make top-closure`, `top-closure2` and `top-closure3`).
`make signoff` rebuilds every level to GDS, the ECO included, runs
`signoff run` whole on `lane`, `top`, `lane-eco` and `top-eco`, and the
project's own checks beside them: the top floorplan check
(`scripts/check_floorplan.tcl`), the scan shift simulation through every
chain (`scripts/scan_shift.sh`), flat timing of both levels
(`scripts/flat_timing.sh`), the drop of both levels against 3% and the
clock figures (`scripts/targets.py`), the SLVT share
(`scripts/slvt_share.tcl`), the four-state reset simulation
(`scripts/xreset.sh`), the ECO's instance count and the hand-off views.
The checks run in three chains, side by side where their inputs allow: the
lane's sign-off, the reset simulations and the ECO lane beside the top's
build, then the top's checks beside the ECO top. Each target writes its log
in `build/release/`, and the last line names every target that failed. It
takes about seven and a half hours on six threads a tool (estimate from the
stage times of the top-19 and lane-7 runs).

### Required tools

- `signoff`, the sign-off command of this machine. Only its `SIGNOFF PASS`
  counts as signed off.
- OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, OpenROAD,
  OpenSTA and Yosys with `read_slang`.
- Verilator 5 and Icarus Verilog 12 or later.
- Python 3 with NumPy, KLayout and ImageMagick (`convert`) for the pictures.

The build folder `build/` holds every generated file. It may be a link to a
larger disk.
