#!/usr/bin/env python3
"""Area of the hold buffers in a level's layout against its standard-cell area.

    hold_area.py DEF LEF [LEF...]

Hold repair names its buffers hold<N>. Every master of the DEF must be in the LEF files. Fill and decap
cells (CLASS CORE SPACER) and macros are left out of the cell area. Fails above 2%, unless
signoff/pending lists hold_area_DESIGN, with DESIGN from the DEF.
"""
import re
import sys
from pathlib import Path

LIMIT_PERCENT = 2.0
HOLD_NAME = re.compile(r"(?:.*/)?hold\d+")


class Unreadable(Exception):
    pass


def read_masters(paths):
    masters = {}
    for path in paths:
        name = kind = size = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name, kind, size = words[1], None, None
            elif name and words[0] == "CLASS":
                kind = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if kind is None or size is None:
                    raise Unreadable(f"{path}: macro {name} has no CLASS or SIZE")
                masters[name] = (kind, size)
                name = None
    if not masters:
        raise Unreadable("no macro in the LEF files")
    return masters


# Instance names and masters of the COMPONENTS section, whose entries may span lines
def read_components(path):
    text = Path(path).read_text()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    expected = int(section.group(1))
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: component entry not read: {' '.join(words)[:80]}")
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != expected:
        raise Unreadable(f"{path}: COMPONENTS says {expected}, {len(components)} read")
    return components


def listed_keys(path):
    keys = set()
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    definition, lefs = sys.argv[1], sys.argv[2:]
    try:
        masters = read_masters(lefs)
        components = read_components(definition)
    except (OSError, ValueError, Unreadable) as error:
        print(f"FAIL hold area: {error}")
        sys.exit(1)

    cell_area = hold_area = 0.0
    hold_count = 0
    for name, master in components:
        if master not in masters:
            print(f"FAIL hold area: {definition}: master {master} of {name} is in no LEF file")
            sys.exit(1)
        kind, area = masters[master]
        if not kind.startswith("CORE") or kind == "CORE SPACER":
            continue
        cell_area += area
        if HOLD_NAME.fullmatch(name):
            hold_area += area
            hold_count += 1
    if cell_area == 0:
        print(f"FAIL hold area: {definition} has no standard cells")
        sys.exit(1)

    share = 100 * hold_area / cell_area
    design = re.search(r"^DESIGN (\S+) ;", Path(definition).read_text(errors="replace"), re.M)
    if not design:
        print(f"FAIL hold area: {definition} has no DESIGN line")
        sys.exit(1)
    key = f"hold_area_{design.group(1)}"
    listed = key in listed_keys("signoff/pending")
    verdict = "ok  " if share <= LIMIT_PERCENT else "open" if listed else "FAIL"
    print(f"{verdict} hold area: {hold_count} hold buffers, {hold_area:.1f} um2 of {cell_area:.1f} um2 "
          f"standard-cell area ({share:.2f}%, limit {LIMIT_PERCENT:.0f}%) in {definition}"
          + (f", listed as {key}" if verdict == "open" else ""))
    sys.exit(0 if verdict != "FAIL" else 1)


if __name__ == "__main__":
    main()
