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

Closure is under way. **The design is not signed off.** The lane is signed
off: the lane rebuilt near 2:1 with its flip-flop names kept through
synthesis (`lane-6c`, runs/lane-6.rst) gives `SIGNOFF PASS` in its whole
sign-off run. The top has not been rebuilt on it yet. Its last routed
database is `top-14e` (runs/top-14.rst), on the old lane, which leaves 7
router markers at two grid stacks of the band, and whose static drop,
measured for the first time now that the check runs, is 9.14% against the
top's 2.0% share (runs/top-ir.rst). The flow now keeps the band's via stacks
only under pin slots that the lanes leave, and routes without a pass cap; a
first top on those rules (`top-15a`, on `lane-6b`'s views) reached global
route with 834 gcells over, and its detailed route ended with no marker after
36 passes (runs/top-15.rst); the same flow on `lane-6c`'s views (`top-15b`)
has reached global route with timing met. Flat timing, the
two-level drop and the top's own targets are therefore open, as are the gate
ECO and the release. The arc-length change exists as an RTL patch
(`eco/arc12.patch`) whose benches pass on a patched copy of the tree. The RTL
is frozen at commit 47791f9. Each figure below names the run that gave it;
runs are listed in `runs/README.rst`.

![Routed top](runs/top_routed.png)

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, lane, routed (SS and FF, 5% OCV, extracted) | 1.0 GHz, no negative slack | setup +26.0 ps, hold +5.2 ps, every mode and corner | `lane-6c`, sign-off (PASS) |
| Core clock, top, routed (SS, TT and FF, 5% OCV, extracted) | 1.0 GHz, no negative slack | setup +0.9 ps, hold +2.9 ps, every mode and corner; chain inputs false in func mode | `top-14e`, sign-off |
| Top global route, band | no overflow | 430 gcells over after two extra iterations, left to detailed routing | `top-14` |
| Routing, DRC and LVS, top | clean | 7 router markers at two grid stacks (6 shorts to VDD), LVS open on them, DRC 2 M5 spacing markers; the V6 markers of `top-13` are gone | `top-14e`, sign-off |
| Port registers, lane | within 50 ps of the mean arrival (35 ps as the lane's share) | 29.0 ps at SS, 20.1 ps at FF | `lane-6c`, sign-off |
| Port registers, top | within 50 ps of the mean arrival | 48.6 ps at SS | `top-14e`, sign-off |
| Flat timing, lane and top together | no negative slack, port registers within 50 ps | setup -38.8 ps at SS (top reset register into lane 0's reset register), hold -2.9 ps at FF, port registers 58.7 ps: fails | `top-14e` and `lane-5`, `scripts/flat_timing.sh`, runs/flat-timing.rst |
| Clock insertion delay and skew | reported | lane 393.7 ps and 91.3 ps, top 818.3 ps and 113.1 ps at SS | `lane-6c` and `top-14e`, sign-off |
| Slew, top | Liberty and SDC limits | met | `top-14e`, sign-off |
| Slew, lane | Liberty and SDC limits | met | `lane-6c`, sign-off |
| Throughput | at least 2.0 Gpix/s | 2.0021 Gpix/s | top bench, run `workload` |
| Lane row time, level 0 | 2W - 4 = 3,836 cycles | 3,836 cycles | lane bench |
| Ingress and egress latency | at most 4 cycles | 3 and 4 cycles, asserted in every top run | `kpd_top` assertions |
| Lane starting utilization | 56% | 55.96% (62.6% after routing) | `lane-6c` |
| Lane outline | near 2:1 (at most 2.2:1), ports on the long edge, die at most 18,650 um2 | 184.5 x 100.2 um (1.84:1), 18,478 um2, ports north | `lane-6c` |
| Lane layers | M1 to M6 | signals M2 to M6, grid to M6 | `lane-6c`, sign-off routing |
| SLVT share | at most 25% | lane 0.81% (333 of 40,927), top 0.55% (126 of 22,757) | `lane-6c`, `top-14e`, `scripts/slvt_share.tcl` |
| Static IR drop | 1.0% lane, 2.0% top, 3% in all | lane 0.41% (VSS); top 9.14% VDD, 7.72% VSS (pending) | `lane-6c`, `top-14e-ir`, sign-off |
| DRC and LVS, lane | clean | clean; LVS traces metal to pins (no ASAP7 LVS deck) | `lane-6c`, sign-off |
| Lane cells | 24,000 planned, 48,000 ceiling | 33,644 logic cells, 40,927 placed | `lane-6c` |
| Top cells | 11,000 planned, 22,000 ceiling | 20,271 synthesized cells, buffers and ties included | top-5 netlist, sign-off size check |
| Coverage | 90% lines and branches | lane 99.9% and 98.0%, top 99.9% and 98.3% | `lane-6c`; `runs/function.rst` |
| Mutants | 26 of 30, 14 of 20 | lane 27 of 30, 19 of 20; top 27 of 30, 20 of 20 | `lane-4`; `runs/function.rst` |
| Scan shift | every chain shifts | lane 4 chains pass on `lane-6c`; top 9 chains on `top-14e` with `lane-5` | `runs/scan-shift.rst` |
| ECO | at most 3% of lane instances | RTL patch and benches only: three new registers, about 80 cells estimated (0.2%) by a separate synthesis of the FAST unit; no gate ECO yet | `eco/arc12.patch` |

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
views (GDS, LEF, Liberty, netlist, SPEF, SDC) into `build/handoff/`. Each
level's result is the flow's routed database (`build/lane`, `build/top`).
The closure ECO rounds of `lane-5` and `top-14` (`flow/lane/closure.mk`,
`flow/top/closure.mk`) name cells and nets of those databases and are no
longer part of the chain.
`make signoff` rebuilds every level to GDS, runs `signoff run` whole on the
lane and then the top, and the project's own checks beside it: the scan
shift simulation through every chain (`scripts/scan_shift.sh`), flat timing
of both levels (`scripts/flat_timing.sh`), the drop of both levels against
3% and the clock figures (`scripts/targets.py`), the SLVT share
(`scripts/slvt_share.tcl`) and the four-state reset simulation
(`scripts/xreset.sh`). It takes several hours.

### Required tools

- `signoff`, the sign-off command of this machine. Only its `SIGNOFF PASS`
  counts as signed off.
- OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, OpenROAD,
  OpenSTA and Yosys with `read_slang`.
- Verilator 5 and Icarus Verilog 12 or later.
- Python 3 with NumPy, KLayout and ImageMagick (`convert`) for the pictures.

The build folder `build/` holds every generated file. It may be a link to a
larger disk.
