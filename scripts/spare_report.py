#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import struct
import sys
import time
import zlib
from pathlib import Path

import numpy as np

UNITS = ("u_pix_in", "u_linebuf", "u_grad", "u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_xbar", "u_ctrl",
         "u_slot_a", "u_slot_b", "u_readout", "u_ring")
SPARE_NAME = re.compile(r"spare_([a-z0-9_]+?)_(\d{2})_([a-z0-9]+)_(\d+)")
NET_NAME = re.compile(r"-\s*(\S+)")
CONNECTION = re.compile(r"\s*\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*([NSEWF]{1,2}))?")
ROTATED = {"E", "W", "FE", "FW"}
PHYSICAL_NAMES = re.compile(r"__(fill|decap|tap)")


class InputError(Exception):
    pass


def read_text(path):
    try:
        data = path.read_bytes()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    return (gzip.decompress(data) if data[:2] == b"\x1f\x8b" else data).decode(errors="replace")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(path, masters):
    text = read_text(path)
    found = 0
    for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"^\s*CLASS\s+(\w+)(?:\s+(\w+))?", body, re.M)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        if not kind or not size:
            raise InputError(f"{path}: macro {name} has no CLASS or SIZE")
        master = {"class": kind[1], "subclass": kind[2] or "", "width": float(size[1]), "height": float(size[2]),
                  "inputs": set(), "outputs": set(), "clocked": False}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin[2])
            use = re.search(r"USE\s+(\w+)", pin[2])
            use = use[1] if use else "SIGNAL"
            if use in ("POWER", "GROUND"):
                continue
            direction = direction[1] if direction else "INOUT"
            if direction == "INPUT":
                master["inputs"].add(pin[1])
            else:
                master["outputs"].add(pin[1])
            if use == "CLOCK":
                master["clocked"] = True
        masters[name] = master
        found += 1
    if not found:
        raise InputError(f"{path} holds no MACRO")


def section(text, keyword, required=True):
    head = re.search(rf"^[ \t]*{keyword}\s+(\d+)\s*;[^\n]*\n", text, re.M)
    if not head:
        if required:
            raise InputError(f"the DEF has no {keyword} section")
        return None, ""
    end = re.compile(rf"^[ \t]*END\s+{keyword}\b", re.M).search(text, head.end())
    if not end:
        raise InputError(f"the DEF's {keyword} section has no end")
    return int(head[1]), text[head.end():end.start()]


def statements(body, keyword):
    parts = body.split(";")
    if parts[-1].strip():
        raise InputError(f"{keyword} ends with an unterminated statement: {parts[-1].strip()[:80]}")
    for part in parts[:-1]:
        part = part.strip()
        if not part.startswith("-"):
            raise InputError(f"cannot read a {keyword} statement: {part[:80]}")
        yield part


def read_def(path):
    text = read_text(path)
    design = {}
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not area:
        raise InputError("the DEF has no UNITS or DIEAREA")
    scale = float(units[1])
    points = np.array(re.findall(r"-?\d+", area[1]), dtype=float).reshape(-1, 2) / scale
    design["die"] = (*points.min(axis=0), *points.max(axis=0))
    design["rows"] = [(float(x) / scale, float(y) / scale, int(count) * int(step_x) / scale)
                      for x, y, count, step_x in re.findall(
                          r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)\s+\d+",
                          text, re.M)]

    announced, body = section(text, "COMPONENTS")
    components = {}
    for statement in statements(body, "COMPONENTS"):
        words = statement.split(None, 3)
        placement = PLACEMENT.search(statement)
        if len(words) < 3 or not placement:
            raise InputError(f"cannot read component: {statement[:100]}")
        if placement[1] == "UNPLACED" or placement[2] is None:
            raise InputError(f"component {words[1]} is not placed")
        components[words[1]] = (words[2], placement[1], float(placement[2]) / scale, float(placement[3]) / scale,
                                placement[4])
    if len(components) != announced:
        raise InputError(f"COMPONENTS announces {announced} components and holds {len(components)} by name")
    design["components"] = components

    # Only nets that name a spare are read pin by pin, which keeps a routed DEF to a few seconds.
    announced, body = section(text, "NETS")
    nets = {}
    seen = 0
    for statement in statements(body, "NETS"):
        seen += 1
        if "spare_" not in statement:
            continue
        head = NET_NAME.match(statement)
        if not head:
            raise InputError(f"cannot read net: {statement[:100]}")
        pins = []
        position = head.end()
        while match := CONNECTION.match(statement, position):
            pins.append((match[1], match[2]))
            position = match.end()
        nets[head[1]] = pins
    if seen != announced:
        raise InputError(f"NETS announces {announced} nets and holds {seen}")
    design["nets"] = nets
    design["net_count"] = seen

    _, scan_body = section(text, "SCANCHAINS", required=False)
    design["scan_spares"] = sorted(set(re.findall(r"\b(spare_\S+)", scan_body)))
    return design


def nearest(points, targets, chunk=8192):
    distance = np.empty(len(points))
    for start in range(0, len(points), chunk):
        block = points[start:start + chunk]
        span = np.abs(block[:, None, 0] - targets[None, :, 0]) + np.abs(block[:, None, 1] - targets[None, :, 1])
        distance[start:start + chunk] = span.min(axis=1)
    return distance


def box_distance(points, boxes, chunk=4096):
    distance = np.empty(len(points))
    for start in range(0, len(points), chunk):
        block = points[start:start + chunk]
        dx = np.maximum(np.maximum(boxes[None, :, 0] - block[:, None, 0], block[:, None, 0] - boxes[None, :, 2]), 0)
        dy = np.maximum(np.maximum(boxes[None, :, 1] - block[:, None, 1], block[:, None, 1] - boxes[None, :, 3]), 0)
        distance[start:start + chunk] = (dx + dy).min(axis=1)
    return distance


class Checks:
    def __init__(self, pending=()):
        self.lines = []
        self.failed = 0
        self.open = 0
        self.pending = set(pending)
        self.listed = set()

    # A check on the open list that fails is reported as open, and one that passes fails, because its row
    # would then stand for a figure that is met.
    def add(self, name, passed, figure):
        row = "spare-" + name.replace(" ", "-")
        if row in self.pending:
            self.listed.add(row)
            if passed:
                self.lines.append(f"FAIL {name}: {figure}, met but listed open as {row}")
                self.failed += 1
            else:
                self.lines.append(f"OPEN {name}: {figure}, listed as {row}")
                self.open += 1
            return
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
        self.failed += not passed


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def listing(items, most=6):
    items = sorted(items)
    shown = ", ".join(items[:most])
    return shown + (f" and {len(items) - most} more" if len(items) > most else "")


def analyse(design, masters, cell_masters, args, checks):
    regions = args.regions
    fix_types = args.types
    limits = {kind: args.distance for kind in fix_types}
    for item in args.type_distance:
        kind, _, value = item.partition("=")
        if kind not in limits or not re.fullmatch(r"\d+(\.\d*)?", value):
            raise InputError(f"cannot read the distance limit {item} (TYPE=UM for a type in the list)")
        limits[kind] = float(value)

    # pins of the nets that name a spare
    pin_net, repeated = {}, []
    for net, pins in design["nets"].items():
        for component, pin in pins:
            key = (unescape(component), pin)
            if key in pin_net:
                repeated.append(f"{key[0]}/{pin}")
            pin_net[key] = unescape(net)

    # With --used-as-logic, a spare whose output is on a net has been taken by a change and counts as logic.
    def used(name, master):
        return args.used_as_logic and any((name, pin) in pin_net for pin in master["outputs"]) \
            and not re.search(rf"_{re.escape(args.tie_type)}_\d+$", name)

    # classify components
    logic_names, logic_xy, spare_cells, register_xy = [], [], {}, []
    used_spares = []
    macros, unknown, kinds = [], [], collections.Counter()
    area = collections.Counter()
    for raw, (master_name, status, x, y, orient) in design["components"].items():
        master = masters.get(master_name)
        if master is None and unescape(raw).startswith("spare_"):
            # a spare outside every LEF fails the masters check, so it is kept with no size or pins
            master = masters[master_name] = {"class": "CORE", "subclass": "", "width": 0.0, "height": 0.0,
                                              "inputs": set(), "outputs": set(), "clocked": False}
        if master is None:
            unknown.append(f"{unescape(raw)} ({master_name})")
            continue
        width, height = master["width"], master["height"]
        if orient in ROTATED:
            width, height = height, width
        box = (x, y, x + width, y + height)
        name = unescape(raw)
        if master["class"] != "CORE":
            kind = "macro"
            macros.append(box)
        elif master["subclass"] in ("SPACER", "WELLTAP") or PHYSICAL_NAMES.search(master_name):
            kind = "physical"
        elif master["subclass"] == "ANTENNACELL":
            kind = "diode"
        elif name.startswith("spare_") and not used(name, master):
            kind = "spare"
            spare_cells[name] = {"raw": raw, "master": master_name, "status": status, "box": box}
        else:
            kind = "logic"
            if name.startswith("spare_"):
                used_spares.append(f"{name} ({master_name.replace('sky130_fd_sc_hd__', '')})")
            logic_names.append(name)
            logic_xy.append((x + width / 2, y + height / 2))
            if master["clocked"]:
                register_xy.append((x + width / 2, y + height / 2))
        kinds[kind] += 1
        area[kind] += master["width"] * master["height"]
    if unknown:
        raise InputError(f"{count(len(unknown), 'component')} with a master in no LEF: {listing(unknown)}")
    if not logic_names:
        raise InputError("the DEF holds no logic cell")
    if not spare_cells:
        raise InputError("the DEF holds no spare cell")

    # islands
    islands = {}
    bad_names = []
    for name, cell in spare_cells.items():
        match = SPARE_NAME.fullmatch(name)
        if not match or match[1] not in regions or match[3] not in fix_types + [args.tie_type]:
            bad_names.append(name)
            continue
        region, number, kind, _ = match.groups()
        cell.update(region=region, number=number, kind=kind)
        island = islands.setdefault(f"spare_{region}_{number}", {"region": region, "cells": [], "kinds": collections.Counter()})
        island["cells"].append(name)
        island["kinds"][kind] += 1
    for island in islands.values():
        boxes = np.array([spare_cells[name]["box"] for name in island["cells"]])
        island["box"] = (*boxes[:, :2].min(axis=0), *boxes[:, 2:].max(axis=0))
        island["complete"] = all(island["kinds"][kind] for kind in fix_types)

    report = []
    standard_area = area["logic"] + area["spare"] + area["diode"]
    report.append(f"islands {len(islands)}, spare cells {len(spare_cells)}")
    report.append(f"spare area {area['spare']:,.1f} um2, {100 * area['spare'] / standard_area:.2f}% of {standard_area:,.1f} um2 "
                  f"of standard cells")
    report.append(f"the standard-cell area counts logic, spare and antenna diode cells ({kinds['diode']} diodes, "
                  f"{area['diode']:,.1f} um2), not fill, tap or decap cells ({kinds['physical']})")
    report.append(f"logic cells {kinds['logic']} (no spare, macro, fill, tap, decap or diode), macros {kinds['macro']}")
    report.append(f"islands holding every type: {sum(island['complete'] for island in islands.values())} of {len(islands)}")
    if args.used_as_logic:
        report.append(f"spares used by a change and counted as logic: {len(used_spares)}")
        report += [f"  {name}" for name in sorted(used_spares)]
    report.append("")

    per_region = collections.Counter()
    cells_per_region = collections.Counter()
    for island in islands.values():
        per_region[island["region"]] += 1
        cells_per_region[island["region"]] += len(island["cells"])
    report.append(f"{'region':<10} {'islands':>8} {'cells':>7}")
    for region in regions:
        report.append(f"{region:<10} {per_region[region]:>8} {cells_per_region[region]:>7}")
    report.append("")

    # distances from logic cells to each type
    logic_xy = np.array(logic_xy)
    unit_of = {unit: index for index, unit in enumerate(UNITS)}
    unit_names = list(UNITS) + ["other"]
    units = np.array([unit_of.get(re.split(r"[./]", name, maxsplit=1)[0], len(UNITS)) for name in logic_names])
    worst_by_unit = {}
    distance_checks = []
    report.append(f"{'type':<6} {'cells':>6} {'worst um':>9} {'p95 um':>7} {'limit':>6}  masters / farthest logic cell")
    for kind in fix_types:
        members = [cell for cell in spare_cells.values() if cell.get("kind") == kind]
        if not members:
            distance_checks.append((f"distance {kind}", False, "no spare of this type"))
            report.append(f"{kind:<6} {0:>6} {'-':>9} {'-':>7} {limits[kind]:>6.0f}")
            continue
        centres = np.array([((cell["box"][0] + cell["box"][2]) / 2, (cell["box"][1] + cell["box"][3]) / 2) for cell in members])
        distance = nearest(logic_xy, centres)
        far = int(distance.argmax())
        worst, p95 = float(distance[far]), float(np.percentile(distance, 95))
        by_unit = np.full(len(unit_names), -1.0)
        np.maximum.at(by_unit, units, distance)
        worst_by_unit[kind] = by_unit
        names = ", ".join(f"{master.replace('sky130_fd_sc_hd__', '')} x{count}"
                          for master, count in sorted(collections.Counter(cell["master"] for cell in members).items()))
        report.append(f"{kind:<6} {len(members):>6} {worst:>9.1f} {p95:>7.1f} {limits[kind]:>6.0f}  {names}")
        report.append(f"{'':<39}{logic_names[far]} at ({logic_xy[far][0]:.1f}, {logic_xy[far][1]:.1f})")
        distance_checks.append((f"distance {kind}", worst <= limits[kind],
                                f"worst {worst:.1f} um, 95th percentile {p95:.1f} um, limit {limits[kind]:.0f} um"))
    report.append("")

    # A spare flop that a fix uses takes its clock from the leaf of the nearest register.
    flop_xy = np.array([((cell["box"][0] + cell["box"][2]) / 2, (cell["box"][1] + cell["box"][3]) / 2)
                        for cell in spare_cells.values() if masters[cell["master"]]["clocked"]])
    if len(flop_xy) and register_xy:
        reach = nearest(flop_xy, np.array(register_xy))
        report.append(f"spare flops to the nearest register: worst {reach.max():.1f} um, 95th percentile "
                      f"{np.percentile(reach, 95):.1f} um, {int((reach > 100).sum())} of {len(reach)} beyond 100 um")
        report.append("")

    report.append("worst distance by unit, um")
    shown = [kind for kind in fix_types if kind in worst_by_unit]
    report.append(f"{'unit':<10} {'cells':>6} " + " ".join(f"{kind:>6}" for kind in shown))
    unit_counts = np.bincount(units, minlength=len(unit_names))
    for index, unit in enumerate(unit_names):
        if unit_counts[index]:
            report.append(f"{unit:<10} {unit_counts[index]:>6} " + " ".join(f"{worst_by_unit[kind][index]:>6.0f}" for kind in shown))
    report.append("")

    # area and regions
    share = 100 * area["spare"] / standard_area
    checks.add("area", args.area_min <= share <= args.area_max,
               f"{share:.2f}% of the standard-cell area, limits {args.area_min:g}% to {args.area_max:g}%")
    for check in distance_checks:
        checks.add(*check)
    missing = [region for region in regions if not per_region[region]]
    checks.add("regions", not missing, f"regions without an island: {', '.join(missing)}" if missing
               else f"every one of {len(regions)} regions has an island")
    checks.add("names", not bad_names, f"{count(len(bad_names), 'spare name')} outside spare_<region>_<NN>_<type>_<k> "
               f"with a listed region and type: {listing(bad_names)}"
               if bad_names else f"{len(spare_cells)} spare names read")

    # masters and placement
    bad_masters = []
    for name, cell in spare_cells.items():
        drive = cell["master"].rsplit("_", 1)[-1]
        if cell["master"] not in cell_masters or drive not in args.drives:
            bad_masters.append(f"{name} ({cell['master']})")
    drives = " or ".join(args.drives)
    checks.add("masters", not bad_masters,
               f"{count(len(bad_masters), 'spare')} outside the cell LEF or not at drive {drives}: {listing(bad_masters)}"
               if bad_masters else f"every spare master in the cell LEF at drive {drives}")
    loose = [name for name, cell in spare_cells.items() if cell["status"] != "FIXED"]
    checks.add("fixed", not loose, f"{count(len(loose), 'spare')} not FIXED: {listing(loose)}" if loose else "every spare FIXED")

    # tie-off
    nets_by_name = {unescape(net): pins for net, pins in design["nets"].items()}
    logic_ties = []
    unconnected, misplaced, tie_faults, outputs = [], [], [], []
    for island_name, island in islands.items():
        tie_net = f"{island_name}_lo"
        ties = [name for name in island["cells"] if spare_cells[name]["kind"] == args.tie_type]
        if len(ties) != 1:
            tie_faults.append(f"{island_name} has {len(ties)} tie cells")
        for name in island["cells"]:
            master = masters[spare_cells[name]["master"]]
            if name in ties:
                if pin_net.get((name, args.tie_low)) != tie_net:
                    tie_faults.append(f"{name}/{args.tie_low} is on {pin_net.get((name, args.tie_low), 'no net')}")
                outputs += [f"{name}/{pin}" for pin in master["outputs"] - {args.tie_low} if (name, pin) in pin_net]
                continue
            for pin in sorted(master["inputs"]):
                net = pin_net.get((name, pin))
                if net is None:
                    unconnected.append(f"{name}/{pin}")
                elif net != tie_net:
                    misplaced.append(f"{name}/{pin} on {net}")
            outputs += [f"{name}/{pin}" for pin in master["outputs"] if (name, pin) in pin_net]
        members = set(island["cells"])
        pins = nets_by_name.get(tie_net)
        if pins is None:
            tie_faults.append(f"no net {tie_net}")
            continue
        for component, pin in pins:
            component = unescape(component)
            cell = spare_cells.get(component)
            master = masters[cell["master"]] if cell else None
            if component not in members or not (pin in master["inputs"] or (component in ties and pin == args.tie_low)):
                entry = design["components"].get(component)
                if args.used_as_logic and entry and component not in spare_cells and pin in masters[entry[0]]["inputs"]:
                    logic_ties.append(f"{component}/{pin} on {tie_net}")
                else:
                    tie_faults.append(f"{tie_net} holds {component}/{pin}")
    tie_faults += [f"{pin} is on two nets" for pin in repeated]
    if args.used_as_logic:
        report.append(f"logic inputs tied low by an island's tie cell: {len(logic_ties)}")
        report += [f"  {pin}" for pin in logic_ties]
        report.append("")
    figure = []
    if unconnected:
        figure.append(f"{count(len(unconnected), 'spare input')} on no net: {listing(unconnected)}")
    if misplaced:
        figure.append(f"{count(len(misplaced), 'spare input')} off the island's tie net: {listing(misplaced)}")
    checks.add("tie inputs", not figure, "; ".join(figure) if figure else "every spare input on its island's tie net")
    checks.add("tie nets", not tie_faults, f"{count(len(tie_faults), 'fault')}: {listing(tie_faults)}" if tie_faults
               else f"each of {len(islands)} tie nets driven by its own island's tie cell {args.tie_low} and holding only its island's inputs")
    checks.add("outputs", not outputs, f"{count(len(outputs), 'spare output')} on a net: {listing(outputs)}" if outputs
               else f"no spare output and no {args.tie_high} pin on a net")

    # flops away from chains and clocks
    driven = []
    for net, pins in design["nets"].items():
        flops = [unescape(component) for component, pin in pins
                 if unescape(component) in spare_cells and masters[spare_cells[unescape(component)]["master"]]["clocked"]]
        if not flops:
            continue
        for component, pin in pins:
            name = unescape(component)
            if name in spare_cells:
                continue
            if component == "PIN":
                driven.append(f"{flops[0]} on {unescape(net)} with port {pin}")
                continue
            entry = design["components"].get(component)
            if entry and pin in masters[entry[0]]["outputs"]:
                driven.append(f"{flops[0]} on {unescape(net)} driven by {name}/{pin}")
    driven += [f"{name} in a scan chain" for name in design["scan_spares"]]
    flop_count = sum(masters[cell["master"]]["clocked"] for cell in spare_cells.values())
    checks.add("flop nets", not driven, f"{count(len(driven), 'fault')}: {listing(driven)}" if driven
               else f"no pin of {flop_count} spare flops on a net that a non-spare cell or a port drives, none in a scan chain")

    return report, islands, spare_cells, macros, limits


def write_table(path, run, def_path, islands, spare_cells, regions, types, tie_type):
    position = {region: index for index, region in enumerate(regions)}
    names = sorted(islands, key=lambda name: (position[islands[name]["region"]], name))
    mixes = collections.Counter()
    for name in names:
        mix = collections.Counter()
        for cell in islands[name]["cells"]:
            mix[(spare_cells[cell]["kind"], spare_cells[cell]["master"])] += 1
        islands[name]["mix"] = tuple(sorted(mix.items()))
        mixes[islands[name]["mix"]] += 1
    common_key = mixes.most_common(1)[0][0]
    order = {kind: index for index, kind in enumerate(types + [tie_type])}
    common = tuple(sorted(common_key, key=lambda item: (order.get(item[0][0], len(order)), item[0][0])))
    fixes = ", ".join(f"{kind} ({master.replace('sky130_fd_sc_hd__', '')}) x{number}"
                      for (kind, master), number in common if kind != tie_type)
    tie = next((master.replace("sky130_fd_sc_hd__", "") for (kind, master), _ in common if kind == tie_type), "no tie cell")

    rows = []
    for name in names:
        island = islands[name]
        x0, y0, x1, y1 = island["box"]
        row = [name, island["region"], f"{x0:.2f}", f"{y0:.2f}", f"{x1:.2f}", f"{y1:.2f}", f"{name}_lo"]
        if len(mixes) > 1:
            row.append("" if island["mix"] == common_key else
                       ", ".join(f"{kind} x{number}" for (kind, _), number in island["mix"]))
        rows.append(row)
    header = ["island", "region", "x0 (um)", "y0 (um)", "x1 (um)", "y1 (um)", "tie net"]
    if len(mixes) > 1:
        header.append("own mix")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    lines = [f".. generated by scripts/spare_report.py from the final DEF of {run}, do not edit", ""]
    holders = "Every island holds" if len(mixes) == 1 else f"{mixes[common_key]} of the {len(islands)} islands hold"
    lines.append(f"{holders} {fixes}, and one {tie} whose LO output holds every spare input of the island low "
                 f"on the island's tie net.")
    if len(mixes) > 1:
        lines.append("The islands with another mix list it in the last column.")
    lines += ["", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def write_map(path, design, islands, macros, limit, pixel):
    x_low, y_low, x_high, y_high = design["die"]
    columns, lines = int(np.ceil((x_high - x_low) / pixel)), int(np.ceil((y_high - y_low) / pixel))
    centre_x = x_low + (np.arange(columns) + 0.5) * pixel
    centre_y = y_low + (np.arange(lines) + 0.5) * pixel

    # palette: background, macro, island, beyond the limit, then green to yellow to red
    steps = 64
    green, yellow, red = np.array([0, 160, 60]), np.array([235, 215, 0]), np.array([215, 25, 25])
    palette = [(255, 255, 255), (150, 150, 150), (0, 0, 0), (70, 40, 200)]
    for value in np.linspace(0, 1, steps):
        colour = green + (yellow - green) * 2 * value if value <= 0.5 else yellow + (red - yellow) * (2 * value - 1)
        palette.append(tuple(int(round(channel)) for channel in colour))

    image = np.zeros((lines, columns), dtype=np.uint8)
    rows = sorted(design["rows"], key=lambda row: row[1])
    pitches = np.diff(sorted({row[1] for row in rows}))
    height = float(np.median(pitches)) if len(pitches) else 2.72
    cell_area = np.zeros((lines, columns), dtype=bool) if rows else np.ones((lines, columns), dtype=bool)
    for x, y, width in rows:
        inside_y = (centre_y >= y) & (centre_y < y + height)
        inside_x = (centre_x >= x) & (centre_x < x + width)
        cell_area |= inside_y[:, None] & inside_x[None, :]
    for x0, y0, x1, y1 in macros:
        cell_area &= ~(((centre_y >= y0) & (centre_y < y1))[:, None] & ((centre_x >= x0) & (centre_x < x1))[None, :])

    complete = np.array([island["box"] for island in islands.values() if island["complete"]])
    spots = np.argwhere(cell_area)
    if len(complete):
        points = np.stack([centre_x[spots[:, 1]], centre_y[spots[:, 0]]], axis=1)
        distance = box_distance(points, complete)
        level = np.minimum((distance / limit * (steps - 1)).round().astype(int), steps - 1)
        image[spots[:, 0], spots[:, 1]] = np.where(distance > limit, 3, 4 + level)
    else:
        image[spots[:, 0], spots[:, 1]] = 3

    for x0, y0, x1, y1 in macros:
        rows_in = np.flatnonzero((centre_y >= y0) & (centre_y < y1))
        columns_in = np.flatnonzero((centre_x >= x0) & (centre_x < x1))
        image[np.ix_(rows_in, columns_in)] = 1
    for island in islands.values():
        x0, y0, x1, y1 = island["box"]
        first_column, last_column = int((x0 - x_low) // pixel), int((x1 - x_low) // pixel)
        first_line, last_line = int((y0 - y_low) // pixel), int((y1 - y_low) // pixel)
        image[max(first_line, 0):min(last_line, lines - 1) + 1, max(first_column, 0):min(last_column, columns - 1) + 1] = 2

    image = image[::-1]
    raw = b"".join(b"\x00" + image[line].tobytes() for line in range(lines))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", columns, lines, 8, 3, 0, 0, 0))
                     + chunk(b"PLTE", bytes(value for colour in palette for value in colour))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    return columns, lines


def drop_region(def_path, region, out_path):
    """Write a copy of the DEF without one region's islands and their tie nets."""
    text = read_text(def_path)
    island = re.compile(rf"spare_{re.escape(region)}_\d\d_")
    pieces, position, dropped = [], 0, collections.Counter()
    for keyword in ("COMPONENTS", "NETS"):
        head = re.compile(rf"^[ \t]*{keyword}\s+(\d+)\s*;[^\n]*\n", re.M).search(text, position)
        if not head:
            raise InputError(f"the DEF has no {keyword} section")
        end = re.compile(rf"^[ \t]*END\s+{keyword}\b", re.M).search(text, head.end())
        if not end:
            raise InputError(f"the DEF's {keyword} section has no end")
        parts = text[head.end():end.start()].split(";")
        kept = []
        for part in parts[:-1]:
            words = part.split(None, 2)
            name = unescape(words[1]) if len(words) > 1 else ""
            if island.match(name) and (keyword == "COMPONENTS" or name.endswith("_lo")):
                dropped[keyword] += 1
                continue
            kept.append(part)
        remaining = int(head[1]) - dropped[keyword]
        pieces += [text[position:head.start()], head[0].replace(head[1], str(remaining), 1), ";".join(kept + [parts[-1]])]
        position = end.start()
    pieces.append(text[position:])
    if not dropped["COMPONENTS"]:
        raise InputError(f"the DEF holds no island of region {region}")
    out_path.write_text("".join(pieces))
    return dropped


def main():
    parser = argparse.ArgumentParser(description="Count, measure and check the spare-cell islands of a layout.")
    parser.add_argument("--def", dest="def_path", type=Path, default=Path("build/final/tideway_hog.def"))
    parser.add_argument("--lef", type=Path, action="append", default=[], help="the approved cell LEF")
    parser.add_argument("--macro-lef", type=Path, action="append", default=[], help="a LEF for the macros")
    parser.add_argument("--out", type=Path, help="the report file")
    parser.add_argument("--regions", nargs="+", default=[])
    parser.add_argument("--types", nargs="+", default=[], help="the fix types, tie cell excluded")
    parser.add_argument("--tie-type", default="tie")
    parser.add_argument("--tie-low", default="LO")
    parser.add_argument("--tie-high", default="HI")
    parser.add_argument("--drives", nargs="+", default=["1", "2"])
    parser.add_argument("--area-min", type=float, default=1.0, help="percent")
    parser.add_argument("--area-max", type=float, default=2.0, help="percent")
    parser.add_argument("--distance", type=float, default=250.0, help="um")
    parser.add_argument("--type-distance", action="append", default=[], metavar="TYPE=UM")
    parser.add_argument("--table", type=Path, help="islands table in reStructuredText")
    parser.add_argument("--run", help="the run that made the DEF, for the table's first line")
    parser.add_argument("--map", type=Path, help="distance map in PNG")
    parser.add_argument("--pixel", type=float, default=5.0, help="um per pixel of the map")
    parser.add_argument("--pending", type=Path,
                        help="the list of open items, whose rows spare-CHECK (such as spare-distance-or2) stand open")
    parser.add_argument("--used-as-logic", action="store_true",
                        help="count a spare whose output is on a net as logic, and allow logic inputs on a tie net")
    parser.add_argument("--drop-region", help="write the DEF without this region's islands to --write-def and stop")
    parser.add_argument("--write-def", type=Path)
    args = parser.parse_args()

    if args.drop_region:
        if not args.write_def:
            parser.error("--drop-region needs --write-def")
        try:
            dropped = drop_region(args.def_path, args.drop_region, args.write_def)
        except InputError as error:
            print(f"error: {error}", file=sys.stderr)
            return 2
        print(f"{args.write_def}: {dropped['COMPONENTS']} spare cells and {dropped['NETS']} tie nets of region "
              f"{args.drop_region} removed")
        return 0
    if not args.lef or not args.regions or not args.types:
        parser.error("--lef, --regions and --types are required")
    if args.table and not args.run:
        parser.error("--table needs --run")

    pending = []
    if args.pending:
        try:
            pending = [line.split()[0] for line in args.pending.read_text().splitlines()
                       if line.strip().startswith("spare-")]
        except OSError as error:
            parser.error(f"cannot read the open list: {error}")
    started = time.monotonic()
    checks = Checks(pending)
    lines = [f"spare cells of {args.def_path}"]
    try:
        masters, cell_masters = {}, {}
        for path in args.lef:
            read_lef(path, cell_masters)
        masters.update(cell_masters)
        for path in args.macro_lef:
            read_lef(path, masters)
        design = read_def(args.def_path)
        lines.append(f"{len(design['components'])} components, {design['net_count']} nets, "
                     f"read in {time.monotonic() - started:.1f} s")
        lines.append("")
        report, islands, spare_cells, macros, limits = analyse(design, masters, cell_masters, args, checks)
        lines += report
        if args.table:
            write_table(args.table, args.run, args.def_path, islands, spare_cells, args.regions, args.types, args.tie_type)
            lines.append(f"islands table: {args.table}")
        if args.map:
            columns, rows = write_map(args.map, design, islands, macros, min(limits.values()), args.pixel)
            lines.append(f"distance map: {args.map}, {columns} x {rows} pixels of {args.pixel:g} um, "
                         f"{args.map.stat().st_size / 1024:.0f} KB")
            lines.append(f"  standard-cell area by distance to the nearest island holding every type: green at 0, "
                         f"yellow at {min(limits.values()) / 2:.0f} um, red at {min(limits.values()):.0f} um, violet beyond; "
                         f"macros grey, islands black")
        if args.table or args.map:
            lines.append("")
    except InputError as error:
        checks.add("input", False, str(error))

    for row in sorted(checks.pending - checks.listed):
        checks.lines.append(f"FAIL pending: {row} names no check of this report")
        checks.failed += 1
    lines += checks.lines
    opened = f", {checks.open} open" if checks.open else ""
    lines.append(f"spare report: PASS{opened}" if not checks.failed else
                 f"spare report: FAIL ({count(checks.failed, 'check')}{opened})")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
