#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_port_timing.py : port timing of two timer sessions compared
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import math
import re
import sys

GROUPS = [
    ("chunk input", r"s_axis_(tvalid|tdata|tlast|tuser)\b"),
    ("chunk ready", r"s_axis_tready$"),
    ("result output", r"m_axis_(tvalid|tdata|tlast|tuser)\b"),
    ("result ready", r"m_axis_tready$"),
    ("ring in", r"ring_in_"),
    ("ring out", r"ring_out_"),
    ("scan in", r"scan_(in|en)\b"),
    ("scan out", r"scan_out\b"),
    ("resets", r"(rst_n|ring_rst_n)$"),
]


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


def read_table(path, columns):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        sys.exit(f"port timing: cannot read {path}: {error}")
    if len(lines) < 2:
        sys.exit(f"port timing: {path} holds no port")
    header = lines[0].split("\t")
    missing = [column for column in columns + ["port"] if column not in header]
    if missing:
        sys.exit(f"port timing: {path} has no column {', '.join(missing)}")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            sys.exit(f"port timing: {path} line {number} has {len(fields)} fields, not {len(header)}")
        row = dict(zip(header, fields))
        values = {}
        for column in columns:
            text = row[column]
            if text == "INF":
                values[column] = math.inf
            else:
                try:
                    values[column] = float(text)
                except ValueError:
                    sys.exit(f"port timing: {path} line {number}: '{text}' is no time")
        table[row["port"]] = values
    return table


def show(value):
    return "INF" if math.isinf(value) else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Compare the port timing of two timer sessions.")
    parser.add_argument("--reference", required=True, help="table of the reference session")
    parser.add_argument("--actual", required=True, help="table of the session under check")
    parser.add_argument("--columns", default="setup_slack,hold_slack", help="columns to compare")
    parser.add_argument("--tolerance-ps", type=float, default=1.0, help="difference allowed in ps")
    parser.add_argument("--tolerance-pct", type=float, default=0.0,
                        help="difference allowed in percent of the reference value, where that is larger")
    parser.add_argument("--skip", action="append", default=[], metavar="PORT:COLUMN",
                        help="port pattern and column left out of the comparison; must match something")
    parser.add_argument("--title", default="port timing")
    args = parser.parse_args()

    columns = args.columns.split(",")
    reference = read_table(args.reference, columns)
    actual = read_table(args.actual, columns)

    failures = []
    for port in sorted(set(reference) ^ set(actual)):
        side = "reference" if port in reference else "actual"
        failures.append(f"{port}: only in the {side} table")

    skips = []
    for item in args.skip:
        pattern, _, column = item.rpartition(":")
        if not pattern or column not in columns:
            sys.exit(f"port timing: --skip {item} names no port pattern and compared column")
        skips.append([pattern, column, 0])

    groups = {}
    for port in sorted(set(reference) & set(actual)):
        group = groups.setdefault(group_of(port), {"ports": 0, "worst": {}, "skipped": 0})
        group["ports"] += 1
        for column in columns:
            skip = next((entry for entry in skips
                         if entry[1] == column and fnmatch.fnmatchcase(port, entry[0])), None)
            if skip:
                skip[2] += 1
                group["skipped"] += 1
                continue
            expected, measured = reference[port][column], actual[port][column]
            if math.isinf(expected) and math.isinf(measured):
                difference = 0.0
            elif math.isinf(expected) or math.isinf(measured):
                difference = math.inf
            else:
                difference = measured - expected
            allowed = args.tolerance_ps
            if not math.isinf(expected):
                allowed = max(allowed, abs(expected) * args.tolerance_pct / 100)
            worst = group["worst"].setdefault(column, [math.inf, math.inf, 0.0])
            worst[0] = min(worst[0], expected)
            worst[1] = min(worst[1], measured)
            if abs(difference) > abs(worst[2]):
                worst[2] = difference
            if abs(difference) > allowed:
                failures.append(f"{port} {column}: {show(measured)} against {show(expected)} ps, "
                                f"{abs(difference):.2f} ps off, {allowed:.2f} allowed")

    for pattern, column, count in skips:
        if not count:
            failures.append(f"--skip {pattern}:{column} matches no port")

    print(f"{args.title}: within {args.tolerance_ps:g} ps"
          + (f" or {args.tolerance_pct:g}%" if args.tolerance_pct else ""))
    head = f"  {'group':<14} {'ports':>5}"
    for column in columns:
        head += f" {column + ' ref':>18} {'actual':>9} {'max diff':>9}"
    print(head)
    order = [name for name, _ in GROUPS] + ["other"]
    for name in [name for name in order if name in groups]:
        group = groups[name]
        line = f"  {name:<14} {group['ports']:>5}"
        for column in columns:
            if column in group["worst"]:
                expected, measured, difference = group["worst"][column]
                line += f" {show(expected):>18} {show(measured):>9} {abs(difference):>9.2f}"
            else:
                line += f" {'not compared':>18} {'':>9} {'':>9}"
        print(line)
    for pattern, column, count in skips:
        if count:
            print(f"  not compared: {column} of {pattern} ({count} ports)")

    if failures:
        for failure in failures[:20]:
            print(f"  FAIL {failure}")
        if len(failures) > 20:
            print(f"  ... and {len(failures) - 20} more")
        print(f"{args.title}: FAILED, {len(failures)} differences")
        return 1
    print(f"{args.title}: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
