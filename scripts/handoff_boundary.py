#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$")


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def block_derates(path):
    """{early or late: factor} of the constraints' own derate, which must be the same on cells and nets."""
    found = {}
    for line in path.read_text().splitlines():
        match = DERATE.match(line)
        if match:
            found.setdefault(match[1], {})[match[2]] = float(match[3])
    derates = {}
    for side in ("early", "late"):
        factors = found.get(side, {})
        if set(factors) != {"cell", "net"}:
            fail(f"{path}: expected a {side} derate on cells and on nets, found {sorted(factors) or 'none'}")
        if factors["cell"] != factors["net"]:
            fail(f"{path}: the {side} derate is {factors['cell']} on cells and {factors['net']} on nets, "
                 "and one instance derate cannot stand for both")
        derates[side] = factors["cell"]
    return derates


def read_figures(path):
    figures = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        try:
            port, clock, bound, arrival, register = fields
            figures.append((port, clock, float(bound), float(arrival), register))
        except ValueError:
            fail(f"{path}:{number}: expected a port, its clock, bound, clock arrival and register, found '{line}'")
    if not figures:
        fail(f"{path} holds no bounded input")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Write the boundary constraints that go with one corner's timing model.")
    parser.add_argument("--sdc", required=True, type=Path, help="the mode's constraints, which the model was written from")
    parser.add_argument("--figures", required=True, type=Path, help="one line a bounded input, as flow/handoff_boundary.tcl writes it")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--cell", default="tideway_hog")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    derates = block_derates(args.sdc)
    figures = read_figures(args.figures)
    cells = f"{args.cell}_cells"

    lines = [f"# Tideway-HOG boundary constraints for the timing model at {args.corner}, written by "
             f"scripts/handoff_boundary.py from {args.sdc} and the hand-off views' timing",
             "",
             "# block instances",
             f'set {cells} [get_cells -hierarchical -filter "ref_name == {args.cell}" *]',
             f"if {{[llength ${cells}] == 0}} {{",
             f'  error "no instance of {args.cell}"',
             "}",
             "",
             "# delay arcs",
             "# The model's clock-to-output arcs carry no derate, while its setup and hold arcs already hold the",
             "# block's. The derate is therefore set on the block's instances, where it reaches the delay arcs alone.",
             f"set_timing_derate -early -cell_delay {derates['early']:.2f} ${cells}",
             f"set_timing_derate -late -cell_delay {derates['late']:.2f} ${cells}",
             "",
             "# asynchronous inputs",
             "# The block bounds each of these from its pin to its first register with a path delay that ignores",
             "# clock latency, and checks no hold there. The model's setup arc counts from the clock edge at the",
             "# block's clock pin, so it takes off the clock's arrival at that register, and the model has no hold",
             "# arc. Each pin is therefore bounded by the block's figure less that arrival, measured on the routed",
             "# layout at this corner."]
    for port, clock, bound, arrival, register in figures:
        lines += [f"# {port}: {bound:.3f} ns, less {arrival:.4f} ns of {clock} to {register}",
                  f"set_max_delay {bound - arrival:.4f} -ignore_clock_latency "
                  f'-to [get_pins -of_objects ${cells} -filter "lib_pin_name == {port}"]']

    args.out.write_text("\n".join(lines) + "\n")
    print(f"{args.out}: derate {derates['early']:.2f} and {derates['late']:.2f}, "
          + ", ".join(f"{port} bounded to {bound - arrival:.4f} ns" for port, _, bound, arrival, _ in figures))


if __name__ == "__main__":
    main()
