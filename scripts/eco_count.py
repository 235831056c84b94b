#!/usr/bin/env python3
"""ECO change count"""

# Counts the instances that an ECO added, removed, resized or moved between
# the start layout and the ECO layout, from their DEFs, and holds the sum to
# a share of the start's instances (3% for the arc-length ECO). Fill, decap
# and tap cells are not design instances and count on neither side, because
# the ECO removes and places fill again around every change.

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def log(message):
    print(f"eco_count: {message}", flush=True)


def fail(message):
    log(message)
    log("FAIL")
    sys.exit(1)


def components(path):
    """Master, place and orientation of every instance in a DEF"""
    found = {}
    skipped = 0
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        inside = False
        text = ""
        declared = None
        for line in handle:
            if not inside:
                match = re.match(r"COMPONENTS\s+(\d+)", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            text += line
            if not line.rstrip().endswith(";"):
                continue
            fields = text.split()
            text = ""
            if len(fields) < 3 or fields[0] != "-":
                continue
            name, master = fields[1], fields[2]
            place = None
            for index, field in enumerate(fields):
                if field in ("PLACED", "FIXED", "COVER") and fields[index + 1] == "(":
                    place = (int(fields[index + 2]), int(fields[index + 3]), fields[index + 5])
            if PHYSICAL.match(master):
                skipped += 1
                continue
            found[name] = (master, place)
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if len(found) + skipped != declared:
        fail(f"{path} declares {declared} components and holds {len(found) + skipped}")
    log(f"{path}: {len(found)} instances, {skipped} fill, decap and tap cells left out")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("eco", help="DEF of the ECO layout")
    parser.add_argument("--limit-percent", type=float, default=3.0,
                        help="largest share of the start's instances that may change")
    args = parser.parse_args()

    start = components(args.start)
    eco = components(args.eco)
    if not start:
        fail(f"{args.start} holds no instances")

    # Sort the differences
    added = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    resized = []
    moved = []
    for name in sorted(set(start) & set(eco)):
        if start[name][0] != eco[name][0]:
            resized.append(name)
        elif start[name][1] != eco[name][1]:
            moved.append(name)
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        log(f"{label:8s} {len(names):6d}  {' '.join(names[:8])}{' ...' if len(names) > 8 else ''}")

    # Hold the sum to the limit
    changed = len(added) + len(removed) + len(resized) + len(moved)
    limit = args.limit_percent / 100 * len(start)
    percent = 100.0 * changed / len(start)
    log(f"changed  {changed:6d}  of {len(start)} start instances, {percent:.2f}% "
        f"against {args.limit_percent:g}% ({limit:.0f} instances)")
    if changed > limit:
        fail(f"{changed} changed instances exceed {limit:.0f}")
    log("PASS")


if __name__ == "__main__":
    main()
