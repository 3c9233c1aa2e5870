#!/usr/bin/env python3
# ============================================================================
# clock_spread.py
# Register clock latency spread of a clock group report against its target
# ============================================================================

# The speed grade holds the spread of its register clock latencies at SS to
# 40 ps, 5% of the period (Design Specification, section 11.3). The flow's
# clock group reports (scripts/clock_groups.tcl) open with one line that gives
# the spread; each report named here must have that line at SS, and every
# spread must be within the target. A report that is missing, unreadable or
# at another corner fails.

import argparse
import re
import sys

TARGET_PS = 40.0

HEADER = re.compile(r"^CLOCK GROUPS (?P<clock>\S+) at (?P<corner>\S+): (?P<count>\d+) registers, "
                    r"mean (?P<mean>-?[\d.]+) ps, spread (?P<spread>-?[\d.]+) ps$")


def read_spread(path):
    with open(path) as handle:
        first = handle.readline().rstrip("\n")
    match = HEADER.match(first)
    if not match:
        raise ValueError(f"{path}: first line is not a clock group header: {first!r}")
    if match["clock"] != "clk" or match["corner"] != "slow":
        raise ValueError(f"{path}: clock {match['clock']} at {match['corner']}, expected clk at slow")
    if int(match["count"]) == 0:
        raise ValueError(f"{path}: no register counted")
    return float(match["spread"])


def main():
    parser = argparse.ArgumentParser(description="register clock latency spread against its target")
    parser.add_argument("reports", nargs="+", help="clock group reports at SS")
    parser.add_argument("--target", type=float, default=TARGET_PS, help="most spread in ps")
    parser.add_argument("--expect-fail", action="store_true",
                        help="exit 0 only if every report is read and one misses the target")
    arguments = parser.parse_args()

    passed = True
    for path in arguments.reports:
        try:
            spread = read_spread(path)
        except (OSError, ValueError) as error:
            print(f"ERROR {error}")
            print("SPREAD FAIL")
            return 2
        within = spread <= arguments.target
        passed = passed and within
        print(f"{'PASS' if within else 'MISS'} {spread:6.1f} ps against {arguments.target:.1f} ps  {path}")
    print("SPREAD PASS" if passed else "SPREAD FAIL")
    if arguments.expect_fail:
        print("expected failure seen" if not passed else "expected a failure, but every spread is within the target")
        return 1 if passed else 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
