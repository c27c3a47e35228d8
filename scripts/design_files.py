#!/usr/bin/env python3
"""Print the RTL files of a level, one a line: from designs/LEVEL.json once it exists, else from rtl/."""
import json
import sys
from pathlib import Path

level = sys.argv[1]
design = Path("designs") / f"{level}.json"
if design.exists():
    files = json.loads(design.read_text())["files"]
else:
    rest = sorted(str(p) for p in Path("rtl").glob("*.sv") if p.name != "tsn_pkg.sv")
    files = ["rtl/tsn_pkg.sv"] + rest
print("\n".join(files))
