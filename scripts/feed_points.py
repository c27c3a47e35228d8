#!/usr/bin/env python3
"""Write the supply feed points of both levels for the sign-off's IR check, from the top's routed DEF.

A partition is fed where the top's TopMetal2 straps join its TopMetal1 supply pins, at the vias that the
top's grid places there. Every instance must give the same points in the partition's own frame, or the
script stops. The top is fed by the chip's supply bumps on a square grid, VDD and VSS alternating like a
checkerboard, each on the nearest TopMetal2 strap of its net.
"""
import argparse
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")
PARTITION = "tsn_port"
TOP_VIA = "via6_7_"


def fail(message):
    sys.exit(f"feed_points: {message}")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]

    instances = {}
    for name, x, y, orient in re.findall(rf"^\s*- (\S+) {PARTITION} \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+) ;", text, re.M):
        if orient != "N":
            fail(f"{name} is placed {orient}; only N is handled")
        instances[name] = (int(x) / units, int(y) / units)
    if not instances:
        fail(f"no {PARTITION} instance in {path}")

    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {net: [] for net in NETS}
    vias = {net: [] for net in NETS}
    net = None
    for line in special.splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            continue
        if net not in NETS:
            continue
        stripe = re.search(r"TopMetal2 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if stripe:
            x0, y0, x1, y1 = (int(value) / units for value in stripe.groups())
            if y0 != y1:
                fail(f"a TopMetal2 strap of {net} is not horizontal: {line.strip()}")
            straps[net].append((y0, min(x0, x1), max(x0, x1)))
            continue
        via = re.search(r"\( (\d+) (\d+) \) (\S+)\s*;?\s*$", line)
        if via and via.group(3).startswith(TOP_VIA):
            vias[net].append((int(via.group(1)) / units, int(via.group(2)) / units))
    for net in NETS:
        if not straps[net] or not vias[net]:
            fail(f"no TopMetal2 strap or TopMetal1 to TopMetal2 via of {net} in {path}")
    return die, instances, straps, vias


def read_lef_pins(path):
    text = Path(path).read_text()
    macro = text[text.index(f"MACRO {PARTITION}"):]
    size = [float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", macro).groups()]
    pins = {}
    for net in NETS:
        block = re.search(rf"PIN {net}\n(.*?)END {net}", macro, re.S)
        if not block:
            fail(f"no pin {net} in {path}")
        rects = []
        layer = None
        for line in block.group(1).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", line)
            if found and layer == "TopMetal1":
                rects.append(tuple(float(value) for value in found.groups()))
        if not rects:
            fail(f"pin {net} has no TopMetal1 shape in {path}")
        pins[net] = rects
    return size, pins


def partition_points(instances, vias, size, pins):
    points = None
    for name, (origin_x, origin_y) in sorted(instances.items()):
        found = {}
        for net in NETS:
            local = set()
            for x, y in vias[net]:
                x_local = round(x - origin_x, 3)
                y_local = round(y - origin_y, 3)
                if not (0 <= x_local <= size[0] and 0 <= y_local <= size[1]):
                    continue
                if any(x0 <= x_local <= x1 and y0 <= y_local <= y1 for x0, y0, x1, y1 in pins[net]):
                    local.add((x_local, y_local))
            if not local:
                fail(f"no via of {net} on the pins of {name}")
            found[net] = sorted(local)
        if points is None:
            points = found
        elif found != points:
            fail(f"{name} is fed at other points than the first instance")
    return points


def bump_points(die, straps, pitch):
    points = {net: [] for net in NETS}
    columns = int((die[2] - die[0]) // pitch)
    rows = int((die[3] - die[1]) // pitch)
    for column in range(columns):
        x = die[0] + pitch / 2 + column * pitch
        for row in range(rows):
            y = die[1] + pitch / 2 + row * pitch
            net = NETS[(column + row) % 2]
            under = [strap for strap in straps[net] if strap[1] <= x <= strap[2]]
            if not under:
                fail(f"no TopMetal2 strap of {net} under the bump at x = {x} um")
            strap_y = min(under, key=lambda strap: abs(strap[0] - y))[0]
            points[net].append((round(x, 3), round(strap_y, 3)))
    return points


def write_toml(path, layer, points, source):
    lines = [f"# Generated by scripts/feed_points.py from {source}; written again by make feeds", "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x:.3f}, {y:.3f}],' for x, y in points[net]]
        lines.append("]")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def")
    parser.add_argument("partition_lef")
    parser.add_argument("--bump-pitch", type=float, required=True)
    parser.add_argument("--partition-out", required=True)
    parser.add_argument("--top-out", required=True)
    args = parser.parse_args()

    die, instances, straps, vias = read_def(args.top_def)
    size, pins = read_lef_pins(args.partition_lef)
    write_toml(args.partition_out, "TopMetal1", partition_points(instances, vias, size, pins),
               f"the top's grid over each {PARTITION} instance")
    write_toml(args.top_out, "TopMetal2", bump_points(die, straps, args.bump_pitch),
               f"supply bumps every {args.bump_pitch:g} um on the top's TopMetal2 straps")
    for net in NETS:
        print(f"feed_points: {net}: {len(pins[net])} partition pins, {len(straps[net])} top straps")


if __name__ == "__main__":
    main()
