#!/usr/bin/env python3
"""Hold a placed level's DEF and the flow's settings to the floorplan and scan rules.

    check_floorplan.py LEVEL DEF [--partition-def DEF]    check one level, exit 1 on any failed rule
    check_floorplan.py --self-test                         the cases in tests/cases must give their verdicts
"""
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM64 = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SRAM32 = "RM_IHPSG13_1P_256x32_c2_bm_bist"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# Chains may differ in length by this share of the mean, since they are cut by location into equal bands
CHAIN_BALANCE = 0.01
# The specification's longest scan chain, in flops. The longest chain sets the shift cycles of every
# pattern, so 1,200 flops keep a pattern's load within 48 us at the 40 ns shift period.
CHAIN_LIMIT = 1200
# Each level's own chains by clock. The top's scan ports carry the partitions' chains first, then its own.
CHAINS = {"tsn_port": {"clk": 13}, "tsn_switch": {"clk": 6, "apb_clk": 1}}
PARTITIONS = 4
# A partition's supply straps, on the layers that the specification gives its grid
GRID_LAYERS = ["Metal5", "TopMetal1"]
CLOCK_CELLS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_slgcp", "sg13g2_lgcp", "sg13g2_mux2")


# Reading

def read_settings(level):
    """The numbers that flow/LEVEL/setup.tcl sets."""
    settings = {}
    for line in (ROOT / "flow" / level / "setup.tcl").read_text().splitlines():
        match = re.match(r"\s*set\s+(?:::)?(\w+)\s+(\S+)", line)
        if match:
            value = match.group(2)
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not Path(path).exists():
            continue
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        numbers = [float(n) / self.units for n in re.search(r"DIEAREA (.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
        self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) ([-\d]+) ([-\d]+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y = float(match.group(2)) / self.units, float(match.group(3)) / self.units
            count_x, step_x = int(match.group(5)), float(match.group(7)) / self.units
            self.rows.append((x, y, x + count_x * step_x))
        self.components = {}
        body = self.section(text, "COMPONENTS")
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)\s+(\S+)", entry, re.S)
            if match:
                name = match.group(1).replace("\\", "")
                self.components[name] = (match.group(2), float(match.group(4)) / self.units,
                                         float(match.group(5)) / self.units, match.group(6))
            elif re.search(r"-\s+(\S+)\s+(\S+)", entry):
                name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
                self.components[name.replace("\\", "")] = (master, None, None, None)
        self.pins = {}
        for entry in self.section(text, "PINS").split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name or "+ USE POWER" in entry or "+ USE GROUND" in entry:
                continue
            layer = re.search(r"LAYER\s+(\S+)", entry)
            place = re.search(r"(?:PLACED|FIXED)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)", entry)
            self.pins[name.group(1).replace("\\", "")] = (
                layer.group(1) if layer else None,
                float(place.group(1)) / self.units if place else None,
                float(place.group(2)) / self.units if place else None)
        self.stripes = defaultdict(set)
        for entry in self.section(text, "SPECIALNETS").split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                # A wire has a width and two points; a via is written on its bottom layer with width 0
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+[1-9]\d*\s+\+\s+SHAPE\s+STRIPE\s+\([^)]*\)\s+\(", entry):
                    self.stripes[name.group(1)].add(layer)
        self.nets = {}
        for entry in self.section(text, "NETS").split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
                self.nets[name.group(1).replace("\\", "")] = [(c.replace("\\", ""), p) for c, p in pins]

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""


# Geometry

def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def side_of(pin, die):
    _, x, y = pin
    distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    return min(distances, key=distances.get)


# DEF orientations: N is R0, W is R90, S is R180, E is R270
ORIENT = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


class Checker:
    def __init__(self, level, design, settings, sizes):
        self.level, self.design, self.settings, self.sizes = level, design, settings, sizes
        self.failures = []
        self.passed = 0

    def rule(self, name, ok, detail):
        if ok:
            self.passed += 1
        else:
            self.failures.append(f"{name}: {detail}")

    def macros(self, pattern):
        return sorted((n, c) for n, c in self.design.components.items()
                      if re.search(pattern, n) and c[1] is not None and not c[0].startswith("sg13g2_"))

    def cell_area(self):
        area = 0.0
        for master, x, _, _ in self.design.components.values():
            if master.startswith("sg13g2_") and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
                width, height = self.sizes.get(master, (0.0, 0.0))
                area += width * height
        return area

    def macro_area(self):
        area = 0.0
        for master, x, _, _ in self.design.components.values():
            if not master.startswith("sg13g2_"):
                width, height = self.sizes.get(master, (0.0, 0.0))
                area += width * height
        return area

    def core_box(self):
        rows = self.design.rows
        return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 3.78)

    # Rules shared by both levels

    def outline(self):
        die = self.design.die
        width, height = die[2] - die[0], die[3] - die[1]
        expected = (self.settings["die_width"], self.settings["die_height"])
        self.rule("outline", abs(width - expected[0]) < 0.01 and abs(height - expected[1]) < 0.01,
                  f"die {width:.2f} x {height:.2f} um, setup.tcl gives {expected[0]} x {expected[1]}")

    def keep_outs(self):
        halo = self.settings.get("sram_halo", 4.0) - 0.01
        blocks = [grow(box_of(c, self.sizes), halo) for _, c in self.macros(r".") if not c[0].startswith("sg13g2_")]
        inside = 0
        for name, component in self.design.components.items():
            if not component[0].startswith("sg13g2_") or component[1] is None:
                continue
            box = box_of(component, self.sizes)
            if any(overlap(box, block) for block in blocks):
                inside += 1
                example = name
        self.rule("keep_outs", inside == 0, f"{inside} cells inside a macro's halo, such as {example if inside else ''}")

    def layers(self):
        top = self.settings["flow_top_layer"]
        allowed = LAYERS[: LAYERS.index(top) + 1]
        limits = (ROOT / "signoff" / f"{self.level}.limits.toml").read_text()
        locked = re.search(r'^top_layer\s*=\s*"(\S+)"', limits, re.M).group(1)
        self.rule("routing_layers", top == locked, f"the flow routes signals up to {top}, the limits say {locked}")
        high = [n for n, (layer, _, _) in self.design.pins.items() if layer and layer not in allowed]
        self.rule("pin_layers", not high, f"{len(high)} signal pins above {top}, such as {high[:3]}")

    def pins_placed(self):
        loose = [n for n, (_, x, _) in self.design.pins.items() if x is None]
        self.rule("pins_placed", not loose, f"{len(loose)} pins not placed, such as {loose[:3]}")

    def pins_in_span(self, rule, names, side, low, high):
        die = self.design.die
        bad = []
        for name in names:
            pin = self.design.pins[name]
            if pin[1] is None:
                continue
            along = pin[1] if side in ("north", "south") else pin[2]
            if side_of(pin, die) != side or not (low - 0.5 <= along <= high + 0.5):
                bad.append(name)
        self.rule(rule, names and not bad,
                  f"{len(bad)} of {len(names)} pins off the {side} edge between {low:.1f} and {high:.1f} um, such as {bad[:3]}")

    def pins_matching(self, *patterns):
        return [n for n in self.design.pins if any(re.match(p, n) for p in patterns)]

    def clock_at_centre(self, centre):
        pin = self.design.pins.get("clk")
        ok = pin is not None and pin[1] is not None and side_of(pin, self.design.die) == "north" and abs(pin[1] - centre) < 5.0
        self.rule("clock_pin", ok, f"clk at {pin[1:] if pin else None}, wanted on the north edge at x = {centre:.1f}")

    # Scan chains, traced through buffers from each scan input to its output

    def chains(self, inputs, outputs):
        net_of, loads = {}, defaultdict(list)
        for net, pins in self.design.nets.items():
            for component, pin in pins:
                net_of[(component, pin)] = net
                loads[net].append((component, pin))
        masters = {n: c[0] for n, c in self.design.components.items()}
        scan_flops = {n for n, m in masters.items() if m.startswith("sg13g2_sdf")}
        if not any(net_of.get((flop, "SCD")) not in (net_of.get((flop, "Q")), net_of.get((flop, "Q_N")))
                   for flop in scan_flops):
            self.rule("scan_chains", True, "")
            return

        def next_stop(nets, port):
            """The scan flop or the scan output that a net reaches, through buffers and inverter pairs."""
            todo, seen = list(nets), set()
            while todo:
                net = todo.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                for component, pin in loads[net]:
                    if component == "PIN" and pin == port:
                        return port
                    if pin == "SCD" and component in scan_flops:
                        return component
                    if pin == "A" and masters.get(component, "").startswith(("sg13g2_buf", "sg13g2_inv")):
                        todo += [net_of.get((component, "X")), net_of.get((component, "Y"))]
            return None

        domain = {}
        for clock in ("clk", "apb_clk"):
            todo, seen = [net_of.get(("PIN", clock))], set()
            while todo:
                net = todo.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                for component, pin in loads[net]:
                    master = masters.get(component, "")
                    if component in scan_flops and pin == "CLK":
                        domain[component] = clock
                    elif master.startswith(CLOCK_CELLS):
                        todo += [net_of.get((component, out)) for out in ("X", "Y", "GCLK")]

        reached, lengths = set(), []
        for chain_in, chain_out in zip(inputs, outputs):
            stop, chain = next_stop([net_of.get(("PIN", chain_in))], chain_out), []
            while stop not in (None, chain_out) and stop not in reached:
                reached.add(stop)
                chain.append(stop)
                stop = next_stop([net_of.get((stop, "Q")), net_of.get((stop, "Q_N"))], chain_out)
            ended = stop == chain_out
            clocks = {domain.get(flop, "none") for flop in chain}
            self.rule(f"scan_chain {chain_in}", ended and chain and len(clocks) == 1,
                      f"{len(chain)} flops on {sorted(clocks)}, {'reaches' if ended else 'does not reach'} {chain_out}")
            self.rule(f"scan_length {chain_in}", len(chain) <= CHAIN_LIMIT,
                      f"{len(chain)} flops, the limit is {CHAIN_LIMIT}")
            lengths.append((chain_in, len(chain), clocks))
        missing = scan_flops - reached
        self.rule("scan_coverage", not missing, f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
        by_clock = defaultdict(list)
        for name, length, clocks in lengths:
            by_clock[tuple(sorted(clocks))].append(length)
        for clocks, counts in by_clock.items():
            mean = sum(counts) / len(counts)
            self.rule(f"scan_balance {'/'.join(clocks)}", max(counts) - min(counts) <= max(2, CHAIN_BALANCE * mean),
                      f"chains of {counts} flops")
        found = {clocks[0]: len(counts) for clocks, counts in by_clock.items() if len(clocks) == 1}
        self.rule("scan_domains", found == CHAINS[self.level], f"chains by clock {found}, wanted {CHAINS[self.level]}")
        print(f"{self.level} scan chains: " + ", ".join(f"{n} {l}" for n, l, _ in lengths))

    def scan_ports(self):
        """The level's own chains: the scan ports after those of the partitions below."""
        first = PARTITIONS * sum(CHAINS["tsn_port"].values()) if self.level == "tsn_switch" else 0
        count = first + sum(CHAINS[self.level].values())
        ports = {name for name in self.design.pins if re.fullmatch(r"scan_(in|out)\[\d+\]", name)}
        wanted = {f"scan_{side}[{index}]" for side in ("in", "out") for index in range(count)}
        self.rule("scan_ports", ports == wanted, f"{len(ports) // 2} scan port pairs, wanted {count}")
        self.chains([f"scan_in[{i}]" for i in range(first, count)], [f"scan_out[{i}]" for i in range(first, count)])


def check_partition(checker):
    design, settings = checker.design, checker.settings
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    checker.outline()
    checker.pins_placed()
    checker.layers()
    checker.keep_outs()

    # Utilization of the rows by standard cells
    row_area = sum((r[2] - r[0]) * 3.78 for r in design.rows)
    cells = checker.cell_area()
    limit = settings["place_density"]
    checker.rule("utilization", 0.3 <= cells / row_area <= limit + 0.05,
                 f"cells fill {cells / row_area:.1%} of the rows, the flow allows up to {limit + 0.05:.0%}")

    # SRAM columns: west column turned R90 with pins east, east columns R270 with pins west
    west = checker.macros(r"u_ing.*u_queue_ram|u_gate.*u_list_ram")
    east = checker.macros(r"u_eg.*u_bank[0-3]_ram")
    checker.rule("macro_count", len(west) == 2 and len(east) == 4, f"{len(west)} west and {len(east)} east SRAMs, wanted 2 and 4")
    for name, component in west:
        box = box_of(component, checker.sizes)
        checker.rule(f"macro {name}", ORIENT[component[3]] == "R90" and box[0] < die[0] + 0.2 * width,
                     f"{ORIENT[component[3]]} at x = {box[0]:.1f}, wanted R90 in the west column")
        north = "queue" in name
        centre = (box[1] + box[3]) / 2
        checker.rule(f"half {name}", (centre > height / 2) == north,
                     f"centre at y = {centre:.1f}, wanted in the {'northern' if north else 'southern'} half")
    for name, component in east:
        box = box_of(component, checker.sizes)
        checker.rule(f"macro {name}", ORIENT[component[3]] == "R270" and box[2] > die[0] + 0.6 * width,
                     f"{ORIENT[component[3]]} at x = {box[0]:.1f}, wanted R270 in the east columns")
    channel = min((box_of(c, checker.sizes)[0] for _, c in east), default=0) - max((box_of(c, checker.sizes)[2] for _, c in west), default=0)
    checker.rule("logic_channel", channel >= 300.0, f"logic channel {channel:.1f} um wide, wanted 300 um or more")

    # Pins by edge and stretch
    half = die[0] + width / 2
    checker.pins_in_span("pins pcs_rx", checker.pins_matching(r"pcs_rx"), "south", die[0], half)
    checker.pins_in_span("pins pcs_tx", checker.pins_matching(r"pcs_tx"), "south", half, die[2])
    checker.pins_in_span("pins xbi", checker.pins_matching(r"xbi_"), "north", die[0], half)
    checker.pins_in_span("pins xbo", checker.pins_matching(r"xbo_"), "north", half, die[2])
    checker.pins_in_span("pins north", checker.pins_matching(r"sid_", r"ptp_", r"cfg_", r"evt_", r"rst_n", r"scan_", r"test_mode"),
                         "north", die[0], die[2])
    checker.clock_at_centre(half)
    checker.scan_ports()

    # Supply straps of both nets on each grid layer
    for net in ("VDD", "VSS"):
        missing = [layer for layer in GRID_LAYERS if layer not in design.stripes[net]]
        checker.rule(f"grid_layers {net}", not missing,
                     f"straps on {sorted(design.stripes[net]) or 'no layer'}, missing {missing}")


def check_top(checker, partition_def):
    design, settings = checker.design, checker.settings
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    checker.outline()
    checker.pins_placed()
    checker.layers()
    checker.keep_outs()
    checker.rule("aspect", abs(width / height - 1.5) < 0.02, f"die {width:.0f} x {height:.0f} um is not 3:2")

    # Partitions: four columns along the south edge, port 0 at the west, 20 um apart
    ports = checker.macros(r"^u_port[0-3]$")
    checker.rule("partition_count", len(ports) == 4, f"{len(ports)} partitions placed")
    boxes = [box_of(c, checker.sizes) for _, c in ports]
    for (name, component), box in zip(ports, boxes):
        checker.rule(f"partition {name}", ORIENT[component[3]] == "R0" and abs(box[1] - die[1] - settings["partition_bottom"]) < 0.01,
                     f"{ORIENT[component[3]]} with its south edge {box[1] - die[1]:.2f} um from the die's")
    gaps = [b[0] - a[2] for a, b in zip(boxes, boxes[1:])]
    # The partitions stand on the 0.48 um track grid, so a channel may differ from the setting by a pitch
    checker.rule("partition_channels", gaps and all(abs(g - settings["partition_channel"]) <= 0.48 and g <= 40.0 for g in gaps),
                 f"channels of {gaps} um between partitions")

    # SRAMs: unrotated in a row under the north edge
    for name, component in checker.macros(r"u_psfp.*_ram"):
        box = box_of(component, checker.sizes)
        checker.rule(f"macro {name}", ORIENT[component[3]] == "R0" and die[3] - box[3] < 10.0,
                     f"{ORIENT[component[3]]} with its top {die[3] - box[3]:.1f} um under the die's north edge")

    # Utilization over the core: every level's cells and macros
    if partition_def:
        inner = Checker("tsn_port", Def(partition_def), read_settings("tsn_port"), checker.sizes)
        partition_cells = inner.cell_area() + inner.macro_area()
        margin = settings["core_margin"]
        core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
        total = checker.cell_area() + checker.macro_area() - 4 * width_height(checker.sizes, "tsn_port") + 4 * partition_cells
        share = total / ((core[2] - core[0]) * (core[3] - core[1]))
        checker.rule("utilization", 0.50 <= share <= 0.75, f"all levels' cells and macros fill {share:.1%} of the core")

    # Pins: PCS under their partition, APB and test on the north edge, clk at its centre
    for port, box in enumerate(boxes):
        checker.pins_in_span(f"pins pcs{port}", checker.pins_matching(rf"pcs{port}_"), "south", box[0], box[2])
    south_band(checker, [name for name, _ in ports], die[1] + settings["partition_bottom"])
    checker.pins_in_span("pins apb", checker.pins_matching(r"apb_", r"irq", r"rst_n"), "north", die[0], die[2])
    checker.pins_in_span("pins test", checker.pins_matching(r"scan_", r"test_mode"), "north", die[0], die[2])
    checker.clock_at_centre(die[0] + width / 2)
    checker.scan_ports()


def south_band(checker, partitions, band_top):
    """Rows under the partitions, and every PCS port's buffer, with any cells that repair put behind it,
    in them under the port's own pin."""
    design, settings = checker.design, checker.settings
    die = design.die
    boxes = [box_of(design.components[name], checker.sizes) for name in partitions]
    rows = [r for r in design.rows if r[1] + 3.78 <= band_top + 0.01]
    wanted = int(settings["band_rows"])
    across = boxes and all(r[0] <= min(b[0] for b in boxes) and r[2] >= max(b[2] for b in boxes) for r in rows)
    checker.rule("band_rows", len(rows) == wanted and across,
                 f"{len(rows)} rows under the partitions, wanted {wanted} running under all of them")

    net_of, loads, nets_of = {}, defaultdict(list), defaultdict(list)
    for net, pins in design.nets.items():
        for component, pin in pins:
            net_of[(component, pin)] = net
            loads[net].append((component, pin))
            nets_of[component].append(net)
    reach = settings["pcs_buffer_reach"]
    unbuffered, astray, behind = [], [], 0
    for name in checker.pins_matching(r"pcs\d_"):
        _, pin_x, _ = design.pins[name]
        net = net_of.get(("PIN", name))
        if net is None or pin_x is None or any(c in partitions for c, _ in loads[net]):
            unbuffered.append(name)
            continue
        # Cells from the pin to the partition, the port's own buffer first
        path, todo, seen = [], [net], {net}
        while todo:
            current = todo.pop(0)
            for component, _ in loads[current]:
                if component in path or not design.components.get(component, ("",))[0].startswith("sg13g2_"):
                    continue
                path.append(component)
                for other in nets_of[component]:
                    if other not in seen:
                        seen.add(other)
                        todo.append(other)
        if not path:
            unbuffered.append(name)
            continue
        behind += len(path) - 1
        for component in path:
            box = box_of(design.components[component], checker.sizes)
            centre = (box[0] + box[2]) / 2
            if box[1] < die[1] or box[3] > band_top + 0.01 or abs(centre - pin_x) > reach:
                astray.append(f"{component} ({centre:.1f}, {box[1]:.1f}) for {name} at x = {pin_x:.1f}")
    checker.rule("pcs_buffers", not unbuffered,
                 f"{len(unbuffered)} PCS pins without a buffer, such as {unbuffered[:3]}")
    checker.rule("pcs_band", not astray,
                 f"{len(astray)} cells of PCS ports outside the band or over {reach} um from their pin, such as {astray[:2]}")
    print(f"{checker.level} band: {len(rows)} rows, {behind} cells behind the PCS port buffers")


def width_height(sizes, master):
    width, height = sizes.get(master, (0.0, 0.0))
    return width * height


def run(level, def_path, partition_def=None, settings=None, sizes=None):
    lefs = [KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", KIT / f"sg13g2_sram/lef/{SRAM64}.lef",
            KIT / f"sg13g2_sram/lef/{SRAM32}.lef", ROOT / "build/tsn_port/tsn_port.lef"]
    checker = Checker(level, Def(def_path), settings or read_settings(level), {**read_lef_sizes(lefs), **(sizes or {})})
    if level == "tsn_port":
        check_partition(checker)
    else:
        check_top(checker, partition_def)
    return checker


def listed(path=ROOT / "signoff" / "pending"):
    if not path.exists():
        return set()
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}


def report(checker, path):
    # A failed rule that signoff/pending lists as floorplan_RULE_LEVEL stays open, not passed
    keys = listed()
    unlisted = 0
    for failure in checker.failures:
        key = f"floorplan_{failure.split(':')[0].split()[0]}_{checker.level}"
        if key in keys:
            print(f"open {checker.level} {failure} (listed as {key})")
        else:
            print(f"FAIL {checker.level} {failure}")
            unlisted += 1
    print(f"{checker.level} floorplan ({path}): {checker.passed} passed, {len(checker.failures)} failed, {unlisted} not listed")
    return unlisted == 0


def self_test():
    """Each case names its level and the rules it must fail, or none, in its first comment line, and the
    settings it was drawn for in '# set' lines."""
    # The floorplan's cases are named by level; other checks keep DEF cases of their own there
    cases = sorted(case for pattern in ("partition_*.def", "top_*.def") for case in (ROOT / "tests" / "cases").glob(pattern))
    good = 0
    for case in cases:
        header = case.read_text().splitlines()[0]
        match = re.match(r"#\s*level\s+(\S+)\s+expect\s+(.*)", header)
        level, expected = match.group(1), match.group(2).split()
        # A case keeps the outline it was drawn for: '# set NAME VALUE' lines override setup.tcl, and
        # '# size MASTER WIDTH HEIGHT' lines stand in for a block's LEF
        settings, sizes = read_settings(level), {}
        for line in case.read_text().splitlines()[1:]:
            override = re.match(r"#\s*set\s+(\S+)\s+(\S+)", line)
            if override:
                settings[override.group(1)] = float(override.group(2))
            size = re.match(r"#\s*size\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if size:
                sizes[size.group(1)] = (float(size.group(2)), float(size.group(3)))
        checker = run(level, case, settings=settings, sizes=sizes)
        failed = {f.split(":")[0] for f in checker.failures}
        if expected == ["pass"]:
            ok = not failed
        else:
            ok = all(any(f.startswith(rule) for f in failed) for rule in expected)
        print(f"{'ok' if ok else 'WRONG'} {case.name}: expected {' '.join(expected)}, failed {sorted(failed) or 'nothing'}")
        good += ok
    print(f"{good} passed, {len(cases) - good} failed")
    return cases and good == len(cases)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", nargs="?")
    parser.add_argument("def_path", nargs="?")
    parser.add_argument("--partition-def", default=str(ROOT / "build/tsn_port/place.def"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    partition = args.partition_def if Path(args.partition_def).exists() else None
    checker = run(args.level, args.def_path, partition)
    sys.exit(0 if report(checker, args.def_path) else 1)


if __name__ == "__main__":
    main()
