#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INVERTER = "sky130_fd_sc_hd__inv_1"
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
NET = rf"{IDENTIFIER}\s*(?:\[\s*\d+\s*\])?"


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with an inverter between one register's D net and its D pin.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--register", required=True, help="register name as in the RTL, such as u_ring.control_enable")
    args = parser.parse_args()

    register = args.register.strip()
    if not register:
        sys.exit("error: no register name given")

    text = args.netlist.read_text()
    header = re.search(rf"^\s*module\s+{re.escape(args.top)}\s*\(.*?\)\s*;", text, re.M | re.S)
    if not header:
        sys.exit(f"error: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit(f"error: module {args.top} in {args.netlist} has no endmodule")

    # instances of the register
    # Synthesis keeps the RTL name and appends the kind of flop after '$' (u_ring.control_enable$_SDFFE_PP0P_).
    instance_pattern = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({IDENTIFIER})\s*\((.*?)\)\s*;", re.M | re.S)
    found = []
    for instance in instance_pattern.finditer(text, header.end(), end):
        name = unescape(instance[2])
        if name == register or name.startswith(register + "$"):
            found.append(instance)
    if not found:
        sys.exit(f"error: no instance of register {register} in module {args.top} of {args.netlist}")
    if len(found) > 1:
        names = ", ".join(unescape(instance[2]) for instance in found)
        sys.exit(f"error: register {register} matches {len(found)} instances: {names}")
    instance = found[0]
    cell, instance_name = instance[1], unescape(instance[2])

    # D pin and its net
    pins = list(re.finditer(rf"\.D\s*\(\s*({NET})\s*\)", instance[3]))
    if len(pins) != 1:
        sys.exit(f"error: instance {instance_name} ({cell}) of register {register} has {len(pins)} D pins, not one")
    pin = pins[0]
    data_net = pin[1].strip()

    # fresh names
    wire = "invert_register_d_net"
    inverter = "invert_register_d"
    for name in (wire, inverter):
        if re.search(rf"(?<![\w$\\]){name}(?![\w$])", text):
            sys.exit(f"error: {name} is already a name in {args.netlist}")

    # inverter between the D net and the D pin
    connections = instance[3][:pin.start()] + f".D({wire})" + instance[3][pin.end():]
    start, stop = instance.span(3)
    faulted = (
        text[:header.end()]
        + f"\n wire {wire};\n"
        + text[header.end():start]
        + connections
        + text[stop:end]
        + f" {INVERTER} {inverter} (.A({data_net} ),\n    .Y({wire}));\n"
        + text[end:]
    )
    args.copy.write_text(faulted)
    print(f"register {register}: instance {instance_name} ({cell}), D net {unescape(data_net)} now reaches D through {INVERTER} {inverter}")


if __name__ == "__main__":
    main()
