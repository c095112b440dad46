#!/usr/bin/env python3
"""Fail unless the last final congestion report of a global-route log shows no overflow."""
import re
import sys


def total_overflow(text):
    reports = text.split("Final congestion report:")
    if len(reports) < 2:
        sys.exit("grt overflow: no final congestion report in the log")
    for line in reports[-1].splitlines():
        match = re.match(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", line)
        if match:
            return int(match.group(1))
    sys.exit("grt overflow: the final congestion report has no total line")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: grt_overflow.py GLOBAL_ROUTE_LOG")
    with open(sys.argv[1]) as handle:
        overflow = total_overflow(handle.read())
    print(f"global route overflow {overflow}")
    if overflow:
        sys.exit(f"grt overflow: {overflow} left, so detailed routing does not start")


if __name__ == "__main__":
    main()
