#!/usr/bin/env python3
"""Check an ECO layout against its frozen start on the targets that the sign-off does not measure.

    eco_check.py FROZEN.def ECO.def LEF [LEF...] [--netlist ECO.v] [--limit PERCENT]

No withdrawn cell may remain in the ECO's DEF or netlist. The die, the rows, the pins and every macro
and partition (LEF class BLOCK) must be as in the frozen DEF. Of the standard cells (LEF class CORE,
without fill and decap cells, which are class CORE SPACER and are laid again after every edit) at most
the limit may change: a frozen cell counts once if it is removed or has another master, location or
orientation, and every cell that the frozen DEF does not hold counts once too. The share is taken over
the frozen DEF's standard cells.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from kit_update import WITHDRAWN  # noqa: E402


class Unreadable(Exception):
    pass


def read_classes(paths):
    classes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
            elif name and words[0] == "CLASS":
                classes[name] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[:2] == ["END", name]:
                if name not in classes:
                    raise Unreadable(f"{path}: macro {name} has no CLASS")
                name = None
    if not classes:
        raise Unreadable("no macro in the LEF files")
    return classes


def section(text, name, path):
    found = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not found:
        raise Unreadable(f"{path}: no {name} section")
    entries = [entry.split() for entry in found.group(2).split(";") if entry.split()]
    if len(entries) != int(found.group(1)):
        raise Unreadable(f"{path}: {name} holds {len(entries)} entries, its header says {found.group(1)}")
    for words in entries:
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"{path}: {name} entry not read: {' '.join(words)[:80]}")
    return entries


def read_def(path):
    text = Path(path).read_text()
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    if not die:
        raise Unreadable(f"{path}: no DIEAREA")
    rows = sorted(" ".join(line.split()[2:]) for line in re.findall(r"^\s*ROW\s.*?;", text, re.M))
    if not rows:
        raise Unreadable(f"{path}: no ROW")
    components = {}
    for words in section(text, "COMPONENTS", path):
        if len(words) < 3:
            raise Unreadable(f"{path}: component entry not read: {' '.join(words)[:80]}")
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", " ".join(words))
        if not place:
            raise Unreadable(f"{path}: {words[1]} is not placed")
        components[words[1].replace("\\", "")] = (words[2], place.group(1), int(place.group(2)), int(place.group(3)),
                                                  place.group(4))
    pins = {words[1]: " ".join(words[2:]) for words in section(text, "PINS", path)}
    return {"die": " ".join(die.group(1).split()), "rows": rows, "components": components, "pins": pins}


def netlist_withdrawn(path):
    text = Path(path).read_text()
    if not re.search(r"^\s*module\s", text, re.M):
        raise Unreadable(f"{path}: no module")
    found = {}
    for cell in WITHDRAWN:
        count = len(re.findall(rf"^\s*{cell}\s+\S+\s*\(", text, re.M))
        if count:
            found[cell] = count
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("eco")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--netlist")
    parser.add_argument("--limit", type=float, default=30.0)
    args = parser.parse_args()

    try:
        classes = read_classes(args.lef)
        frozen = read_def(args.frozen)
        eco = read_def(args.eco)
        netlist = netlist_withdrawn(args.netlist) if args.netlist else {}
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        sys.exit(f"eco_check: {error}")

    failures = []
    for layout in (frozen, eco):
        unknown = sorted({entry[0] for entry in layout["components"].values()} - set(classes))
        if unknown:
            sys.exit(f"eco_check: no LEF class for {', '.join(unknown[:5])}")

    # Withdrawn cells
    left = {}
    for entry in eco["components"].values():
        if entry[0] in WITHDRAWN:
            left[entry[0]] = left.get(entry[0], 0) + 1
    for cell, count in sorted(left.items()):
        failures.append(f"{count} {cell} left in the DEF")
    for cell, count in sorted(netlist.items()):
        failures.append(f"{count} {cell} left in the netlist")

    # Outline, rows, pins
    if eco["die"] != frozen["die"]:
        failures.append(f"die area changed: {frozen['die']} to {eco['die']}")
    if eco["rows"] != frozen["rows"]:
        failures.append("rows changed")
    for name in sorted(set(frozen["pins"]) | set(eco["pins"])):
        if frozen["pins"].get(name) != eco["pins"].get(name):
            failures.append(f"pin {name} changed")

    # Macros and partitions
    def blocks(layout):
        return {name: entry for name, entry in layout["components"].items() if classes[entry[0]] == "BLOCK"}
    frozen_blocks, eco_blocks = blocks(frozen), blocks(eco)
    for name in sorted(set(frozen_blocks) | set(eco_blocks)):
        if frozen_blocks.get(name) != eco_blocks.get(name):
            failures.append(f"macro {name} changed: {frozen_blocks.get(name)} to {eco_blocks.get(name)}")

    # Standard cells that changed master or place
    def cells(layout):
        return {name: entry for name, entry in layout["components"].items()
                if classes[entry[0]].startswith("CORE") and classes[entry[0]] != "CORE SPACER"}
    frozen_cells, eco_cells = cells(frozen), cells(eco)
    if not frozen_cells:
        sys.exit("eco_check: the frozen DEF has no standard cell")
    master = moved = removed = 0
    for name, (cell, _, x, y, orient) in frozen_cells.items():
        now = eco_cells.get(name)
        if now is None:
            removed += 1
        elif now[0] != cell:
            master += 1
        elif now[2:] != (x, y, orient):
            moved += 1
    added = len(set(eco_cells) - set(frozen_cells))
    changed = master + moved + removed + added
    share = 100.0 * changed / len(frozen_cells)
    print(f"standard cells: {len(frozen_cells)} frozen, {len(eco_cells)} after the ECO")
    print(f"changed: {master} master, {moved} place only, {removed} removed, {added} added; "
          f"{changed} in all, {share:.2f}% against {args.limit:.0f}%")
    if share > args.limit:
        failures.append(f"{share:.2f}% of the standard cells changed, over {args.limit:.0f}%")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("eco_check: pass")


if __name__ == "__main__":
    main()
