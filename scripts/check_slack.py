#!/usr/bin/env python3
"""Fail on negative slack of a layout stage that signoff/pending does not list.

    check_slack.py LEVEL SUMMARY [PENDING]

The stage comes from the summary's name (place, cts, groute, route, or final for the last stage timed one
corner a session), and the keys are STAGE_setup_LEVEL and STAGE_hold_LEVEL, with 'placed' for place and
'routed' for route and final.
"""
import re
import sys
from pathlib import Path


def read_summary(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"worst slack (max|min) (-?[0-9.]+)", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    for kind in ("max", "min"):
        if kind not in figures:
            sys.exit(f"check_slack: no 'worst slack {kind}' line in {path}")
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
    failed = False
    stage = Path(summary).name.split(".")[0]
    prefix = {"place": "placed", "route": "routed", "final": "routed"}.get(stage, stage)
    for kind, name in (("max", "setup"), ("min", "hold")):
        key = f"{prefix}_{name}_{level}"
        slack = figures[kind]
        if slack >= 0:
            print(f"pass {key}: {slack:+.3f} ns")
        elif key in keys:
            print(f"open {key}: {slack:+.3f} ns, listed in {pending}")
        else:
            print(f"FAIL {key}: {slack:+.3f} ns, not listed in {pending}")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
