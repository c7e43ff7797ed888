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


def top_module(path):
    """The name and port declarations of the top module, which is the last one in the file."""
    text = path.read_text()
    modules = list(re.finditer(r"^\s*module\s+\\?(\S+?)\s*\(", text, re.M))
    if not modules:
        give_up(f"{path}: no module")
    body = text[modules[-1].end():]
    declarations = PORT.findall(body[:body.find("endmodule")])
    if not declarations:
        give_up(f"{path}: module {modules[-1][1]} declares no port")
    return modules[-1][1], declarations


def netlist_ports(path):
    """{bit name: direction} of the top module."""
    top, declarations = top_module(path)
    ports = {}
    for direction, high, low, name in declarations:
        if high:
            step = 1 if int(low) >= int(high) else -1
            for bit in range(int(high), int(low) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return top, ports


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


def write_wrapper(args):
    """A chip top that holds one instance of the block, with the block's ports as its own."""
    top, declarations = top_module(args.netlist)
    names = [name for _, _, _, name in declarations]
    lines = [f"// Chip top for timing the model of {top}, written by scripts/check_handoff.py from {args.netlist}",
             f"module {top}_chip ({', '.join(names)});"]
    lines += [f"  {direction} {f'[{high}:{low}] ' if high else ''}{name};" for direction, high, low, name in declarations]
    lines += [f"  {top} {args.instance} ({', '.join(f'.{name}({name})' for name in names)});", "endmodule"]
    args.out.write_text("\n".join(lines) + "\n")
    print(f"{args.out}: {top}_chip with {len(names)} ports and one {top}")


CHIP_DROPPED = {"set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"}


def write_chip_constraints(args):
    """The hand-off constraints less the block's derates and exceptions, which the model and its boundary constraints carry."""
    lines = args.sdc.read_text().splitlines()
    statements = []
    at = 0
    while at < len(lines):
        depth = lines[at].count("{") - lines[at].count("}")
        end = at
        while depth > 0:
            end += 1
            if end == len(lines):
                give_up(f"{args.sdc}:{at + 1}: the block opened here does not close")
            depth += lines[end].count("{") - lines[end].count("}")
        statements.append((at, end))
        at = end + 1

    def commands(start, end):
        words = [lines[line].split()[0] for line in range(start, end + 1)
                 if lines[line].strip() and not lines[line].lstrip().startswith("#")]
        return [word for word in words if word not in ("foreach", "}")]

    dropped = set()
    for start, end in statements:
        found = commands(start, end)
        if found and set(found) <= CHIP_DROPPED:
            dropped.update(range(start, end + 1))
            above = start
            while above > 0 and lines[above - 1].lstrip().startswith("#"):
                above -= 1
            dropped.update(range(above, start))
    kept = [line for number, line in enumerate(lines) if number not in dropped]
    if not kept or not kept[0].startswith("#"):
        give_up(f"{args.sdc}: no title line")

    out = [f"# Chip constraints for timing the model, written by scripts/check_handoff.py from {args.sdc}"]
    for line in kept[1:]:
        if line.strip() or out[-1].strip():
            out.append(line)
    left = [line.split()[0] for line in out if line.strip() and line.split()[0] in CHIP_DROPPED]
    if left:
        give_up(f"{args.sdc}: {' '.join(sorted(set(left)))} left inside a block that also holds other commands")
    args.out.write_text("\n".join(out).rstrip() + "\n")
    print(f"{args.out}: {len(dropped)} lines of derates and exceptions left out")


def read_ports(path):
    """{port: (direction, setup slack, hold slack)} in ns, None where the timer found no path."""
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            give_up(f"{path}:{number}: expected a port, its direction and two slacks, found '{line}'")
        try:
            slacks = tuple(None if field == "none" else float(field) for field in fields[2:])
        except ValueError:
            give_up(f"{path}:{number}: unreadable slack in '{line}'")
        if fields[0] in figures:
            give_up(f"{path}:{number}: {fields[0]} listed twice")
        figures[fields[0]] = (fields[1],) + slacks
    return figures


def figure(slack):
    return "no path" if slack is None else f"{slack:.4f} ns"


def check_ports(args, verdict):
    _, ports = netlist_ports(args.netlist)
    expected = {name: direction for name, direction in ports.items() if name not in args.clock}
    untimed = set()
    for entry in args.untimed:
        kind, _, port = entry.partition(":")
        if kind not in ("setup", "hold") or port not in expected:
            give_up(f"--untimed wants setup:PORT or hold:PORT of a netlist port, got '{entry}'")
        untimed.add((kind, port))

    for corner, block_path, model_path in args.corner:
        try:
            sides = {"block": read_ports(Path(block_path)), "model": read_ports(Path(model_path))}
        except OSError as error:
            give_up(str(error))
        for side, figures in sides.items():
            missing = expected.keys() - figures.keys()
            extra = figures.keys() - expected.keys()
            turned = [name for name in expected.keys() & figures.keys() if figures[name][0] != expected[name]]
            verdict(f"ports/{args.mode}/{corner}/{side}", not missing and not extra and not turned,
                    f"{len(expected) - len(missing)} of {len(expected)} ports"
                    + (f", missing {listed(missing)}" if missing else "")
                    + (f", not in the netlist {listed(extra)}" if extra else "")
                    + (f", direction differs at {listed(turned)}" if turned else ""))

        common = sorted(expected.keys() & sides["block"].keys() & sides["model"].keys())
        for column, kind in ((1, "setup"), (2, "hold")):
            worst = None
            failed = 0
            for port in common:
                block, model = sides["block"][port][column], sides["model"][port][column]
                name = f"{kind}/{args.mode}/{corner}/{port}"
                if (kind, port) in untimed:
                    if block is not None or model is not None:
                        failed += 1
                        verdict(name, False, f"held untimed, but the block gives {figure(block)} and the model {figure(model)}")
                    continue
                if block is None or model is None:
                    failed += 1
                    blind = [side for side, slack in (("block", block), ("model", model)) if slack is None]
                    verdict(name, False, f"the {' and the '.join(blind)} found no path")
                    continue
                gap = model - block
                if abs(gap) > args.tolerance:
                    failed += 1
                    verdict(name, False, f"the model gives {model:.4f} ns, the block {block:.4f} ns, {gap * 1000:+.1f} ps")
                if worst is None or abs(gap) > abs(worst[0]):
                    worst = (gap, port)
            timed = len(common) - sum(1 for port in common if (kind, port) in untimed)
            verdict(f"{kind}/{args.mode}/{corner}", not failed and worst is not None,
                    f"{timed - failed} of {timed} ports within {args.tolerance * 1000:.0f} ps of the block"
                    + (f", worst {worst[0] * 1000:+.1f} ps at {worst[1]}" if worst else ""))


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

    wrapper = commands.add_parser("wrapper", help="write a chip top around one instance of the block")
    wrapper.add_argument("--netlist", required=True, type=Path)
    wrapper.add_argument("--instance", default="u_block")
    wrapper.add_argument("--out", required=True, type=Path)

    chip_sdc = commands.add_parser("chip-sdc", help="write the hand-off constraints without the block's derates and exceptions")
    chip_sdc.add_argument("--sdc", required=True, type=Path)
    chip_sdc.add_argument("--out", required=True, type=Path)

    ports = commands.add_parser("ports", help="every port's setup and hold slack in the model against the block's")
    ports.add_argument("--netlist", required=True, type=Path)
    ports.add_argument("--mode", required=True)
    ports.add_argument("--tolerance", required=True, type=float, help="in ns")
    ports.add_argument("--clock", action="append", default=[], help="a clock port, which is not a data port")
    ports.add_argument("--untimed", action="append", default=[], help="setup:PORT or hold:PORT, a check that neither side makes")
    ports.add_argument("--corner", action="append", nargs=3, required=True, metavar=("CORNER", "BLOCK", "MODEL"),
                       help="the corner and the port slacks of the block and of the model, as the timing scripts write them")

    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args)
        return
    if args.command == "chip-sdc":
        write_chip_constraints(args)
        return
    verdict = Verdicts()
    if args.command == "liberty":
        check_liberty(args, verdict)
    elif args.command == "ports":
        check_ports(args, verdict)
    else:
        check_timing(args, verdict)
    print(f"hand-off {args.command} check: {verdict.passed} passed, {verdict.failed} failed")
    sys.exit(1 if verdict.failed else 0)


if __name__ == "__main__":
    main()
