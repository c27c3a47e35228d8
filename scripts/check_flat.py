#!/usr/bin/env python3
"""Judge the flat timing summaries of every corner and mode.

    check_flat.py FOLDER [PENDING] [--key-prefix PREFIX]

FOLDER holds CORNER.MODE.json from flow/flat_timing.tcl. Negative setup or hold slack fails unless
PENDING (signoff/pending) names flat_setup_CORNER_MODE or flat_hold_CORNER_MODE, and clock arrivals
more than 128 ps from their mean fail unless it names flat_skew_CORNER_MODE. PREFIX goes in front of
each of these keys (eco_ for the ECO layouts). A missing or unreadable summary always fails.
"""
import argparse
import json
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
GROUPS = ("top", "u_port0", "u_port1", "u_port2", "u_port3")
BOUNDARIES = ("top_to_port", "port_to_top", "pcs_in", "pcs_out")
PARASITICS = {"route": "extracted", "groute": "estimated", "eco": "extracted"}
# 2% of the functional clk period; the shift mode runs the same tree, so it keeps the same limit
SKEW_LIMIT = 0.128


class Unreadable(Exception):
    pass


def number(value, where, allow_null=False):
    if value is None and allow_null:
        return None
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise Unreadable(f"{where} is {value!r}, not a number")
    return float(value)


def field(data, *keys):
    for key in keys:
        if not isinstance(data, dict) or key not in data:
            raise Unreadable(f"no {'.'.join(keys)}")
        data = data[key]
    return data


def read_summary(path, corner, mode):
    try:
        data = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(str(error)) from error
    if field(data, "corner") != corner or field(data, "mode") != mode:
        raise Unreadable(f"holds {data.get('corner')} {data.get('mode')}")
    period = number(field(data, "clock_period"), "clock_period")
    if period <= 0:
        raise Unreadable(f"clock period {period}")
    levels = field(data, "levels")
    for level in ("tsn_switch", "tsn_port"):
        stage = field(levels, level, "stage")
        kind = field(levels, level, "parasitics")
        if PARASITICS.get(stage) != kind:
            raise Unreadable(f"{level} has {kind} parasitics at stage {stage}")
    summary = {
        "period": period,
        "levels": {level: (levels[level]["stage"], levels[level]["parasitics"]) for level in levels},
        "setup": number(field(data, "setup", "wns"), "setup.wns"),
        "setup_tns": number(field(data, "setup", "tns"), "setup.tns"),
        "hold": number(field(data, "hold", "wns"), "hold.wns"),
        "hold_tns": number(field(data, "hold", "tns"), "hold.tns"),
        "boundary": {},
    }
    for name in BOUNDARIES:
        summary["boundary"][name] = tuple(
            number(field(data, "boundary", name, side), f"boundary.{name}.{side}", allow_null=True)
            for side in ("setup", "hold"))

    # The largest offset must agree with the groups' own extremes, so a summary cannot hide a register
    arrival = field(data, "arrival")
    count = number(field(arrival, "count"), "arrival.count")
    mean = number(field(arrival, "mean"), "arrival.mean")
    offset = number(field(arrival, "largest_offset"), "arrival.largest_offset")
    if count < 1:
        raise Unreadable("no register arrivals")
    groups = field(arrival, "groups")
    total = 0
    for group in GROUPS:
        size = number(field(groups, group, "count"), f"{group}.count")
        if size < 1:
            raise Unreadable(f"no arrivals in {group}")
        total += size
        for bound in ("min", "max"):
            offset = max(offset, abs(number(field(groups, group, bound), f"{group}.{bound}") - mean))
    if total != count:
        raise Unreadable(f"groups count {total:.0f} arrivals, the total says {count:.0f}")
    summary["arrival"] = (count, mean, offset, arrival.get("farthest", ""))
    return summary


def listed(key, pending):
    return subprocess.run([sys.executable, str(Path(__file__).with_name("listed.py")), key, str(pending)]).returncode == 0


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("pending", type=Path, nargs="?", default=Path("signoff/pending"))
    parser.add_argument("--key-prefix", default="")
    arguments = parser.parse_args()
    folder = arguments.folder
    pending = arguments.pending
    prefix = arguments.key_prefix
    failed = False
    for corner in CORNERS:
        for mode in MODES:
            path = folder / f"{corner}.{mode}.json"
            name = f"{corner} {mode}"
            try:
                summary = read_summary(path, corner, mode)
            except Unreadable as error:
                print(f"FAIL flat {name}: {path} can't be read: {error}")
                failed = True
                continue

            levels = ", ".join(f"{level} {stage} ({kind})" for level, (stage, kind) in summary["levels"].items())
            print(f"flat {name}: {levels}")
            for label, (setup, hold) in summary["boundary"].items():
                show = lambda value: "none" if value is None else f"{value:.3f}"
                print(f"  {label:12s} setup {show(setup):>8s}  hold {show(hold):>8s}")

            for side in ("setup", "hold"):
                slack = summary[side]
                text = f"flat {name}: worst {side} slack {slack:.3f} ns, TNS {summary[side + '_tns']:.3f} ns"
                if slack >= 0:
                    print(f"ok   {text}")
                    continue
                print(f"     {text}")
                if not listed(f"{prefix}flat_{side}_{corner}_{mode}", pending):
                    failed = True

            count, mean, offset, farthest = summary["arrival"]
            text = (f"flat {name}: {count:.0f} register arrivals within {offset * 1000:.0f} ps of their mean "
                    f"{mean:.3f} ns, limit {SKEW_LIMIT * 1000:.0f} ps (farthest {farthest})")
            if offset > SKEW_LIMIT:
                print(f"     {text}")
                if not listed(f"{prefix}flat_skew_{corner}_{mode}", pending):
                    failed = True
            else:
                print(f"ok   {text}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
