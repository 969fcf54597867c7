#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_port_arrival.py : port register clock arrival of two releases
# ------------------------------------------------------------------------------

import argparse
import re
import sys

GROUPS = ("chunk_input", "chunk_ready", "result_output", "result_ready")
FIGURES = ("mean", "min", "max")

NUMBER = r"(-?\d+(?:\.\d+)?)"
SUMMARY = re.compile(
    rf"^port clock (\S+) (\S+): count (\d+) mean {NUMBER} min {NUMBER} max {NUMBER} ps$"
)


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"port clock: cannot read {path}: {error}")

    corners = set()
    groups = {}
    for number, line in enumerate(lines, start=1):
        if not line.startswith("port clock "):
            continue
        match = SUMMARY.match(line)
        if not match:
            sys.exit(f"port clock: {path} line {number} cannot be read: {line}")
        corner, group, count, mean, lowest, highest = match.groups()
        if group not in GROUPS:
            sys.exit(f"port clock: {path} line {number} names an unknown group {group}")
        if group in groups:
            sys.exit(f"port clock: {path} gives group {group} twice")
        corners.add(corner)
        groups[group] = {"count": int(count), "mean": float(mean), "min": float(lowest), "max": float(highest)}

    missing = [group for group in GROUPS if group not in groups]
    if missing:
        sys.exit(f"port clock: {path} has no line for {', '.join(missing)}")
    if len(corners) != 1:
        sys.exit(f"port clock: {path} mixes corners {', '.join(sorted(corners))}")
    return corners.pop(), groups


def main():
    parser = argparse.ArgumentParser(description="Port register clock arrival of two releases compared.")
    parser.add_argument("--reference", required=True, help="report of the earlier release")
    parser.add_argument("--actual", required=True, help="report of the later release")
    parser.add_argument("--reference-name", default="earlier")
    parser.add_argument("--actual-name", default="later")
    parser.add_argument("--bound-ps", type=float, required=True)
    args = parser.parse_args()

    reference_corner, reference = read_report(args.reference)
    actual_corner, actual = read_report(args.actual)
    if reference_corner != actual_corner:
        sys.exit(f"port clock: corner {reference_corner} of {args.reference} against {actual_corner} of {args.actual}")

    # A changed count means the groups no longer hold the same registers, so
    # their figures are not comparable.
    failures = []
    largest = 0.0
    rows = []
    for group in GROUPS:
        before = reference[group]["count"]
        after = actual[group]["count"]
        rows.append((group, "count", f"{before:d}", f"{after:d}", f"{after - before:+d}"))
        if after != before:
            failures.append(f"{group}: {after} registers against {before}")
        for figure in FIGURES:
            before = reference[group][figure]
            after = actual[group][figure]
            difference = after - before
            largest = max(largest, abs(difference))
            rows.append((group, figure, f"{before:.2f}", f"{after:.2f}", f"{difference:+.2f}"))
            if abs(difference) > args.bound_ps:
                failures.append(f"{group} {figure}: {after:.2f} ps against {before:.2f} ps, "
                                f"{abs(difference):.2f} ps apart")

    width = max(10, len(args.reference_name), len(args.actual_name))
    print(f"Port register clock arrival at {reference_corner}, late, in ps")
    print(f"{'group':<14} {'figure':<6} {args.reference_name:>{width}} {args.actual_name:>{width}} {'difference':>10}")
    for group, figure, before, after, difference in rows:
        print(f"{group:<14} {figure:<6} {before:>{width}} {after:>{width}} {difference:>10}")
    print(f"port arrival {reference_corner}: largest difference {largest:.2f} ps, bound {args.bound_ps:.2f} ps")

    if failures:
        print("\n".join(failures))
        sys.exit(f"port arrival {reference_corner}: {len(failures)} of {len(rows)} figures fail")


if __name__ == "__main__":
    main()
