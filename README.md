# Hirson-KPD

Hirson-KPD is the fisheye keypoint detector of a surround-view parking SoC.
It takes the luma of four unrectified fisheye cameras, at three pyramid
levels, on a 64-bit AXI4-Stream, finds corners with a FAST segment test and a
Jacobian-corrected Harris score, suppresses non-maxima over 3 x 3 and returns
64-bit keypoint records on a second stream. A region table loaded from the
lens calibration bends the sampling ring and the structure tensor to the
lens. The design is built in ASAP7 at 1.0 GHz: eight identical lane
partitions (`kpd_lane`, six SRAM macros each) and the top logic (`kpd_top`).

![Placed lane](runs/lane_placed.png)

## Status

The design is at its trial netlist: the specification, the reference model,
the full RTL at full size and both testbenches are complete, and both levels
are placed on their designed floorplans. No level has been routed yet, so
**the design is not signed off**. The figures below come from the commit that
each run names. Runs are listed in `runs/README.rst`.

Closed so far: the function group of sign-off at both levels (bench,
coverage, mutants), timing at placement at the slow corner, the lane's clock
tree with setup and hold met at both corners, the floorplan,
scan and SLVT checks of the placed lane, and the four-state reset check.
Open: the top's global route, which overflows in the band because the
configuration read data and ports sit there (`runs/top-2.rst` gives the fix),
the top's clock tree, routing, GDS, the whole sign-off run at both levels, flat
timing, the scan shift simulation, static IR drop, and the arc-length ECO.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, lane placed (SS, 5% OCV, 30 ps, scan and clock gates) | 1.0 GHz, within 50 ps at placement | worst slack +3.3 ps | `lane-2` |
| Core clock, lane after its clock tree | setup and hold met at SS and FF | setup +2.2 ps, hold +5.6 ps, 4,140 hold buffers | `lane-3` |
| Core clock, top placed | 1.0 GHz, within 50 ps at placement | worst slack +13.4 ps (lanes of `lane-2`) | `top-2` |
| Top global route, band | no overflow | 13,302 overflow at iteration 15, stopped | `top-2` |
| Throughput | at least 2.0 Gpix/s | 2.0021 Gpix/s | top bench, run `workload` |
| Lane row time, level 0 | 2W - 4 = 3,836 cycles | 3,836 cycles | lane bench, run `throughput` |
| Ingress and egress latency | at most 4 cycles | 3 and 4 cycles, asserted in every top run | `kpd_top` assertions |
| Lane starting utilization | 56% | 55.96% | `lane-2` |
| Lane outline | near 2:1, ports on the long edge | 208.2 x 88.6 um (2.35:1), ports north | `lane-2` |
| Lane layers | M1 to M6 | M2 to M6 signals, grid to M6 | `lane-2` floorplan check |
| SLVT share | at most 25% | 0.26% of lane cells | `lane-2` |
| Lane cells | 24,000 planned, 48,000 ceiling | 33,627 logic cells | `runs/cells.rst` |
| Top cells | 11,000 planned, 22,000 ceiling | 17,996 logic cells | top synthesis on 43aaf3c |
| Mutants, lane | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `runs/function.rst` |
| Mutants, top | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | `runs/function.rst` |
| Coverage, lane | 90% lines and branches | 99.9% lines, 99.7% branches | `runs/function.rst` |
| Setup and hold at SS and FF, routed | no negative slack | not run | |
| Static IR drop | 1.0% lane, 2.0% top, 3% in all | not run | |
| DRC and LVS | clean | not run | |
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

It runs the model self-test, the unit benches, the four-state reset check,
`signoff run --only lock,design,bench,mutants` at both levels, the lane flow
through global placement with its floorplan, scan and SLVT checks, and
`signoff run --early` on both levels, with the two halves side by side. It
takes 20 to 30 minutes on 15 cores. `make all` places the lane, writes its
abstract views and takes the top through global routing. A `make signoff`
target, which will rebuild every level to GDS and run the whole sign-off,
comes with the first full pass and is not in the repository yet.

### Required tools

- `signoff`, the sign-off command of this machine. Only its `SIGNOFF PASS`
  counts as signed off.
- OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, OpenROAD,
  OpenSTA and Yosys with `read_slang`.
- Verilator 5 and Icarus Verilog 12 or later.
- Python 3 with NumPy, and KLayout for the pictures.

The build folder `build/` holds every generated file. It may be a link to a
larger disk.
