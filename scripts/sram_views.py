#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
GATE_AREA = "0.06"


def relax_liberty(text, name):
    """Drops the 0.04 ns max_transition of the address and mask buses, and nothing else."""
    count = 0

    def relax(match):
        nonlocal count
        body, found = re.subn(r"^[ \t]*max_transition\s*:\s*0\.04\s*;[ \t]*\n", "", match[0], flags=re.M)
        count += found
        return body

    text = re.sub(r"^[ \t]*bus\s*\(\s*(addr|wmask)\d+\s*\)\s*\{.*?^[ \t]*pin\s*\(", relax, text, flags=re.M | re.S)
    if count < 3 or re.search(r"max_transition\s*:\s*0\.04\b", text):
        sys.exit(f"error: {name}: the address and mask limits were not all found")
    return text


def protect_lef(text, name):
    """Gives each input pin the gate area that the abstract lacks, so that the router's antenna repair sees it."""
    count = 0

    def add(match):
        nonlocal count
        count += 1
        return f"{match[0]}{match[1]}ANTENNAGATEAREA {GATE_AREA} ;\n"

    if "ANTENNAGATEAREA" in text:
        sys.exit(f"error: {name}: the LEF already has antenna values")
    text = re.sub(r"^([ \t]*)DIRECTION INPUT ;[ \t]*\n", add, text, flags=re.M)
    if count == 0:
        sys.exit(f"error: {name}: no input pin found")
    return text, count


def main():
    parser = argparse.ArgumentParser(description="Write the SRAM views that the flow reads at run time.")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    kit = Path(args.pdk_root) / "sky130A" / "libs.ref" / "sky130_sram_macros"
    args.out.mkdir(parents=True, exist_ok=True)
    for name in MACROS:
        liberty = kit / "lib" / f"{name}_TT_1p8V_25C.lib"
        (args.out / liberty.name).write_text(relax_liberty(liberty.read_text(), name))
        lef, count = protect_lef((kit / "lef" / f"{name}.lef").read_text(), name)
        (args.out / f"{name}.lef").write_text(lef)
        print(f"{name}: address and mask slew limits dropped, {count} input pins given ANTENNAGATEAREA {GATE_AREA}")


if __name__ == "__main__":
    main()
