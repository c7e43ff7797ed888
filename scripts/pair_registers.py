#!/usr/bin/env python3
"""Give each register that a change built from a spare cell its synthesized name, in a copy of a netlist
for a proof that pairs registers by name. The layout itself keeps the spare's name."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pairs", required=True, help="lines of 'LAYOUT_INSTANCE RTL_REGISTER'")
    parser.add_argument("--synth", required=True, help="the synthesized netlist that names the RTL registers")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.synth) as file:
        synth = file.read()
    with open(args.netlist) as file:
        netlist = file.read()
    pairs = [line.split() for line in open(args.pairs) if line.strip()]
    if not pairs or any(len(pair) != 2 for pair in pairs):
        sys.exit(f"pair registers: {args.pairs} must hold lines of two names")

    for instance, register in pairs:
        # a synthesized register is '\NAME$SUFFIX ' after its cell
        found = re.findall(rf"^\s*\S+\s+(\\{re.escape(register)}\$\S+)\s+\(", synth, re.MULTILINE)
        if len(found) != 1:
            sys.exit(f"pair registers: {len(found)} registers of {register} in {args.synth}, not 1")
        pattern = rf"^(\s*\S+\s+){re.escape(instance)}(\s+\()"
        netlist, count = re.subn(pattern, lambda match: f"{match[1]}{found[0]} {match[2]}", netlist, flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"pair registers: {count} instances {instance} in {args.netlist}, not 1")
        print(f"pair registers: {instance} takes the name {found[0]}")

    with open(args.out, "w") as file:
        file.write(netlist)


if __name__ == "__main__":
    main()
