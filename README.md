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

The first full pass is under way. **The design is not signed off.** The
lane's result is the routed lane after its closure ECO stage (`lane-5`),
whose whole sign-off run ends with `SIGNOFF OPEN`: 25 checks pass, and the
static drop and the rtl check's register pairing stay open in
`signoff/pending`. The top's result is the flow's route cut at nine passes
(`top-14b`) after three closure rounds (`top-14c` to `top-14e`,
runs/top-14.rst). Its whole sign-off run meets setup and hold in every mode
and corner (+0.9 ps setup at SS, +2.9 ps hold at FF), port skew, slew,
gatesim, equiv, rtl, crossings and coverage, but leaves 7 router markers at
two grid stacks of the band (6 shorts to VDD, so LVS is open too) and 2 M5
spacing markers in drc. Flat timing of both levels together fails by
38.8 ps of setup and 2.9 ps of hold where the lane's view hides a slow
input slew (runs/flat-timing.rst). The static drop and power of the top are not
measured: the check stops on the SRAM powers that the locked top limits
give, while the SRAMs sit inside `kpd_lane`. The RTL is frozen at commit
47791f9. Each figure below names the run that gave it; runs are listed in
`runs/README.rst`.

![Routed top](runs/top_routed.png)

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, lane, routed (SS and FF, 5% OCV, extracted) | 1.0 GHz, no negative slack | setup +12.7 ps, hold +3.8 ps, every mode and corner | `lane-5`, sign-off |
| Core clock, top, routed (SS, TT and FF, 5% OCV, extracted) | 1.0 GHz, no negative slack | setup +0.9 ps, hold +2.9 ps, every mode and corner; chain inputs false in func mode | `top-14e`, sign-off |
| Top global route, band | no overflow | 430 gcells over after two extra iterations, left to detailed routing | `top-14` |
| Routing, DRC and LVS, top | clean | 7 router markers at two grid stacks (6 shorts to VDD), LVS open on them, DRC 2 M5 spacing markers; the V6 markers of `top-13` are gone | `top-14e`, sign-off |
| Port registers, lane | within 50 ps of the mean arrival | 31.8 ps | `lane-5`, sign-off |
| Port registers, top | within 50 ps of the mean arrival | 48.6 ps at SS | `top-14e`, sign-off |
| Flat timing, lane and top together | no negative slack, port registers within 50 ps | setup -38.8 ps at SS (top reset register into lane 0's reset register), hold -2.9 ps at FF, port registers 58.7 ps: fails | `top-14e` and `lane-5`, `scripts/flat_timing.sh`, runs/flat-timing.rst |
| Clock insertion delay and skew | reported | lane 389.1 ps and 85.3 ps, top 818.3 ps and 113.1 ps at SS | `lane-5`, `top-14e`, `scripts/targets.py` |
| Slew, top | Liberty and SDC limits | met | `top-14e`, sign-off |
| Slew, lane | Liberty and SDC limits | met | `lane-5`, sign-off |
| Throughput | at least 2.0 Gpix/s | 2.0021 Gpix/s | top bench, run `workload` |
| Lane row time, level 0 | 2W - 4 = 3,836 cycles | 3,836 cycles | lane bench |
| Ingress and egress latency | at most 4 cycles | 3 and 4 cycles, asserted in every top run | `kpd_top` assertions |
| Lane starting utilization | 56% | 55.96% (63.0% after routing) | `lane-4` |
| Lane outline | near 2:1, ports on the long edge | 208.2 x 88.6 um (2.35:1), ports north | `lane-4` |
| Lane layers | M1 to M6 | signals M2 to M6, grid to M6 | `lane-4`, sign-off routing |
| SLVT share | at most 25% | lane 0.80% (334 of 41,625), top 0.55% (126 of 22,757) | `lane-4`, `top-14e`, `scripts/slvt_share.tcl` |
| Static IR drop | 1.0% lane, 2.0% top, 3% in all | lane 1.30% (pending); top not measured, the check stops on the SRAM powers of the locked top limits (pending) | `lane-5`, `top-8c`, sign-off |
| DRC and LVS, lane | clean | clean; LVS traces metal to pins (no ASAP7 LVS deck) | `lane-5`, sign-off |
| Lane cells | 24,000 planned, 48,000 ceiling | 33,627 logic cells, 41,625 placed | `lane-4` |
| Top cells | 11,000 planned, 22,000 ceiling | 20,271 synthesized cells, buffers and ties included | top-5 netlist, sign-off size check |
| Coverage | 90% lines and branches | lane 99.9% and 98.0%, top 99.9% and 98.3% | `lane-4`; `runs/function.rst` |
| Mutants | 26 of 30, 14 of 20 | lane 27 of 30, 19 of 20; top 27 of 30, 20 of 20 | `lane-4`; `runs/function.rst` |
| Scan shift | every chain shifts | lane 4 chains and top 9 chains pass on the routed netlists | `runs/scan-shift.rst`, `lane-4`, `top-14e` |
| ECO | at most 3% of lane instances | not started | |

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
levels, the lane flow through global placement with its floorplan, scan and
SLVT checks, and `signoff run --early` on both levels, six jobs side by side.

`make` (the target `all`) builds both levels to GDS and writes the hand-off
views (GDS, LEF, Liberty, netlist, SPEF, SDC) into `build/handoff/`. Each
level's result is its routed database after the closure ECO stage: one
round for the lane (`flow/lane/closure.mk`), three for the top
(`flow/top/closure.mk`, results in `build/top-closure3`, eight threads
whatever `NUM_CORES` says, since the router repeats exactly only at a fixed
thread count).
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
