#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Hold the sign-off power figures to the specification's aims.")
    parser.add_argument("--report", required=True, type=Path, help="the sign-off report")
    parser.add_argument("--pending", required=True, type=Path, help="the list of open items")
    parser.add_argument("--aim", action="append", required=True, metavar="ROW=FIGURE:MW",
                        help="an open-list row, the report's figure and the most that it may be, in mW")
    args = parser.parse_args()

    try:
        figures = json.loads(args.report.read_text())["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL report: {args.report} has no figures ({error})")
        return 1
    try:
        listed = {line.split()[0] for line in args.pending.read_text().splitlines() if line.strip()}
    except OSError as error:
        print(f"FAIL pending: {error}")
        return 1

    passed = failed = opened = 0
    for aim in args.aim:
        match = re.fullmatch(r"([\w-]+)=(\w+):([\d.]+)", aim)
        if not match:
            print(f"FAIL aim: cannot read '{aim}'")
            failed += 1
            continue
        row, figure, limit = match.group(1), match.group(2), float(match.group(3))
        value = figures.get(figure)
        if not isinstance(value, (int, float)):
            print(f"FAIL {row}: the report has no figure {figure}")
            failed += 1
        elif value <= limit and row in listed:
            print(f"FAIL {row}: {figure} {value:.2f} mW meets its aim of {limit:.2f} mW but is listed as open")
            failed += 1
        elif value <= limit:
            print(f"PASS {row}: {figure} {value:.2f} mW, aim {limit:.2f} mW")
            passed += 1
        elif row in listed:
            print(f"OPEN {row}: {figure} {value:.2f} mW against an aim of {limit:.2f} mW, listed as open")
            opened += 1
        else:
            print(f"FAIL {row}: {figure} {value:.2f} mW over its aim of {limit:.2f} mW")
            failed += 1
    print(f"power check: {passed} passed, {failed} failed, {opened} open")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
