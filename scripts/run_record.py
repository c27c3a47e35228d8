#!/usr/bin/env python3
"""Append a level's latest stage figures to runs/runs.csv.

    run_record.py RUN LEVEL [NOTE]
"""
import csv
import re
import sys
from pathlib import Path

COLUMNS = ["run", "level", "stage", "cells", "cell_area_um2", "utilization_pct", "wns_ns", "tns_ns",
           "hold_ns", "overflow", "drc", "note"]
STAGES = ["synth", "floorplan", "pdn", "place", "cts", "route"]


def number(pattern, text, default="-"):
    match = re.search(pattern, text)
    return match.group(1) if match else default


def main():
    run, level = sys.argv[1], sys.argv[2]
    note = sys.argv[3] if len(sys.argv) > 3 else ""
    build = Path("build") / level
    reached = [stage for stage in STAGES if (build / f"{stage}.odb").exists() or (build / f"{stage}.v").exists()]
    stage = reached[-1] if reached else "none"
    row = dict.fromkeys(COLUMNS, "-")
    row.update(run=run, level=level, stage=stage, note=note)
    results = build / "synth.results.txt"
    if results.exists():
        text = results.read_text()
        row["cells"] = number(r"cells (\d+)", text)
        row["cell_area_um2"] = number(r"area ([\d.]+)", text)
    summary = build / f"{stage}.summary.txt"
    if summary.exists():
        text = summary.read_text()
        row["wns_ns"] = number(r"worst slack max (\S+)", text)
        row["tns_ns"] = number(r"tns max (\S+)", text)
        row["hold_ns"] = number(r"worst slack min (\S+)", text)
    area = build / f"{stage}.area.txt"
    if area.exists():
        text = area.read_text()
        row["cell_area_um2"] = number(r"Design area (\d+)", text)
        row["utilization_pct"] = number(r"(\d+)% utilization", text)
    table = Path("runs/runs.csv")
    new = not table.exists()
    with table.open("a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        if new:
            writer.writeheader()
        writer.writerow(row)
    print(", ".join(f"{key}={row[key]}" for key in COLUMNS))


if __name__ == "__main__":
    main()
