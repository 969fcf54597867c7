#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_clock_reports.py : clock latency of two releases side by side
# ------------------------------------------------------------------------------

"""Hold a release's clock report to an earlier release's.

Every insertion figure (mean, minimum and maximum of each sink group, the
largest insertion delay and each macro clock pin) must agree within
--insertion-ps, and the skew within --skew-ps. A line of the earlier report
that the later one lacks, or one that cannot be read, fails.
"""

import argparse
import re
import sys


def read_report(path):
    figures = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            if words[0] in ("registers", "macros", "all") and len(words) == 5:
                for name, value in zip(("count", "mean", "min", "max"), words[1:]):
                    figures[f"{words[0]} {name}"] = float(value)
            elif line.startswith("largest insertion delay"):
                figures["largest insertion delay"] = float(words[3])
            elif words[0] == "skew":
                figures["skew"] = float(words[1])
            elif re.match(r"^\s+\S+/\S+\s+-?[0-9.]+$", line):
                figures[words[0]] = float(words[1])
    if "skew" not in figures or "all mean" not in figures:
        sys.exit(f"compare_clock_reports.py: {path} has no skew or insertion table")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="clock report of the earlier release")
    parser.add_argument("--actual", required=True, help="clock report of the later release")
    parser.add_argument("--insertion-ps", type=float, required=True)
    parser.add_argument("--skew-ps", type=float, required=True)
    parser.add_argument("--title", default="clock report")
    args = parser.parse_args()

    reference = read_report(args.reference)
    actual = read_report(args.actual)

    failures = []
    largest = {"insertion": 0.0, "skew": 0.0}
    for name, value in reference.items():
        if name not in actual:
            failures.append(f"{name}: missing")
            continue
        difference = abs(actual[name] - value)
        if name.endswith(" count"):
            if difference:
                failures.append(f"{name}: {actual[name]:.0f} sinks against {value:.0f}")
            continue
        kind = "skew" if name == "skew" else "insertion"
        limit = args.skew_ps if kind == "skew" else args.insertion_ps
        largest[kind] = max(largest[kind], difference)
        if difference > limit:
            failures.append(f"{name}: {actual[name]:.1f} ps against {value:.1f} ps, {difference:.1f} ps apart")
    for name in actual:
        if name not in reference:
            failures.append(f"{name}: not in the earlier report")

    print(f"{args.title}: {len(reference)} figures, insertion within {largest['insertion']:.1f} ps "
          f"(limit {args.insertion_ps:.1f}), skew within {largest['skew']:.1f} ps (limit {args.skew_ps:.1f})")
    if failures:
        print("\n".join(failures))
        sys.exit(f"{args.title}: {len(failures)} figures differ")


if __name__ == "__main__":
    main()
