#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+\S+\s*$")
ARRIVAL = re.compile(r"^(\s*)set\s+(\w+)\s+\[mean_clock_arrival\s+(\S+)[^\]]*\]\s*$")
SCENE_START = re.compile(r"^\s*if\s*\{\s*!\s*\[info exists ::sdc_scene\]\s*\}\s*\{\s*$")
BLOCK_END = re.compile(r"^\s*\}\s*$")
DRIVING_CELL = re.compile(r"^\s*set_driving_cell\b")
HELPER_WORDS = re.compile(r"mean_clock_arrival|at_mean_arrival|clock_arrival|sdc_scene")


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            clock, value = fields
            arrivals[clock] = float(value)
        except ValueError:
            fail(f"{path}:{number}: expected a clock and its arrival in ns, found '{line}'")
    if not arrivals:
        fail(f"{path} holds no arrival")
    return arrivals


def comment_start(lines, at):
    """The first line of the comment run that ends just above line at."""
    while at > 0 and lines[at - 1].lstrip().startswith("#"):
        at -= 1
    return at


def main():
    parser = argparse.ArgumentParser(description="Write a mode's constraints for one corner with the helper's arrivals as figures.")
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--arrivals", required=True, type=Path, help="one line a clock: its name and mean arrival in ns")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--no-driving-cells", action="store_true", help="leave out set_driving_cell, for the timing models")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    lines = args.sdc.read_text().splitlines()
    arrivals = read_arrivals(args.arrivals)

    sources = [at for at, line in enumerate(lines) if SOURCE.match(line)]
    if len(sources) != 1:
        fail(f"{args.sdc}: expected one line that sources the helper, found {len(sources)}")
    asked = [at for at, line in enumerate(lines) if ARRIVAL.match(line)]
    if not asked:
        fail(f"{args.sdc}: no line sets a mean clock arrival")
    clocks = [ARRIVAL.match(lines[at])[3] for at in asked]
    if unknown := sorted(set(clocks) - arrivals.keys()):
        fail(f"{args.sdc}: no measured arrival for {' '.join(unknown)}")
    if unused := sorted(arrivals.keys() - set(clocks)):
        fail(f"{args.sdc}: no line asks for the arrival of {' '.join(unused)}")

    # the helper's source line, and its scene default, which only the helper reads
    dropped = set(sources)
    dropped.update(at + 1 for at in sources if at + 1 < len(lines) and not lines[at + 1].strip())
    section = asked[0]
    for at, line in enumerate(lines):
        if SCENE_START.match(line):
            end = next((later for later in range(at + 1, len(lines)) if BLOCK_END.match(lines[later])), None)
            if end is None:
                fail(f"{args.sdc}:{at + 1}: the sdc_scene block does not close")
            dropped.update(range(at, end + 1))
            section = min(section, at)

    if args.no_driving_cells:
        dropped.update(at for at, line in enumerate(lines) if DRIVING_CELL.match(line))

    # The comment above the arrivals speaks of the helper, so it is written afresh.
    note = comment_start(lines, section)
    dropped.update(range(note, section))

    out = [f"# Tideway-HOG constraints, mode {args.mode} at {args.corner}, written by scripts/handoff_sdc.py from {args.sdc}",
           ""]
    for at, line in enumerate(lines):
        if at == note:
            out += ["# mean clock arrival",
                    f"# Mean clock arrival at the registers of the routed layout at {args.corner}, from its own extraction,",
                    "# in ns. An input's delay adds it and an output's delay subtracts it. The trees are built, so the",
                    "# clocks are propagated."]
        if at in dropped:
            continue
        match = ARRIVAL.match(line)
        if match:
            out.append(f"{match[1]}set {match[2]} {arrivals[match[3]]:.6f}")
            if at == asked[-1]:
                out.append(f"{match[1]}set_propagated_clock [all_clocks]")
            continue
        out.append(line)

    for line in out:
        if not line.lstrip().startswith("#") and (HELPER_WORDS.search(line) or SOURCE.match(line)):
            fail(f"{args.sdc}: the helper is still named after the replacement: '{line.strip()}'")

    args.out.write_text("\n".join(out) + "\n")
    print(f"{args.out}: " + ", ".join(f"{clock} arrives at {arrivals[clock]:.4f} ns" for clock in dict.fromkeys(clocks)))


if __name__ == "__main__":
    main()
