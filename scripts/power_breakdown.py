#!/usr/bin/env python3
import argparse
import csv
import collections
import json
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
REPAIR = re.compile(r"^(rebuffer|load_slew|hold|wire|split|input|output|max_length|ANTENNA)")
PHYSICAL = re.compile(r"^(FILLER|TAP_|DECAP|PHY_)")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*)$")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
ENABLE_FLOP = re.compile(r"\$_S?DFF(C?E)_")
MHZ = 100.0


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    return name.strip().lstrip("\\").replace("\\", "").strip()


def read_netlist(path):
    cells = {}
    pins = {}
    text = path.read_text()
    for statement in re.split(r";\s*\n", text):
        statement = statement.replace("\n", " ")
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, rest = match.groups()
        name = clean(name)
        cells[name] = cell.replace("sky130_fd_sc_hd__", "")
        pins[name] = {pin: clean(net) for pin, net in CONNECTION.findall(rest) if net.strip()}
    if not cells:
        fail(f"{path}: no cell instance found")
    return cells, pins


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity line found")
    return activity


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if parts[0] in ("u_slot_a", "u_slot_b") and parts[1].startswith("u_bank"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off power table down by unit and kind.")
    parser.add_argument("--instances", required=True, type=Path, help="the power check's instance table")
    parser.add_argument("--activity", required=True, type=Path, help="the power check's pin activity")
    parser.add_argument("--netlist", required=True, type=Path, help="the final netlist")
    parser.add_argument("--report", required=True, type=Path, help="the sign-off report, for its total")
    parser.add_argument("--macro-mw", type=float, default=5.0, help="the allowance added to each macro")
    parser.add_argument("--group-mw", type=float, default=0.2, help="list register groups above this power")
    parser.add_argument("--duty", action="append", default=[], help="a pin pattern whose share of high cycles is listed")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        total_mw = float(json.loads(args.report.read_text())["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{args.report}: no power figure ({error})")

    cells, pins = read_netlist(args.netlist)
    activity = read_activity(args.activity)

    power = {}
    with args.instances.open() as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = tuple(float(row[k]) * 1e3 for k in ("internal_w", "switching_w", "leakage_w"))
    missing = [name for name in cells if name not in power and not PHYSICAL.match(name)]
    if missing:
        fail(f"{len(missing)} netlist instances have no power, first {missing[:3]}")

    # nets: driver and loads
    driver = {}
    loads = collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or pin.startswith("dout"):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # clock network: from the clock ports through buffers, inverters and gates to the sinks
    clock_cells = set()
    frontier = ["clk", "ring_clk"]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, ()):
            cell = cells[name]
            through = (pin == "A" and re.match(r"(clk)?(buf|inv)", cell)) or (pin == "CLK" and "dlclkp" in cell)
            if not through:
                continue
            clock_cells.add(name)
            for out_pin, out_net in pins[name].items():
                if out_pin in OUTPUT_PINS and out_net not in seen:
                    seen.add(out_net)
                    frontier.append(out_net)
    clock_nets = seen

    # attribution of cells without a unit name to the unit that they feed
    owner = {}
    for name in cells:
        if name in clock_cells:
            owner[name] = "clock network"
        elif PHYSICAL.match(name):
            owner[name] = "physical"
        else:
            owner[name] = unit_of(name)
    unresolved = [name for name, unit in owner.items() if unit is None]
    for name in unresolved:
        found = collections.Counter()
        frontier = [name]
        visited = {name}
        for _ in range(40):
            next_frontier = []
            for current in frontier:
                for pin, net in pins[current].items():
                    if pin not in OUTPUT_PINS:
                        continue
                    for load, _pin in loads.get(net, ()):
                        unit = unit_of(load)
                        if unit:
                            found[unit] += 1
                        elif load not in visited:
                            visited.add(load)
                            next_frontier.append(load)
            if found or not next_frontier:
                break
            frontier = next_frontier
        if not found:
            # a cell that feeds only ports takes the unit that drives it
            for pin, net in pins[name].items():
                if pin not in OUTPUT_PINS and net in driver:
                    unit = unit_of(driver[net][0])
                    if unit:
                        found[unit] += 1
        owner[name] = found.most_common(1)[0][0] if found else "ports"

    # kinds
    def kind(name):
        cell = cells[name]
        if name in clock_cells:
            return "clock"
        if cell.startswith("sky130_sram"):
            return "macro"
        if PHYSICAL.match(name):
            return "physical"
        if re.match(r"s?dfxtp|dfrtp|dfxbp", cell):
            return "register"
        if REPAIR.match(name):
            return "repair"
        return "logic"

    kinds = ["register", "logic", "repair", "clock", "macro", "physical"]
    table = collections.defaultdict(lambda: collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0]))
    for name in cells:
        if name not in power:
            continue
        entry = table[owner[name]][kind(name)]
        for index in range(3):
            entry[index] += power[name][index]
        entry[3] += 1

    # registers: enable, gated, load share of each enable group
    registers = collections.defaultdict(lambda: collections.Counter())
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell in cells.items():
        if kind(name) != "register":
            continue
        unit = owner[name]
        registers[unit]["all"] += 1
        clock_net = pins[name].get("CLK", "")
        gated_by = driver.get(clock_net, ("", ""))[0]
        gated = False
        while gated_by and gated_by in clock_cells:
            if "dlclkp" in cells[gated_by]:
                gated = True
                break
            gated_by = driver.get(pins[gated_by].get("A", ""), ("", ""))[0]
        registers[unit]["gated"] += gated
        toggles = activity.get(f"{name}.Q", (0.0, 0.0))[0] / 2 / (MHZ * 1e6)
        registers[unit]["toggles"] += toggles
        registers[unit]["enable"] += bool(ENABLE_FLOP.search(name))
        group_name = re.sub(r"\$_.*$", "", name)
        group_name = re.sub(r"\[\d+\]", "[*]", group_name)
        group = groups[group_name]
        group[0] += 1
        group[1] += sum(power[name])
        group[2] += toggles

    with args.out.open("w") as out:
        def line(text=""):
            print(text, file=out)

        line("# power by unit and kind, mW at tt over the workload")
        line("unit\t" + "\t".join(kinds) + "\ttotal\tcells")
        grand = 0.0
        rows = []
        for unit, by_kind in table.items():
            total = sum(sum(v[:3]) for v in by_kind.values())
            count = sum(v[3] for v in by_kind.values())
            rows.append((total, unit, by_kind, count))
        for total, unit, by_kind, count in sorted(rows, reverse=True):
            grand += total
            line(unit + "\t" + "\t".join(f"{sum(by_kind[k][:3]):.2f}" for k in kinds) + f"\t{total:.2f}\t{count}")
        macros = sum(1 for cell in cells.values() if cell.startswith("sky130_sram"))
        allowance = macros * args.macro_mw
        line(f"macro allowance\t\t\t\t\t{allowance:.2f}\t\t{allowance:.2f}\t{macros}")
        grand += allowance
        line(f"sum\t\t\t\t\t\t\t{grand:.2f}")
        line(f"sign-off\t\t\t\t\t\t\t{total_mw:.2f}")
        line()
        line("# power by kind of energy, mW")
        line("kind\tinternal\tswitching\tleakage")
        for k in kinds:
            parts = [sum(table[u][k][i] for u in table) for i in range(3)]
            line(k + "\t" + "\t".join(f"{p:.2f}" for p in parts))
        line()
        line("# registers by unit")
        line("unit\tregisters\tenable\tgated\tmean Q toggles per cycle")
        for unit in sorted(registers):
            count = registers[unit]
            mean = count["toggles"] / count["all"] if count["all"] else 0.0
            line(f"{unit}\t{count['all']}\t{count['enable']}\t{count['gated']}\t{mean:.3f}")
        line()
        line(f"# register groups over {args.group_mw} mW: flops, mW and mean Q toggles per cycle")
        line("register\tflops\tpower\ttoggles")
        for group_name, (count, group_power, toggles) in sorted(groups.items(), key=lambda item: -item[1][1]):
            if group_power >= args.group_mw:
                line(f"{group_name}\t{count}\t{group_power:.2f}\t{toggles / count:.3f}")
        line()
        line("# share of cycles in which a signal is high")
        line("pin\tshare\ttoggles per cycle")
        for pattern in args.duty:
            matched = sorted(pin for pin in activity if re.fullmatch(pattern, pin))
            if not matched:
                fail(f"no pin matches {pattern}")
            for pin in matched:
                rate, duty = activity[pin]
                line(f"{pin}\t{duty:.3f}\t{rate / 2 / (MHZ * 1e6):.3f}")
        line()
        line(f"clock nets {len(clock_nets)}, clock cells {len(clock_cells)}, attributed by fan-out {len(unresolved)}")

    difference = abs(grand - total_mw) / total_mw
    print(f"power breakdown: {grand:.2f} mW against sign-off's {total_mw:.2f} mW ({difference * 100:.2f}%), written to {args.out}")
    if difference > 0.05:
        fail("the breakdown's sum differs from sign-off's total by more than 5%")


if __name__ == "__main__":
    main()
