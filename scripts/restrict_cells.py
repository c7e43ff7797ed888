#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

LIBRARY = "sky130_fd_sc_hd"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
KEPT_DELAY_CELLS = {"dlygate4sd1_1", "dlygate4sd2_1"}
MOST_INPUTS = 4
STRONGEST_DRIVE = 8

TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|[{};]|[^"{};/]+|/', re.S)
ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*(.*?)\s*$", re.S)
HEADER = re.compile(r"\s*(\w+)\s*\((.*)\)\s*$", re.S)


class Group:
    def __init__(self, kind, name, start):
        self.kind, self.name, self.start = kind, name, start
        self.end = None
        self.attributes = {}
        self.children = []

    def all(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(text):
    """The library group, with the span of every group in the text."""
    root = Group("file", "", 0)
    stack, pending, pending_start = [root], [], 0
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith("/*"):
            continue
        if token == "{":
            header = HEADER.match("".join(pending))
            if not header:
                raise ValueError(f"unreadable group header near offset {pending_start}")
            group = Group(header[1], header[2].strip().strip('"'), pending_start)
            stack[-1].children.append(group)
            stack.append(group)
        elif token == "}":
            if len(stack) == 1:
                raise ValueError(f"unbalanced brace at offset {match.start()}")
            stack.pop().end = match.end()
        elif token == ";":
            statement = ATTRIBUTE.match("".join(pending))
            if statement:
                stack[-1].attributes[statement[1]] = statement[2].strip('"')
        else:
            if not pending or not "".join(pending).strip():
                pending_start = match.start() + len(token) - len(token.lstrip())
            pending.append(token)
            continue
        pending = []
    if len(stack) != 1 or len(root.children) != 1:
        raise ValueError("the file does not hold exactly one closed library group")
    return root.children[0]


def short(cell):
    return cell[len(LIBRARY) + 2:]


def name_reasons(cell):
    name, reasons = short(cell), []
    if name.startswith("lpflow_"):
        reasons.append("lpflow cell")
    if name.startswith("mux4"):
        reasons.append("four-input mux")
    if re.match(r"(dly|clkdlybuf)", name) and name not in KEPT_DELAY_CELLS:
        reasons.append("delay cell")
    return reasons


def drive_reason(cell, outputs):
    # The number after a decap or fill cell is its width, not a drive, so only cells with an output are judged.
    strength = re.search(r"_(\d+)$", short(cell))
    if outputs and strength and int(strength[1]) > STRONGEST_DRIVE:
        return [f"drive strength {strength[1]}"]
    return []


def liberty_reasons(group):
    pins = group.all("pin")
    inputs = [pin.name for pin in pins if pin.attributes.get("direction") == "input"]
    outputs = [pin.name for pin in pins if pin.attributes.get("direction") == "output"]
    reasons = name_reasons(group.name) + drive_reason(group.name, outputs)
    if len(inputs) > MOST_INPUTS:
        reasons.append(f"{len(inputs)} inputs")
    # Only the clock gate with a test enable stays. dlclkp has none, so the registers behind it would
    # stop shifting whenever its functional enable is low.
    gate = group.attributes.get("clock_gating_integrated_cell", "")
    if group.all("latch") and not gate:
        reasons.append("latch")
    elif gate and not gate.endswith("precontrol"):
        reasons.append("clock gate without test enable")
    return reasons


def lef_macros(text):
    return {match[1]: match for match in re.finditer(r"^MACRO (\S+)\s*\n.*?^END \1[ \t]*\n?", text, re.M | re.S)}


def lef_reasons(name, body):
    directions = re.findall(r"^\s*PIN (\S+)\s*\n(?:(?!^\s*END \1\b).)*?^\s*DIRECTION (\w+)", body, re.M | re.S)
    inputs = [pin for pin, way in directions if way == "INPUT"]
    outputs = [pin for pin, way in directions if way == "OUTPUT"]
    reasons = name_reasons(name) + drive_reason(name, outputs)
    if len(inputs) > MOST_INPUTS:
        reasons.append(f"{len(inputs)} inputs")
    return reasons


def antenna_cell_gates(text):
    """Spans of the gate areas that the antenna cells' pins state, though those cells hold diffusion alone."""
    spans = []
    for match in lef_macros(text).values():
        if re.search(r"^\s*CLASS CORE ANTENNACELL\s*;", match.group(), re.M):
            for line in re.finditer(r"^[ \t]*ANTENNAGATEAREA [0-9.]+ ;[ \t]*$", match.group(), re.M):
                spans.append((match.start() + line.start(), match.start() + line.end()))
    return spans


def without(text, spans):
    """The text with whole lines of the given spans taken out, and nothing else changed."""
    kept, at = [], 0
    for start, end in sorted(spans):
        start = text.rfind("\n", 0, start) + 1
        if text[end:end + 1] == "\n":
            end += 1
        kept.append(text[at:start])
        at = end
    kept.append(text[at:])
    return "".join(kept)


def removed_only(original, restricted):
    """Whether every line of the restricted text stands in the original, in the same order."""
    lines = iter(original.splitlines())
    return all(line in lines for line in restricted.splitlines())


def main():
    parser = argparse.ArgumentParser(description="Write the approved subset of sky130_fd_sc_hd, by removal only.")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    kit = Path(args.pdk_root) / "sky130A" / "libs.ref" / LIBRARY
    args.out.mkdir(parents=True, exist_ok=True)
    reasons, seen = {}, {}

    texts = {corner: (kit / "lib" / f"{LIBRARY}__{corner}.lib").read_text() for corner in CORNERS}
    libraries = {corner: parse_liberty(text) for corner, text in texts.items()}
    for corner, library in libraries.items():
        seen[corner] = {cell.name for cell in library.all("cell")}
        for cell in library.all("cell"):
            found = liberty_reasons(cell)
            if reasons.setdefault(cell.name, found) != found:
                sys.exit(f"error: {cell.name} is judged differently at {corner}")
    if len({frozenset(cells) for cells in seen.values()}) != 1:
        sys.exit("error: the corners do not hold the same cells")

    lef_text = (kit / "lef" / f"{LIBRARY}.lef").read_text()
    macros = lef_macros(lef_text)
    for name, match in macros.items():
        if name not in reasons:
            reasons[name] = lef_reasons(name, match.group())
        elif (missing := set(lef_reasons(name, match.group())) - set(reasons[name])):
            sys.exit(f"error: the LEF finds {', '.join(sorted(missing))} in {name}, which Liberty does not")
    if lost := set(seen[CORNERS[0]]) - macros.keys():
        sys.exit(f"error: Liberty cells without a LEF macro: {' '.join(sorted(lost))}")

    excluded = {name for name, found in reasons.items() if found}
    for corner, library in libraries.items():
        spans = [(cell.start, cell.end) for cell in library.all("cell") if cell.name in excluded]
        restricted = without(texts[corner], spans)
        left = {cell.name for cell in parse_liberty(restricted).all("cell")}
        if left != seen[corner] - excluded or not removed_only(texts[corner], restricted):
            sys.exit(f"error: the restricted Liberty of {corner} is not the kit's less the excluded cells")
        (args.out / f"{LIBRARY}__{corner}.lib").write_text(restricted)

    # The diode's pin states a gate area equal to its diffusion. Every antenna check would then count the
    # diode as a gate too, so that a net which it protects passes with 0.43 um2 of gate that is not
    # there. That line goes as well.
    diode_gates = antenna_cell_gates(lef_text)
    if not diode_gates:
        sys.exit("error: no antenna cell with a gate area found in the LEF")
    excluded_spans = [match.span() for name, match in macros.items() if name in excluded]
    restricted = without(lef_text, excluded_spans + diode_gates)
    if set(lef_macros(restricted)) != macros.keys() - excluded or not removed_only(lef_text, restricted):
        sys.exit("error: the restricted LEF is not the kit's less the excluded cells")
    if antenna_cell_gates(restricted):
        sys.exit("error: an antenna cell in the restricted LEF still states a gate area")
    (args.out / f"{LIBRARY}_restricted.lef").write_text(restricted)

    approved = sorted(set(reasons) - excluded)
    (args.out / "approved_cells.txt").write_text("".join(f"{name}\n" for name in approved))
    (args.out / "excluded_cells.txt").write_text("".join(f"{name}\t{'; '.join(reasons[name])}\n" for name in sorted(excluded)))
    print(f"{len(approved)} cells approved, {len(excluded)} excluded, {len(diode_gates)} antenna cell gate areas "
          f"dropped, written to {args.out}")


if __name__ == "__main__":
    main()
