#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_registers.py : registers that differ, from an eqcheck comparison
# ------------------------------------------------------------------------------

"""List the registers whose next state differs between two netlists.

The job's JSON report counts the differing points, and its log names each one
as 'Found difference for PO: NAME:data'. Every counted point must be named,
and every one must be a register's data input, or the list is refused. With
--gates, a clock gate's points (NAME:input, and NAME:data beside it) count
once for the gate, and the gates are listed in that file.
"""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gates", help="file for the clock gates whose enable differs")
    args = parser.parse_args()

    report = json.load(open(args.report))
    if report.get("exit_code") != 1 or report.get("verdict") != "NOT-EQUIVALENT":
        sys.exit(f"compare_registers.py: the comparison ended {report.get('verdict')} "
                 f"(exit {report.get('exit_code')}), not with a difference")
    counted = report["diagnosis"]["failing_found"]

    points = re.findall(r"Found difference for PO: (\S+) \(index \d+\)", open(args.log).read())
    points = sorted(set(points))
    gates = sorted({point[: -len(":input")] for point in points if point.endswith(":input")}) \
        if args.gates else []
    points = [point for point in points if point.rsplit(":", 1)[0] not in gates]
    if len(points) + len(gates) != counted:
        sys.exit(f"compare_registers.py: the report counts {counted} points and the log names "
                 f"{len(points) + len(gates)}")
    others = [point for point in points if not point.endswith(":data")]
    if others:
        sys.exit("compare_registers.py: points other than register data differ: " + ", ".join(others[:10]))

    registers = [point[: -len(":data")] for point in points]
    with open(args.out, "w") as channel:
        channel.write("\n".join(registers) + "\n")
    print(f"comparison: {len(registers)} registers differ in their next state")
    if args.gates:
        with open(args.gates, "w") as channel:
            channel.write("\n".join(gates) + ("\n" if gates else ""))
        print(f"comparison: {len(gates)} clock gates differ in their enable")


if __name__ == "__main__":
    main()
