#!/usr/bin/env python3
# Targets beside sign-off

import json
import sys

IR_LIMIT_PCT = 3.0


def figures(path):
    print(f"targets: reading {path}")
    with open(path) as handle:
        report = json.load(handle)
    return report["figures"]


def figure(values, name, level):
    if name not in values:
        raise KeyError(f"{level} report has no figure {name}")
    return float(values[name])


def main(lane_report, top_report):
    failures = []
    lane = figures(lane_report)
    top = figures(top_report)

    print(f"targets: lane final utilization {figure(lane, 'utilisation_pct', 'lane'):.2f}%,"
          f" top {figure(top, 'utilisation_pct', 'top'):.2f}%")

    # Add the static drops of the two levels. A missing drop fails the
    # check; the clock figures below are still reported.
    try:
        lane_ir = figure(lane, "ir_drop_pct", "lane")
        top_ir = figure(top, "ir_drop_pct", "top")
        total = lane_ir + top_ir
        verdict = total <= IR_LIMIT_PCT
        print(f"targets: static drop lane {lane_ir:.3f}% + top {top_ir:.3f}% = {total:.3f}%"
              f" against {IR_LIMIT_PCT:.1f}%: {'PASS' if verdict else 'FAIL'}")
        if not verdict:
            failures.append("static drop")
    except KeyError as error:
        print(f"targets: static drop not measured: {error.args[0]}")
        failures.append(error.args[0])

    # Report clock insertion delay and skew of each level
    for level, values in (("lane", lane), ("top", top)):
        try:
            latency = figure(values, "clock_latency_ns", level)
            skew = figure(values, "clock_skew_ns", level)
        except KeyError as error:
            failures.append(error.args[0])
            continue
        print(f"targets: {level} clock insertion delay {1000 * latency:.1f} ps, skew {1000 * skew:.1f} ps")

    if failures:
        print("targets: FAIL, " + ", ".join(failures))
        return 1
    print("targets: PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: targets.py LANE_REPORT TOP_REPORT")
        sys.exit(2)
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, KeyError, ValueError) as error:
        print(f"targets: FAIL, {error}")
        sys.exit(1)
