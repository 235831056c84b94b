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

The last complete release run (`make signoff` from a clean checkout,
runs/release.rst, tag v1.0, built from commit 944ba2a) gave `SIGNOFF PASS`
at all four levels, each in a whole run and in a `--release` run with the
locked limits compared: `lane` (29 checks), `lane-eco` (30), `top` (30;
`top-21`, runs/top-21.rst) and `top-eco` (31). Flat timing of the top with
the lane passed in both modes at SS and FF (setup +11.7 ps, hold +2.3 ps,
port registers 48.1 ps against 50 ps), and so did that of the top on the
ECO lane with the ECO lane (setup +11.0 ps, hold +3.1 ps, port registers
47.6 ps). Scan shift through every chain, the four-state reset simulation,
`scripts/targets.py` (drop 2.238% against 3%), the SLVT share, the ECO's
instance count (230 of 41,524, 0.55%) and the hand-off views passed on
both pairs. The figures below come from that run unless a row names
another run; each figure names the run that gave it, and runs are listed in
`runs/README.rst`. Since 944ba2a the tree changes `kpd_top`'s simulation
checks (commit 8754807), the static crossing entry of the record bits in
both top configurations (9cc96b0) and the top's route and tree steps
(c478f2d). The rebuild of 9c7bddf (`top-22`, runs/top-22.rst) gives
`SIGNOFF PASS lane` and `SIGNOFF PASS lane-eco` (whole runs) with the
figures of `lane-7` and `lane-eco`, the ECO's count and scan shift on the
ECO lane pass, and its top routes
globally with no overflow; the top's crossing check passes on that global
route, and its detailed route ends with no marker. Its repair, closing
round and both port hold passes end with clean routes (extracted: SS setup
+2.2 ps, FF hold +6.4 ps, the flow's own timing), but `top`, `top-eco`
and flat timing have not been signed off on the current tree, so the v1.0
top figures below do not stand for it. The RTL is frozen at commit
8754807.

Open items:

- Global route of the v1.0 top kept 56 gcells of overflow, one or two
  tracks over at each, in the band, with two congestion iterations; the
  detailed route converged to zero markers, and sign-off's routing and DRC
  checks passed. The route stage and its incremental routes now give ten
  iterations (`flow/top/config.mk`, `flow/top/route.tcl`), which routed
  the v1.0 tree globally with no overflow for 0.6% more wire and no longer
  detours (runs/top-grt10.rst), and `top-22` with no overflow; its
  detailed route then ends with no marker.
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

![Routed top, v1.0 release run (`top-20`; `top-21` adds 75 buffers)](runs/top-20_routed.png)

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, lane, routed (SS and FF, 5% OCV, extracted) | 1.0 GHz, no negative slack | setup +14.2 ps, hold +4.0 ps, every mode and corner | release run's lane (the figures of `lane-7`), sign-off and `--release` (PASS) |
| Core clock, lane after the ECO | 1.0 GHz, no negative slack | setup +15.2 ps, hold +9.2 ps | release run's `lane-eco`, sign-off and `--release` (PASS) |
| Core clock, top, routed (SS, TT and FF, 5% OCV, extracted) | 1.0 GHz, no negative slack | setup +3.3 ps at SS, hold +8.1 ps at FF, every mode and corner | `top-21`, sign-off and `--release` (PASS) |
| Core clock, top on the ECO lane | 1.0 GHz, no negative slack | setup +3.3 ps at SS, hold +8.6 ps at FF; layout unchanged from `top-21` (the ECO stage found nothing failing) | `top-eco` on `top-21`, sign-off and `--release` (PASS) |
| Top floorplan, channels and band | channels at most 10 um | channels 9.94 um; **band 11.61 um, not met** (43 rows); with 37 rows (9.99 um) and ten congestion iterations, global route left 496 gcells over and setup at -51.9 ps after its repair | `top-22`, `scripts/check_floorplan.tcl` (fails on the band alone); `top-band37` (runs/top-band37.rst) |
| Top global route, band | no overflow | 0 gcells over with ten congestion iterations, 292,140 um (`top-22`, not signed off); the v1.0 top kept **56 gcells over** with two | `top-22`; v1.0 release run (`top-20`, `top-21`) |
| Routing, DRC and LVS, top | clean | no router marker after the route and after each repair, closing and port hold reroute; DRC clean on every window drawn; LVS traces clean | `top-21`, sign-off |
| Port registers, lane | within 50 ps of the mean arrival (35 ps as the lane's share) | 29.5 ps (30.0 ps after the ECO) | release run's lane and `lane-eco`, sign-off |
| Port registers, top | within 50 ps of the mean arrival (40 ps as the top's share) | 36.4 ps (63.6 ps on `top-17`) | `top-21`, sign-off clocks |
| Flat timing, lane and top together | no negative slack, port registers within 50 ps | setup +11.7 ps at SS, hold +2.3 ps at FF, port registers 42.4 ps at SS and 48.1 ps at FF, both modes; on the ECO pair setup +11.0 ps, hold +3.1 ps, port registers 41.7 ps at SS and 47.6 ps at FF | `top-21` with the lane, `top-eco` with `lane-eco`, `scripts/flat_timing.sh` |
| Clock insertion delay and skew | reported | lane 400.7 ps and 95.8 ps; top 816.0 ps and 89.5 ps at SS | release run's lane, `top-21`, sign-off, `scripts/targets.py` |
| Slew, lane and top | Liberty and SDC limits (60 ps at lane inputs) | met; clock slew at most 53.0 ps in the lane and 40.7 ps in the top | release run's lane, `top-21`, sign-off |
| Throughput | at least 2.0 Gpix/s | 2.0021 Gpix/s | top bench, run `workload` |
| Lane row time, level 0 | 2W - 4 = 3,836 cycles | 3,836 cycles | lane bench |
| Ingress and egress latency | at most 4 cycles | 3 and 4 cycles, asserted in every top run | `kpd_top` assertions |
| Lane starting utilization | 56% | 55.96% (62.9% after routing) | `lane-7` |
| Lane outline | near 2:1 (at most 2.2:1), ports on the long edge, die at most 18,650 um2 | 184.5 x 100.2 um (1.84:1), 18,478 um2, ports north | `lane-7` |
| Top outline | die at most 169,000 um2 | 767.7 x 220.1 um, 168,924 um2 | `top-21`, sign-off |
| Lane layers | M1 to M6 | signals M2 to M6, grid to M6 | `lane-7`, sign-off routing |
| SLVT share | at most 25% | lane 0.75% (311 of 41,518); top 0.82% (200 of 24,273) | release run's lane, `top-21`, `scripts/slvt_share.tcl` |
| Static IR drop | 1.0% lane, 2.0% top, 3% in all | lane 0.38%; top 1.86% VDD, 1.76% VSS; 2.24% in all (2.24% on the ECO pair) | release run's lane, `top-21`, sign-off ir, `scripts/targets.py` |
| DRC and LVS, lane | clean | clean; LVS traces metal to pins (no ASAP7 LVS deck) | `lane-7`, sign-off |
| Lane cells | 24,000 planned, 48,000 ceiling | 33,644 logic cells, 41,518 placed | `lane-7` |
| Top cells | 11,000 planned, 22,000 ceiling | 20,297 synthesized cells, buffers and ties included; 24,273 in the routed top, as `scripts/slvt_share.tcl` counts them | `top-21`, sign-off size check, `scripts/slvt_share.tcl` |
| Coverage | 90% lines and branches | lane 99.9% and 98.0%, top 99.9% and 98.3% | `lane-7`; `runs/function.rst` |
| Mutants | 26 of 30, 14 of 20 | lane 27 of 30, 19 of 20; top 27 of 30, 20 of 20 | `lane-4`; `runs/function.rst` |
| Gate simulation, top | every bench test passes on the routed netlist | 18 of 18 (20 of 20 on the ECO pair) | `top-21` and `top-eco`, sign-off |
| Scan shift | every chain shifts | lane 4 chains on the release run's lane and `lane-eco`; top 9 chains on `top-21` with the lane and on `top-eco` with `lane-eco` | `scripts/scan_shift.sh` |
| ECO | at most 3% of lane instances | 230 of 41,524 (0.55%): 171 added, 59 removed | release run's `lane-eco`, `scripts/eco_count.py` |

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
