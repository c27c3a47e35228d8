#!/usr/bin/env python3
"""Four-state check that a level's outputs are known after reset, with every input idle."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("tsn_port", "tsn_switch")

# Known from the reset synchronizer (3 cycles) and the table initialisation (256 cycles) on
SETTLE_CYCLES = 260


def design_files(level):
    listing = subprocess.run([sys.executable, "scripts/design_files.py", level], cwd=ROOT, check=True,
                             capture_output=True, text=True)
    return [line for line in listing.stdout.split() if line]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the level's file RTL")
    parser.add_argument("--netlist", nargs="+", help="netlists to simulate instead of the RTL (the top's first)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--settle", type=int, default=SETTLE_CYCLES, help="clk cycles after release")
    parser.add_argument("--cycles", type=int, default=500, help="clk cycles run after release")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if args.netlist:
        sources = [str(Path(netlist).resolve()) for netlist in args.netlist]
    else:
        sources = design_files(args.level)
    for entry in args.replace:
        original, _, copy = entry.partition("=")
        if original not in sources:
            print(f"xcheck: {original} is not a file of {args.level}")
            return 1
        sources[sources.index(original)] = copy
    missing = [source for source in sources if not (ROOT / source).is_file()]
    if missing:
        print(f"xcheck: missing {' '.join(missing)}")
        return 1

    log = out / f"{args.level}.log"
    command = ["bash", "tools/xcheck_sim.sh", args.level, str(args.seed), "tb/xcheck_tb.sv"] + sources + [
        f"+settle_cycles={args.settle}", f"+run_cycles={args.cycles}"]
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    print(f"{args.level}: simulation took {time.time() - started:.0f} s, exit {result.returncode} ({log})")

    text = log.read_text(errors="replace")
    rows = re.findall(r"^XCHECK (\S+) unknown_cycles (\d+) last_unknown (-?\d+) exposed_cycles (\d+) "
                      r"last_exposed (-?\d+) widest (\d+) (pass|FAIL)$", text, flags=re.M)
    finished = re.search(r"^XCHECK cycles (\d+) settle (\d+)$", text, flags=re.M)
    errors = [line for line in text.splitlines() if line.startswith(("ERROR", "FATAL", "Error", "error"))]

    print(f"{'output':<18} {'unknown':>7} {'last':>5} {'exposed':>7} {'last':>5} {'bits':>4}  result")
    for name, unknown, last_unknown, exposed, last_exposed, widest, verdict in rows:
        print(f"{name:<18} {unknown:>7} {last_unknown:>5} {exposed:>7} {last_exposed:>5} {widest:>4}  {verdict}")
    failed = [row[0] for row in rows if row[6] == "FAIL"]
    ok = result.returncode == 0 and rows and finished and not failed
    for line in errors[:20]:
        print(f"xcheck: {line}")
    if not rows or not finished:
        print("xcheck: the bench gave no result")
    if failed:
        print(f"xcheck: unknown after cycle {args.settle}: {' '.join(failed)}")
    print(f"{args.level}: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
