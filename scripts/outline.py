#!/usr/bin/env python3
"""Size the die and the partitions from the synthesized cell areas, for a starting utilization.

    outline.py [--utilization 0.63] [--strip 455]    reads build/tsn_port/synth.cells.txt and build/tsn_switch/synth.cells.txt

Starting utilization counts the cells as they are placed, so each flop counts at the area of the scan
twin that replaces it after the floorplan.
"""
import argparse
import math
import re
import sys
from pathlib import Path

SCAN_TWIN_AREA = {"sg13g2_dfrbpq_1": 63.504, "sg13g2_dfrbpq_2": 72.576, "sg13g2_dfrbp_1": 68.9472}
SRAM_AREA = {"RM_IHPSG13_1P_256x64_c2_bm_bist": 784.48 * 118.78, "RM_IHPSG13_1P_256x32_c2_bm_bist": 416.64 * 118.78}
CORE_MARGIN = 5.0
SIDE_MARGIN = 20.0
CHANNEL = 20.0
SOUTH_GAP = 10.0


def areas(path):
    cells = macros = 0.0
    count = 0
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if not match:
            continue
        number, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
        if name in SCAN_TWIN_AREA:
            cells += number * SCAN_TWIN_AREA[name]
            count += number
        elif name.startswith("sg13g2_dfrbp") or name.startswith("sg13g2_dfrbpq"):
            sys.exit(f"outline: no scan twin area for {name}")
        elif name.startswith("sg13g2_"):
            cells += area
            count += number
        elif name in SRAM_AREA:
            macros += area
    return count, cells, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--utilization", type=float, default=0.63)
    parser.add_argument("--strip", type=float, default=455.0, help="height of the top's strip, margin included")
    args = parser.parse_args()
    port = areas("build/tsn_port/synth.cells.txt")
    top = areas("build/tsn_switch/synth.cells.txt")
    total = 4 * (port[1] + port[2]) + top[1] + top[2]
    core = total / args.utilization
    core_width = math.sqrt(1.5 * core)
    die_width = core_width + 2 * CORE_MARGIN
    die_height = core_width / 1.5 + 2 * CORE_MARGIN
    partition_width = (die_width - 2 * SIDE_MARGIN - 3 * CHANNEL) / 4
    partition_height = die_height - SOUTH_GAP - args.strip
    rows = [
        ("partition cells", f"{port[0]}", f"{port[1]:.0f}"),
        ("partition SRAMs", "6", f"{port[2]:.0f}"),
        ("top cells", f"{top[0]}", f"{top[1]:.0f}"),
        ("top SRAMs", "3", f"{top[2]:.0f}"),
        ("all levels", "", f"{total:.0f}"),
        (f"core at {args.utilization:.0%}", "", f"{core:.0f}"),
    ]
    for name, count, area in rows:
        print(f"{name:20} {count:>8} {area:>12} um2")
    print(f"die {die_width:.0f} x {die_height:.0f} um ({die_width * die_height / 1e6:.2f} mm2)")
    print(f"partition {partition_width:.0f} x {partition_height:.0f} um, "
          f"{(port[1] + port[2]) / (partition_width * partition_height):.1%} of its outline")


if __name__ == "__main__":
    main()
