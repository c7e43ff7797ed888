#!/usr/bin/env python3
"""Compare the outline and the pins of two abstract LEF views of one block."""
import argparse
import sys


def nanometres(words):
    return tuple(round(float(word) * 1000) for word in words)


def read_abstract(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = nanometres([words[1], words[3]])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "shapes": []}
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pins[pin]["shapes"].append((layer, nanometres(words[1:5])))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pins[pin]["shapes"].sort()
                pin = None
    if size is None or not pins:
        sys.exit(f"error: {path} has no SIZE or no PIN")
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("other")
    args = parser.parse_args()

    base_size, base_pins = read_abstract(args.base)
    other_size, other_pins = read_abstract(args.other)
    failed = 0

    # outline
    if base_size == other_size:
        print(f"PASS outline: {base_size[0] / 1000} x {base_size[1] / 1000} um in both")
    else:
        print(f"FAIL outline: {base_size[0] / 1000} x {base_size[1] / 1000} um against "
              f"{other_size[0] / 1000} x {other_size[1] / 1000} um")
        failed += 1

    # pins
    missing = sorted(set(base_pins) - set(other_pins))
    added = sorted(set(other_pins) - set(base_pins))
    if missing or added:
        print(f"FAIL pins: {len(missing)} missing ({' '.join(missing[:5])}), {len(added)} added ({' '.join(added[:5])})")
        failed += 1
    else:
        print(f"PASS pins: the same {len(base_pins)} pins")
    moved = [name for name in sorted(set(base_pins) & set(other_pins)) if base_pins[name] != other_pins[name]]
    if moved:
        print(f"FAIL shapes: {len(moved)} pins differ in direction, layer or shape ({' '.join(moved[:5])})")
        failed += 1
    else:
        shapes = sum(len(pin["shapes"]) for pin in base_pins.values())
        print(f"PASS shapes: every pin keeps its direction, layers and {shapes} shapes in all")

    print(f"abstract comparison: {3 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
