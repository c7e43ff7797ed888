"""Cuts a SAIF file down to the window that starts at the simulation log's ACTIVITY FROM line.

The simulator counts the time before the dump starts as time at 0, so that time is taken off
every net's T0 and off the duration.
"""
import argparse
import re
import sys

UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="simulation log with one ACTIVITY FROM line")
    parser.add_argument("source", help="SAIF file as the simulator wrote it")
    parser.add_argument("target", help="SAIF file of the window")
    args = parser.parse_args()

    with open(args.log) as log:
        starts = re.findall(r"^ACTIVITY FROM ([0-9.]+) ns$", log.read(), re.M)
    if len(starts) != 1:
        sys.exit(f"{args.log}: expected one ACTIVITY FROM line, found {len(starts)}")

    with open(args.source) as source:
        text = source.read()
    scale = re.search(r"\(TIMESCALE\s+([0-9]+)\s*([a-z]+)\s*\)", text)
    duration = re.search(r"\(DURATION\s+([0-9]+)\s*\)", text)
    if not scale or scale.group(2) not in UNITS_NS or not duration:
        sys.exit(f"{args.source}: no TIMESCALE or DURATION")
    start = round(float(starts[0]) / (int(scale.group(1)) * UNITS_NS[scale.group(2)]))
    window = int(duration.group(1)) - start
    if window <= 0:
        sys.exit(f"{args.source}: the run ends before the activity window starts")

    # every net's states must still add up to the window
    faults = []

    def cut(match):
        low, high, floating, unknown = (int(value) for value in match.group(1, 2, 3, 4))
        low -= start
        if low < 0 or low + high + floating + unknown != window:
            faults.append(match.group(0))
        return f"(T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown})"

    text, nets = re.subn(r"\(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TZ ([0-9]+)\) \(TX ([0-9]+)\)", cut, text)
    if faults:
        sys.exit(f"{args.source}: {len(faults)} nets don't fit the window, the first {faults[0]}")
    if nets == 0:
        sys.exit(f"{args.source}: no nets")
    text = re.sub(r"\(DURATION\s+[0-9]+\s*\)", f"(DURATION {window})", text, count=1)

    with open(args.target, "w") as target:
        target.write(text)
    print(f"activity of {nets} nets over {window * int(scale.group(1))} {scale.group(2)} from {starts[0]} ns")


if __name__ == "__main__":
    main()
