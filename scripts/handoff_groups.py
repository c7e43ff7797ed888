#!/usr/bin/env python3
"""Worst difference between the hand-off models' port slacks and the block's own, by port group."""
import argparse
import re
import sys

GROUPS = [
    ("pixel inputs", r"pix_(tdata\[\d+\]|tvalid|tuser|tlast)"),
    ("``pix_tready``", r"pix_tready"),
    ("histogram outputs", r"hist_(tdata\[\d+\]|tuser\[\d+\]|tlast|tvalid)"),
    ("``hist_tready``", r"hist_tready"),
    ("ring inputs", r"ring_in_(valid|data\[\d+\])"),
    ("ring outputs", r"ring_out_(valid|data\[\d+\])"),
    ("scan 0 to 6, inputs", r"scan_in\[[0-6]\]"),
    ("scan 0 to 6, outputs", r"scan_out\[[0-6]\]"),
    ("``scan_in[7]``", r"scan_in\[7\]"),
    ("``scan_out[7]``", r"scan_out\[7\]"),
    ("``rst_n``", r"rst_n"),
    ("``ring_rst_n``", r"ring_rst_n"),
]
UNGROUPED = {"scan_en"}


# make check-handoff's port tables: 'port direction setup hold' in ns, 'none' where untimed
def read_ports(path):
    ports = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: expected 'port direction setup hold': {line.strip()}")
            ports[fields[0]] = [None if value == "none" else float(value) for value in fields[2:]]
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corner", action="append", required=True, metavar="LABEL=BLOCK,MODEL",
                        help="a corner's label and its two port tables")
    args = parser.parse_args()

    columns = []
    for entry in args.corner:
        label, paths = entry.split("=", 1)
        block_path, model_path = paths.split(",")
        block, model = read_ports(block_path), read_ports(model_path)
        if set(block) != set(model):
            sys.exit(f"{label}: the port tables differ in their ports: {sorted(set(block) ^ set(model))}")
        worst = {}
        for port in block:
            group = next((name for name, pattern in GROUPS if re.fullmatch(pattern, port)), None)
            if group is None:
                if port in UNGROUPED:
                    continue
                sys.exit(f"{label}: port {port} is in no group")
            for check in (0, 1):
                ours, theirs = block[port][check], model[port][check]
                if (ours is None) != (theirs is None):
                    sys.exit(f"{label}: {port} is timed on one side only")
                if ours is None:
                    worst.setdefault((group, check), None)
                    continue
                difference = 1000 * (theirs - ours)
                previous = worst.get((group, check))
                if previous is None or abs(difference) > abs(previous):
                    worst[(group, check)] = difference
        columns.append((label, worst))

    headers = ["Ports"] + [f"{label} {check}" for label, _ in columns for check in ("setup", "hold")]
    rows = []
    for name, _ in GROUPS:
        row = [name]
        for _, worst in columns:
            for check in (0, 1):
                if (name, check) not in worst:
                    sys.exit(f"group {name} has no port")
                value = worst[(name, check)]
                row.append("untimed" if value is None else f"{value:+.1f}")
        rows.append(row)
    widths = [max(len(row[index]) for row in rows + [headers]) for index in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(headers, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
