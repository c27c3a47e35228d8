#!/usr/bin/env python3
"""Move a block abstract's obstructions that touch one of its pins into that pin.

The abstract keeps the block's own wires near its edge as obstructions. A wire that meets a pin on
the pin's layer is that pin's net, so the level above may touch it, but as an obstruction it reads as
a short or a spacing fault against the wire that the level above brings to the pin. Each such shape,
and each shape that touches one of those, becomes another shape of the pin. Large shapes (the closed
inside of the block) are never joined.

Usage: abstract_pins.py LEF (rewritten in place)
"""
import re
import sys

LARGE_UM2 = 50.0

rect_re = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
layer_re = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.read().split("\n")

    # Pin shapes and the line after which each pin's shapes end
    pins = {}
    pin_end = {}
    obstructions = []
    section = None
    layer = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        match = re.match(r"^PIN\s+(\S+)$", stripped)
        if match:
            section = ("pin", match.group(1))
            continue
        if stripped == "OBS":
            section = ("obs", None)
            continue
        if section and section[0] == "pin" and stripped == "END":
            pin_end[section[1]] = number
            continue
        if section and stripped == f"END {section[1]}":
            section = None
            continue
        if section and section[0] == "obs" and stripped == "END":
            section = None
            continue
        match = layer_re.match(line)
        if match:
            layer = match.group(1)
            continue
        match = rect_re.match(line)
        if match and section:
            box = tuple(float(value) for value in match.group(2, 3, 4, 5))
            if section[0] == "pin":
                pins.setdefault(section[1], []).append((layer, box))
            else:
                obstructions.append((number, layer, box, match.group(2, 3, 4, 5)))

    if not pins or not obstructions:
        sys.exit(f"abstract_pins: no pins or no obstructions in {path}")
    missing = [name for name in pins if name not in pin_end]
    if missing:
        sys.exit(f"abstract_pins: no END of the port of {missing[0]} in {path}")

    # Join touching shapes to pins until nothing more joins
    owner = {}
    shapes = {name: list(boxes) for name, boxes in pins.items()}
    changed = True
    while changed:
        changed = False
        for number, layer, box, _ in obstructions:
            if number in owner:
                continue
            if (box[2] - box[0]) * (box[3] - box[1]) > LARGE_UM2:
                continue
            for name, boxes in shapes.items():
                if any(pin_layer == layer and touches(box, pin_box) for pin_layer, pin_box in boxes):
                    owner[number] = name
                    boxes.append((layer, box))
                    changed = True
                    break

    # Each joined shape goes into its pin's port, with its layer and its coordinates as written. Printed
    # again as numbers they lost their last digit above 1000 um, and the 5 nm steps against the block's
    # own via pads became notches at the level above.
    added = {}
    for number, name in owner.items():
        _, layer, _, text = next(item for item in obstructions if item[0] == number)
        added.setdefault(name, []).append((layer, text))
    output = []
    for number, line in enumerate(lines):
        if number in owner:
            continue
        for name, end in pin_end.items():
            if end == number and name in added:
                for layer, text in added[name]:
                    output.append(f"      LAYER {layer} ;")
                    output.append("        RECT  %s %s %s %s ;" % text)
        output.append(line)

    with open(path, "w") as handle:
        handle.write("\n".join(output))
    print(f"abstract_pins: {len(owner)} obstruction shapes joined to {len(added)} pins in {path}")


if __name__ == "__main__":
    main()
