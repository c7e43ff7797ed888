#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with some outputs of its top module turned into inner wires.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("outputs", nargs="+")
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(rf"^\s*module\s+{re.escape(args.top)}\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        sys.exit(f"error: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    ports = [port.strip() for port in header[1].split(",")]
    for name in args.outputs:
        if name not in ports:
            sys.exit(f"error: {name} is no port of {args.top}")
        ports.remove(name)
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(name)}\s*;", rf"\1wire\2{name};", body, flags=re.M)
        if count != 1:
            sys.exit(f"error: {name} is not declared as an output of {args.top}")
    top = f"module {args.top}({', '.join(ports)});"
    args.copy.write_text(text[:header.start()] + top + body + text[end:])


if __name__ == "__main__":
    main()
