#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from restrict_cells import parse_liberty

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?([\w$]+)\s*;", re.M)
SLACK = re.compile(r"^\s*(-?[0-9.]+(?:[eE][-+]?\d+)?)\s*ns\b")


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def __call__(self, name, ok, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def give_up(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def netlist_ports(path):
    """{bit name: direction} of the top module, which is the last one in the file."""
    text = path.read_text()
    modules = list(re.finditer(r"^\s*module\s+\\?(\S+?)\s*\(", text, re.M))
    if not modules:
        give_up(f"{path}: no module")
    top = modules[-1]
    body = text[top.end():]
    body = body[:body.find("endmodule")]
    ports = {}
    for direction, high, low, name in PORT.findall(body):
        if high:
            step = 1 if int(low) >= int(high) else -1
            for bit in range(int(high), int(low) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        give_up(f"{path}: module {top[1]} declares no port")
    return top[1], ports


def liberty_pins(library, cell_name):
    """{bit name: (direction, attributes, related clocks)} of one cell, with buses taken bit by bit."""
    cells = [cell for cell in library.all("cell") if cell.name == cell_name]
    if len(cells) != 1:
        raise ValueError(f"expected one cell {cell_name}, found {len(cells)}")
    widths = {}
    for kind in library.all("type"):
        low, high = sorted(int(kind.attributes.get(key, 0)) for key in ("bit_from", "bit_to"))
        widths[kind.name] = range(low, high + 1)

    def related(group):
        return {timing.attributes.get("related_pin", "").strip('"') for timing in group.all("timing")}

    pins = {}
    for pin in cells[0].all("pin"):
        pins[pin.name] = (pin.attributes.get("direction"), pin.attributes, related(pin))
    for bus in cells[0].all("bus"):
        bits = bus.all("pin")
        if bits:
            for pin in bits:
                attributes = {**bus.attributes, **pin.attributes}
                pins[pin.name] = (attributes.get("direction"), attributes, related(pin) | related(bus))
        else:
            bus_type = bus.attributes.get("bus_type", "").strip('"')
            if bus_type not in widths:
                raise ValueError(f"bus {bus.name} has no type")
            for bit in widths[bus_type]:
                pins[f"{bus.name}[{bit}]"] = (bus.attributes.get("direction"), bus.attributes, related(bus))
    return pins


def listed(names, most=6):
    names = sorted(names)
    return " ".join(names[:most]) + (f" and {len(names) - most} more" if len(names) > most else "")


def check_liberty(args, verdict):
    top, ports = netlist_ports(args.netlist)
    for path in args.models:
        try:
            pins = liberty_pins(parse_liberty(path.read_text()), top)
        except (OSError, ValueError) as error:
            give_up(f"{path}: {error}")

        missing = ports.keys() - pins.keys()
        extra = pins.keys() - ports.keys()
        verdict("ports", not missing and not extra,
                f"{path}: {len(ports) - len(missing)} of {len(ports)} ports"
                + (f", missing {listed(missing)}" if missing else "") + (f", not in the netlist {listed(extra)}" if extra else ""))

        common = sorted(ports.keys() & pins.keys())
        turned = [name for name in common if pins[name][0] != ports[name]]
        verdict("directions", not turned, f"{path}: " + (f"differ at {listed(turned)}" if turned else "as in the netlist"))

        def capacitance(name):
            try:
                return float(pins[name][1].get("capacitance", "0"))
            except ValueError:
                return 0.0

        bare = [name for name in common if ports[name] == "input" and capacitance(name) <= 0]
        verdict("capacitance", not bare, f"{path}: " + (f"no pin capacitance at {listed(bare)}" if bare else "every input has one"))

        clocks = [name for name in args.clock if name in pins]
        not_clocks = [name for name in clocks if pins[name][1].get("clock") != "true"]
        verdict("clocks", len(clocks) == len(args.clock) and not not_clocks,
                f"{path}: " + (f"not marked as clocks: {listed(set(args.clock) - set(clocks) | set(not_clocks))}"
                               if len(clocks) != len(args.clock) or not_clocks else " ".join(args.clock)))

        timed = [name for name in common if name not in args.clock and name not in args.untimed]
        unarced = [name for name in timed if not pins[name][2] & set(args.clock)]
        verdict("arcs", not unarced,
                f"{path}: " + (f"no arc against {' or '.join(args.clock)} at {listed(unarced)}" if unarced
                               else f"{len(timed)} ports timed against {' or '.join(args.clock)}"))


def sign_off_figures(report, mode):
    """{(kind, corner): slack in ns} from the sign-off report's slack items of one mode."""
    try:
        items = json.loads(report.read_text())["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        give_up(f"{report}: no slack items ({error})")
    figures = {}
    for item in items:
        parts = str(item.get("name", "")).split("/")
        if len(parts) != 3 or parts[0] not in ("setup", "hold") or parts[1] != mode:
            continue
        match = SLACK.match(str(item.get("text", "")))
        if not match:
            give_up(f"{report}: unreadable figure in {item.get('name')}: '{item.get('text')}'")
        figures[(parts[0], parts[2])] = float(match[1])
    return figures


def measured(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 2 or fields[0] not in ("setup", "hold"):
            give_up(f"{path}:{number}: unexpected line '{line}'")
        try:
            figures[fields[0]] = float(fields[1])
        except ValueError:
            give_up(f"{path}:{number}: unreadable slack '{fields[1]}'")
    return figures


def check_timing(args, verdict):
    signed = sign_off_figures(args.report, args.mode)
    for entry in args.result:
        corner, _, path = entry.partition("=")
        if not path:
            give_up(f"--result wants CORNER=FILE, got '{entry}'")
        try:
            found = measured(Path(path))
        except OSError as error:
            give_up(f"{path}: {error}")
        for kind in ("setup", "hold"):
            name = f"{kind}/{args.mode}/{corner}"
            if kind not in found:
                give_up(f"{path}: no {kind} slack")
            if (kind, corner) not in signed:
                verdict(name, False, f"the hand-off views give {found[kind]:.4f} ns, and {args.report} has no such item")
                continue
            gap = found[kind] - signed[(kind, corner)]
            verdict(name, abs(gap) <= args.tolerance,
                    f"the hand-off views give {found[kind]:.4f} ns, sign-off {signed[(kind, corner)]:.4f} ns, "
                    f"{gap * 1000:+.1f} ps (at most {args.tolerance * 1000:.0f} ps apart)")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off timing models and timing against the netlist and sign-off.")
    commands = parser.add_subparsers(dest="command", required=True)

    liberty = commands.add_parser("liberty", help="every netlist port in each model, with its capacitance and arcs")
    liberty.add_argument("--netlist", required=True, type=Path)
    liberty.add_argument("--clock", action="append", required=True, help="a clock port, which the other ports are timed against")
    liberty.add_argument("--untimed", action="append", default=[], help="a port that the mode holds constant")
    liberty.add_argument("models", nargs="+", type=Path)

    timing = commands.add_parser("timing", help="the views' setup and hold WNS against the sign-off report's")
    timing.add_argument("--report", required=True, type=Path)
    timing.add_argument("--mode", required=True)
    timing.add_argument("--tolerance", required=True, type=float, help="in ns")
    timing.add_argument("--result", action="append", required=True, help="CORNER=FILE, as the timing script writes it")

    args = parser.parse_args()
    verdict = Verdicts()
    if args.command == "liberty":
        check_liberty(args, verdict)
    else:
        check_timing(args, verdict)
    print(f"hand-off {args.command} check: {verdict.passed} passed, {verdict.failed} failed")
    sys.exit(1 if verdict.failed else 0)


if __name__ == "__main__":
    main()
