#!/usr/bin/env python3
"""Fail on a detailed route left out for global-route overflow, or on router violations, that signoff/pending does not list.

    check_route.py LEVEL ROUTE_SUMMARY [PENDING]
"""
import re
import sys
from pathlib import Path


def read_summary(path):
    text = Path(path).read_text()
    figures = {}
    overflow = re.search(r"^global overflow (\d+)$", text, re.M)
    if not overflow:
        sys.exit(f"check_route: no 'global overflow' line in {path}")
    figures["overflow"] = int(overflow.group(1))
    if re.search(r"^detailed route not run$", text, re.M):
        figures["detailed"] = None
        reason = re.search(r"^reason: (.*)$", text, re.M)
        figures["reason"] = reason.group(1) if reason else "global-route overflow over the level's limit"
    else:
        drc = re.search(r"^drc violations (\d+)$", text, re.M)
        if not drc:
            sys.exit(f"check_route: neither 'drc violations' nor 'detailed route not run' in {path}")
        figures["detailed"] = int(drc.group(1))
    return figures


def listed_keys(path):
    keys = set()
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    level, summary = sys.argv[1], sys.argv[2]
    pending = sys.argv[3] if len(sys.argv) == 4 else "signoff/pending"
    figures = read_summary(summary)
    keys = listed_keys(pending)
    if figures["detailed"] is None:
        checks = [(f"route_overflow_{level}", figures["overflow"], f"{figures['overflow']} tracks of global-route overflow"),
                  (f"route_detailed_{level}", 1, f"detailed routing not run ({figures['reason']})")]
    else:
        # Once detailed routing has run, its own violations decide; the global overflow is shown only
        print(f"note {level}: {figures['overflow']} tracks of global-route overflow before detailed routing")
        checks = [(f"route_drc_{level}", figures["detailed"], f"{figures['detailed']} router violations")]
    failed = False
    for key, count, text in checks:
        if count == 0:
            print(f"pass {key}: {text}")
        elif key in keys:
            print(f"open {key}: {text}, listed in {pending}")
        else:
            print(f"FAIL {key}: {text}, not listed in {pending}")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
