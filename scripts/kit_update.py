#!/usr/bin/env python3
"""Write the late kit update as run-time copies of the installed kit's views.

    kit_update.py kit PLATFORM OUT_DIR
    kit_update.py netlist IN.v OUT.v

The update withdraws the delay cells and the weakest inverter and buffer, and raises the capacitance of
every routing layer by 10%, in the extraction rules and in the layer values that placement estimates use.

Withdrawn cells. The delay cells are the kit's three dlygate4sd cells, the only buffers in the Liberty
whose names mark them as delay cells. The inverter family is sg13g2_inv_* and the buffer family
sg13g2_buf_*, whose weakest drives are inv_1 and buf_1. The three-state drivers (ebufn_*, einvn_*) have
an enable and drive a bus, so they are a function of their own and stay, as do the clock gates and the
bus holder. Each withdrawn cell is checked against its Liberty function, so a kit whose cells differ
stops the update.

Each withdrawn cell has a replacement of the same function and pins, one drive up, and a delay cell a
plain buffer; the layout's ECO reads the table from replacements.txt. The netlist mode applies the same
table to a synthesized netlist, for the sign-off of a layout on the updated kit.

The cell LEF is written without the withdrawn cells too. The layout reads the full LEF, because the
frozen database still places them until the swap, and that LEF is also what the frozen start is read
with; the reduced copy is for the ECO's GDS, which must not place a withdrawn cell.
"""
import argparse
import re
import sys
from pathlib import Path

# Withdrawn cell: its Liberty function and its replacement
WITHDRAWN = {
    "sg13g2_dlygate4sd1_1": ("A", "sg13g2_buf_2"),
    "sg13g2_dlygate4sd2_1": ("A", "sg13g2_buf_2"),
    "sg13g2_dlygate4sd3_1": ("A", "sg13g2_buf_2"),
    "sg13g2_inv_1": ("!(A)", "sg13g2_inv_2"),
    "sg13g2_buf_1": ("A", "sg13g2_buf_2"),
}
# Families of plain buffers and inverters; any other cell with such a function stops the update
FAMILIES = re.compile(r"sg13g2_(inv|buf|dlygate4sd\d)_\d+$")
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CAPACITANCE_SCALE = 1.1
CELL_LEF = "sg13g2_stdcell.lef"
RULES = "rcx_patterns.rules"
LAYER_RC = "setRC.tcl"


class Unreadable(Exception):
    pass


# Liberty groups by brace depth, skipping strings and comments
def liberty_groups(text):
    depth = 0
    position = 0
    starts = []
    while position < len(text):
        char = text[position]
        if char == '"':
            end = text.find('"', position + 1)
            while end > 0 and text[end - 1] == "\\":
                end = text.find('"', end + 1)
            if end < 0:
                raise Unreadable(f"string open from offset {position}")
            position = end + 1
            continue
        if text.startswith("/*", position):
            end = text.find("*/", position + 2)
            if end < 0:
                raise Unreadable(f"comment open from offset {position}")
            position = end + 2
            continue
        if char == "{":
            depth += 1
            starts.append(position)
        elif char == "}":
            if depth == 0:
                raise Unreadable(f"closing brace without group at offset {position}")
            depth -= 1
            open_at = starts.pop()
            if depth == 1:
                yield open_at, position
        position += 1
    if depth != 0:
        raise Unreadable("braces do not balance")


def strip_liberty(text, cells):
    removed = {}
    pieces = []
    kept_from = 0
    for open_at, close_at in liberty_groups(text):
        line_start = text.rfind("\n", 0, open_at) + 1
        header = text[line_start:open_at]
        match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*$', header)
        name = match.group(1) if match else None
        body = text[open_at:close_at + 1]
        if match and name not in cells:
            plain = re.findall(r'function\s*:\s*"(A|!\(A\))"', body)
            if plain and "three_state" not in body and not FAMILIES.match(name):
                raise Unreadable(f"cell {name} is a buffer or inverter of a family not decided on")
        if not match or name not in cells:
            continue
        functions = re.findall(r'function\s*:\s*"([^"]*)"', body)
        if functions != [cells[name][0]]:
            raise Unreadable(f"cell {name} has function {functions}, expected [{cells[name][0]!r}]")
        if name in removed:
            raise Unreadable(f"cell {name} appears twice")
        removed[name] = body.count("\n")
        pieces.append(text[kept_from:line_start])
        end = text.find("\n", close_at)
        kept_from = len(text) if end < 0 else end + 1
    pieces.append(text[kept_from:])
    missing = sorted(set(cells) - set(removed))
    if missing:
        raise Unreadable(f"no cell {', '.join(missing)}")
    replacements = {replacement for _, replacement in cells.values()}
    absent = sorted(name for name in replacements if not re.search(rf'cell\s*\(\s*"?{name}"?\s*\)', text))
    if absent:
        raise Unreadable(f"no replacement cell {', '.join(absent)}")
    return "".join(pieces)


def strip_lef(text, cells):
    lines = text.splitlines(keepends=True)
    kept = []
    removed = set()
    current = None
    for line in lines:
        words = line.split()
        if current is None and len(words) >= 2 and words[0] == "MACRO":
            if words[1] in cells:
                if words[1] in removed:
                    raise Unreadable(f"macro {words[1]} appears twice")
                current = words[1]
                continue
        if current is not None:
            if words[:2] == ["END", current]:
                removed.add(current)
                current = None
            continue
        kept.append(line)
    if current is not None:
        raise Unreadable(f"macro {current} has no END")
    missing = sorted(set(cells) - removed)
    if missing:
        raise Unreadable(f"no macro {', '.join(missing)}")
    return "".join(kept)


NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
TABLE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER)( \d+)?( UNDER \d+)?$")
DIST = re.compile(rf"^DIST count (\d+) width ({NUMBER})$")
ROW = re.compile(rf"^({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")
HEADER = re.compile(rf"^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate .*|DensityModel \d+"
                    rf"|WIDTH Table \d+ entries:.*|END DensityModel \d+)$")


def scaled(value):
    return f"{float(value) * CAPACITANCE_SCALE:.6g}"


# Rows are spacing, coupling, fringe and resistance. In the RESOVER tables the first two columns are
# spacings and the capacitances are zero, so only the other kinds are scaled.
def scale_rules(text):
    out = []
    kind = None
    rows_left = 0
    layers = set()
    rows_scaled = 0
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if rows_left:
            row = ROW.match(stripped)
            if not row:
                raise Unreadable(f"line {number}: expected a table row, read {stripped!r}")
            spacing, coupling, fringe, resistance = row.groups()
            if kind != "RESOVER":
                coupling, fringe = scaled(coupling), scaled(fringe)
                rows_scaled += 1
            out.append(f"{spacing} {coupling} {fringe} {resistance}")
            rows_left -= 1
            continue
        if not stripped or HEADER.match(stripped) or stripped == "END DIST":
            out.append(line)
            continue
        section = SECTION.match(stripped)
        table = TABLE.match(stripped)
        if section or table:
            kind = (section or table).group(2)
            layers.add(int((section or table).group(1)))
            out.append(line)
            continue
        dist = DIST.match(stripped)
        if dist:
            if kind is None:
                raise Unreadable(f"line {number}: table before any layer")
            rows_left = int(dist.group(1))
            out.append(line)
            continue
        raise Unreadable(f"line {number}: not read: {stripped!r}")
    if rows_left:
        raise Unreadable("the last table ends early")
    count = re.search(r"^LayerCount (\d+)$", text, re.M)
    if not count or layers != set(range(1, int(count.group(1)) + 1)):
        raise Unreadable(f"layers {sorted(layers)} do not match the layer count")
    if not rows_scaled:
        raise Unreadable("no capacitance row")
    return "\n".join(out) + "\n", len(layers), rows_scaled


RC_LINE = re.compile(rf"^(set_layer_rc -layer \S+|set_wire_rc -(?:signal|clock)) -resistance ({NUMBER}) -capacitance ({NUMBER})$")
VIA_LINE = re.compile(rf"^set_layer_rc -via \S+ -resistance {NUMBER}$")


# Wire values for estimates: each routing layer's capacitance, and the averaged signal and clock wire
# that stand for those layers, times the scale; via resistance as it is
def scale_layer_rc(text):
    out = ["# Wire values of the kit with every routing layer's capacitance raised by 10%"]
    layers = 0
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        match = RC_LINE.match(stripped)
        if match:
            command, resistance, capacitance = match.groups()
            out.append(f"{command} -resistance {resistance} -capacitance {scaled(capacitance)}")
            layers += command.startswith("set_layer_rc")
        elif VIA_LINE.match(stripped):
            out.append(stripped)
        else:
            raise Unreadable(f"line {number}: not read: {stripped!r}")
    if not layers:
        raise Unreadable("no set_layer_rc line for a routing layer")
    return "\n".join(out) + "\n", layers


def map_netlist(text):
    if not re.search(r"^\s*module\s", text, re.M):
        raise Unreadable("no module")
    counts = {}
    for cell, (_, replacement) in WITHDRAWN.items():
        text, count = re.subn(rf"^(\s*){cell}(\s+\S+\s*\()", rf"\g<1>{replacement}\g<2>", text, flags=re.M)
        if count:
            counts[cell] = count
    return text, counts


def convert(source, target, function, what):
    try:
        result = function(source.read_text())
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"kit_update: {source}: {error}")
    except Unreadable as error:
        sys.exit(f"kit_update: {source}: {error}")
    text = result[0] if isinstance(result, tuple) else result
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"kit_update: wrote {target} ({what(result)})")


def write_kit(platform, out):
    for corner in CORNERS:
        name = f"sg13g2_stdcell_{corner}.lib"
        convert(platform / "lib" / name, out / name, lambda text: strip_liberty(text, WITHDRAWN),
                lambda _: f"{len(WITHDRAWN)} cells withdrawn")
    convert(platform / "lef" / CELL_LEF, out / CELL_LEF, lambda text: strip_lef(text, WITHDRAWN),
            lambda _: f"{len(WITHDRAWN)} macros withdrawn")
    convert(platform / RULES, out / RULES, scale_rules,
            lambda result: f"{result[1]} layers, {result[2]} rows of capacitance times {CAPACITANCE_SCALE}")
    convert(platform / LAYER_RC, out / LAYER_RC, scale_layer_rc,
            lambda result: f"{result[1]} routing layers times {CAPACITANCE_SCALE}")
    table = "".join(f"{cell} {replacement}\n" for cell, (_, replacement) in WITHDRAWN.items())
    (out / "replacements.txt").write_text(table)
    print(f"kit_update: wrote {out / 'replacements.txt'}")


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    kit = modes.add_parser("kit")
    kit.add_argument("platform", type=Path)
    kit.add_argument("out", type=Path)
    netlist = modes.add_parser("netlist")
    netlist.add_argument("source", type=Path)
    netlist.add_argument("target", type=Path)
    args = parser.parse_args()
    if args.mode == "kit":
        write_kit(args.platform, args.out)
    else:
        convert(args.source, args.target, map_netlist,
                lambda result: ", ".join(f"{count} {cell}" for cell, count in result[1].items()) or "no withdrawn cell")


if __name__ == "__main__":
    main()
