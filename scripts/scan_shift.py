#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist through every chain."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAM_MODELS = [KIT / "sg13g2_sram/verilog" / name for name in (
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]

# Levels: clocks in the bench's order, and the partition below. Every scan_in bit starts a chain.
LEVELS = {
    "tsn_port": {"clocks": ["clk"], "partition": None},
    "tsn_switch": {"clocks": ["clk", "apb_clk"], "partition": "tsn_port"},
}

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")


class TraceError(Exception):
    pass


# Netlist reading

def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def split_top(text, separator=","):
    parts, depth, start = [], 0, 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return [part.strip() for part in parts]


def module_ports(path):
    """Port directions and widths of every module in a Verilog file."""
    modules = {}
    text = strip_comments(Path(path).read_text())
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        ports = {}
        for decl in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[[^\]]+\])?\s*([^;]*);",
                                match.group(2)):
            width = bus_range(decl.group(2))
            for name in decl.group(3).split(","):
                name = name.strip()
                if re.fullmatch(r"\w+", name):
                    ports[name] = (decl.group(1), width)
        modules[match.group(1)] = ports
    return modules


def bus_range(text):
    if not text:
        return None
    high, low = (int(value) for value in re.findall(r"-?\d+", text)[:2])
    return (high, low)


def range_bits(name, width):
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Netlist:
    def __init__(self, path, top):
        text = strip_comments(Path(path).read_text())
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
        if not match:
            raise TraceError(f"{path} has no module {top}")
        body = match.group(1)
        self.top = top
        self.widths = {}
        self.ports = {}
        for decl in re.finditer(r"^\s*(input|output|inout|wire)\s*(\[[^\]]+\])?\s*([^;]*);", body, flags=re.M):
            width = bus_range(decl.group(2))
            for name in decl.group(3).split(","):
                name = name.strip()
                if not name:
                    continue
                if width:
                    self.widths[name] = width
                if decl.group(1) != "wire":
                    self.ports[name] = decl.group(1)
        self.aliases = {}
        for assign in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, flags=re.M):
            left, right = self.bits(assign.group(1)), self.bits(assign.group(2))
            for bit_left, bit_right in zip(left, right):
                self.aliases[bit_left] = bit_right
        self.cells = {}
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\)\s*;", flags=re.M | re.S)
        for found in instance.finditer(body):
            cell, name, pins = found.group(1), found.group(2), found.group(3)
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin in split_top(pins):
                pin_match = re.fullmatch(r"\.(\w+)\s*\((.*)\)", pin, flags=re.S)
                if pin_match:
                    connections[pin_match.group(1)] = self.bits(pin_match.group(2).strip())
            self.cells[name.lstrip("\\")] = (cell, connections)

    def bits(self, expression):
        """Bits of an expression, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            return [bit for part in split_top(expression[1:-1]) for bit in self.bits(part)]
        if expression.startswith("\\"):
            return ["\\" + expression[1:].split()[0]]
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
        if constant:
            size = int(constant.group(1))
            digits = constant.group(3).replace("_", "")
            value = bin(int(digits, 16))[2:] if constant.group(2) == "h" else digits
            return [f"const:{bit}" for bit in value.zfill(size)[-size:]]
        sliced = re.fullmatch(r"(\w+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
        if sliced:
            return range_bits(sliced.group(1), (int(sliced.group(2)), int(sliced.group(3))))
        if re.fullmatch(r"\w+\s*\[\s*\d+\s*\]", expression):
            return [re.sub(r"\s+", "", expression)]
        if expression in self.widths:
            return range_bits(expression, self.widths[expression])
        return [expression]


# Chain tracing

class Tracer:
    def __init__(self, netlist, directions, partition_chains=None):
        self.netlist = netlist
        self.partition_chains = partition_chains or {}
        self.drivers = {}
        for name, (cell, connections) in netlist.cells.items():
            ports = directions.get(cell)
            if ports is None:
                continue
            for pin, bits in connections.items():
                if ports.get(pin, ("input",))[0] != "output":
                    continue
                width = ports[pin][1]
                indices = list(range(width[0], width[1] - 1, -1)) if width else [None]
                for index, bit in zip(indices, bits):
                    self.drivers.setdefault(bit, []).append((name, pin, index))

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def driver(self, net):
        net = self.resolve(net)
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            raise TraceError(f"net {net} has {len(drivers)} drivers")
        return net, (drivers[0] if drivers else None)

    def pin_net(self, instance, pin, index=None):
        cell, connections = self.netlist.cells[instance]
        bits = connections.get(pin)
        if not bits:
            raise TraceError(f"{instance} ({cell}) has nothing on pin {pin}")
        return bits[-1 - index] if index is not None else bits[0]

    def through_buffers(self, net, limit=200):
        """The net behind buffers and inverters, with the number of inversions."""
        inversions = 0
        for _ in range(limit):
            net, found = self.driver(net)
            if not found:
                return net, inversions, None
            instance, pin, _ = found
            cell = self.netlist.cells[instance][0]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += bool(INVERTER.match(cell))
                net = self.pin_net(instance, "A")
                continue
            return net, inversions, found
        raise TraceError(f"buffer loop behind {net}")

    def clock_of(self, instance, pin="CLK"):
        net = self.pin_net(instance, pin)
        inversions = 0
        for _ in range(400):
            net, flips, found = self.through_buffers(net)
            inversions += flips
            if not found:
                return net, inversions % 2
            gate, pin, _ = found
            if CLOCK_GATE.match(self.netlist.cells[gate][0]):
                net = self.pin_net(gate, "CLK")
                continue
            raise TraceError(f"clock of {instance} comes from {gate}.{pin}")
        raise TraceError(f"clock of {instance} not found")

    def chain(self, scan_in, scan_out):
        """Elements from scan_out back to scan_in: flops, and whole chains of a partition."""
        elements = []
        inversions = 0
        net = scan_out
        visited = set()
        while True:
            net, flips, found = self.through_buffers(net)
            inversions += flips
            if found is None:
                if net == scan_in:
                    break
                if net.split("[")[0] in self.netlist.ports:
                    raise TraceError(f"{scan_out} reaches port {net}, not {scan_in}")
                raise TraceError(f"{scan_out} reaches undriven net {net}")
            instance, pin, index = found
            if instance in visited:
                raise TraceError(f"{scan_out} loops at {instance}")
            visited.add(instance)
            cell = self.netlist.cells[instance][0]
            if cell in self.partition_chains and pin == "scan_out":
                length, flipped = self.partition_chains[cell][index]
                elements.append((instance, f"{cell} chain {index}", length))
                inversions += flipped
                net = self.pin_net(instance, "scan_in", index)
            elif pin in ("Q", "Q_N") and "SCD" in self.netlist.cells[instance][1]:
                elements.append((instance, cell, 1))
                inversions += pin == "Q_N"
                net = self.pin_net(instance, "SCD")
            else:
                raise TraceError(f"{scan_out} passes {instance} ({cell}) pin {pin}, which does not shift")
        elements.reverse()
        return elements, inversions % 2


def chain_count(netlist):
    high, low = netlist.widths["scan_in"]
    if netlist.widths.get("scan_out") != (high, low) or low != 0:
        raise TraceError(f"scan_in[{high}:{low}] and scan_out{list(netlist.widths.get('scan_out', ()))} do not pair up")
    return high + 1


def is_segment(cell):
    return " chain " in cell


def trace_level(level, netlist_path, directions, partition_chains=None, flop_report=None):
    netlist = Netlist(netlist_path, level)
    tracer = Tracer(netlist, directions, partition_chains)
    chains = []
    errors = []
    if "scan_in" not in netlist.widths or netlist.ports.get("scan_in") != "input":
        raise TraceError(f"{netlist_path} has no scan_in bus")
    for index in range(chain_count(netlist)):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        try:
            elements, inverted = tracer.chain(scan_in, scan_out)
            flops = [name for name, cell, _ in elements if not is_segment(cell)]
            segments = [name for name, cell, _ in elements if is_segment(cell)]
            clocks = {tracer.clock_of(name) for name in flops}
            if segments:
                clock_pin = LEVELS[LEVELS[level]["partition"]]["clocks"][0]
                clocks |= {tracer.clock_of(name, clock_pin) for name in segments}
            if len(clocks) > 1:
                raise TraceError(f"chain {index} mixes clocks {sorted(clocks)}")
            clock, clock_inverted = clocks.pop() if clocks else (None, 0)
            enables = [(name, "SCE") for name in flops] + [(name, "scan_en") for name in segments]
            for name, pin in enables:
                enable, flips, found = tracer.through_buffers(tracer.pin_net(name, pin))
                if found or enable != "scan_en" or flips % 2:
                    raise TraceError(f"scan enable of {name} comes from {enable}, not scan_en")
            length = sum(length for _, _, length in elements)
            chains.append({"index": index, "length": length, "inverted": inverted, "clock": clock,
                           "clock_inverted": clock_inverted, "elements": elements})
        except TraceError as error:
            errors.append(f"chain {index}: {error}")
            chains.append({"index": index, "length": None, "error": str(error)})
    on_chains = {name for chain in chains for name, cell, _ in chain.get("elements", []) if not is_segment(cell)}
    scan_flops = [name for name, (_, pins) in netlist.cells.items() if "SCD" in pins and "SCE" in pins]
    off_chains = sorted(set(scan_flops) - on_chains)
    if flop_report:
        with open(flop_report, "w") as report:
            for chain in chains:
                for name, cell, length in chain.get("elements", []):
                    report.write(f"{chain['index']} {name} {cell} {length}\n")
    return chains, errors, scan_flops, off_chains


# Simulation

def run_level(args, level, netlist_path, partition_path, out):
    directions = {}
    for model in CELL_MODELS + SRAM_MODELS:
        directions.update(module_ports(model))
    partition_chains = None
    sources = [netlist_path]
    started = time.time()
    if LEVELS[level]["partition"]:
        partition = LEVELS[level]["partition"]
        if not partition_path or not Path(partition_path).is_file():
            raise TraceError(f"no netlist of the partition {partition}: {partition_path}")
        directions.update(module_ports(partition_path))
        below, below_errors, _, below_off = trace_level(partition, partition_path, directions)
        if below_errors:
            raise TraceError("partition: " + "; ".join(below_errors))
        if below_off:
            raise TraceError(f"partition: {len(below_off)} scan flops on no chain")
        partition_chains = {partition: {chain["index"]: (chain["length"], chain["inverted"]) for chain in below}}
        sources.append(partition_path)
    chains, errors, scan_flops, off_chains = trace_level(level, netlist_path, directions, partition_chains,
                                                          out / "chains.txt")
    print(f"{level}: traced {len(scan_flops)} scan flops in {time.time() - started:.0f} s")
    if off_chains and not errors:
        errors.append(f"{len(off_chains)} scan flops on no chain, such as {off_chains[0]}")
    if errors:
        for chain in chains:
            if chain["length"] is None:
                print(f"  chain {chain['index']:2d}  untraced  {chain['error']}")
        return False, chains, errors

    clocks = LEVELS[level]["clocks"]
    with open(out / "chains.cfg", "w") as config:
        for chain in chains:
            if chain["clock"] not in clocks or chain["clock_inverted"]:
                errors.append(f"chain {chain['index']} shifts on {chain['clock']}, which the bench does not drive")
                continue
            config.write(f"{chain['index']} {chain['length']} {chain['inverted']} {clocks.index(chain['clock'])}\n")
    if errors:
        return False, chains, errors

    extra = args.extra if args.extra is not None else max(chain["length"] for chain in chains) + 16
    started = time.time()
    command = ["bash", str(ROOT / "tools/scan_sim.sh"), str(out), level, str(args.seed), str(extra), str(len(chains)),
               str(out / "chains.cfg"), str(ROOT / "tb/scan_shift_tb.sv")] + [str(source) for source in sources]
    log = out / "sim.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    print(f"{level}: simulation took {time.time() - started:.0f} s, exit {result.returncode} ({log})")

    reported = {}
    for line in log.read_text(errors="replace").splitlines():
        match = re.search(r"SCAN chain (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+) "
                          r"first_bad (-?\d+) (pass|FAIL)", line)
        if match:
            reported[int(match.group(1))] = match.groups()
    ok = result.returncode == 0
    for chain in chains:
        found = reported.get(chain["index"])
        if not found:
            errors.append(f"chain {chain['index']}: no result from the simulation")
            ok = False
            continue
        chain["result"] = found
        if found[6] != "pass" or int(found[1]) != chain["length"] or int(found[2]) < chain["length"]:
            ok = False
            errors.append(f"chain {chain['index']}: {found[6]}, {found[3]} mismatches, {found[4]} unknown")
    if result.returncode != 0 and not errors:
        errors.append(f"simulation exited {result.returncode}")
    return ok and not errors, chains, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist")
    parser.add_argument("--partition", help="netlist of the partition that the level instantiates")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, help="shifts past the longest chain (default: its length + 16)")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if not Path(args.netlist).is_file():
        print(f"scan_shift: no netlist {args.netlist}")
        return 1
    try:
        ok, chains, errors = run_level(args, args.level, Path(args.netlist).resolve(),
                                       args.partition and Path(args.partition).resolve(), out)
    except TraceError as error:
        print(f"scan_shift: {error}")
        return 1

    print(f"{'chain':>5}  {'length':>6}  {'inverted':>8}  {'clock':<8} {'compared':>8}  {'mismatches':>10}  "
          f"{'unknown':>7}  result")
    for chain in chains:
        if chain.get("length") is None:
            continue
        result = chain.get("result")
        compared, mismatches, unknown, verdict = (result[2], result[3], result[4], result[6]) if result else \
            ("-", "-", "-", "not run")
        print(f"{chain['index']:>5}  {chain['length']:>6}  {chain['inverted']:>8}  {chain['clock'] or '-':<8} "
              f"{compared:>8}  {mismatches:>10}  {unknown:>7}  {verdict}")
    for error in errors:
        print(f"scan_shift: {error}")
    print(f"{args.level}: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
