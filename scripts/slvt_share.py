#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

NAME = "slvt_share"
LIMIT = 35.0
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def netlist_text(path):
    if not path.endswith(".odb"):
        return Path(path).read_text()
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "write.tcl"
        netlist = Path(folder) / "netlist.v"
        script.write_text(f"read_db {os.path.abspath(path)}\nwrite_verilog {netlist}\n")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                capture_output=True, text=True)
        if result.returncode != 0 or not netlist.exists():
            fail(f"openroad could not read {path}")
        return netlist.read_text()


def main():
    parser = argparse.ArgumentParser(description="SLVT share of a level's standard cells")
    parser.add_argument("design", nargs="?", default="build/pcs_lane/6_final.odb",
                        help="an OpenROAD database (.odb) or a structural netlist")
    args = parser.parse_args()
    if not os.path.isfile(args.design):
        fail(f"{args.design} is missing")

    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", netlist_text(args.design), flags=re.S)
    cells = Counter(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(", text, flags=re.M))
    cells.pop("module", None)

    # taps, fillers and decaps have no function and are left out, like macros
    counts = Counter()
    physical = 0
    macros = 0
    for cell, count in cells.items():
        match = re.match(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$", cell)
        if not match:
            macros += count
        elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            physical += count
        else:
            counts[match.group(2)] += count
    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cell in {args.design}")

    print(f"{NAME}: {args.design}")
    print(f"{'flavor':<8} {'instances':>9} {'share':>7}")
    for flavor, label in FLAVORS.items():
        print(f"{label:<8} {counts[flavor]:>9} {100.0 * counts[flavor] / total:>6.1f}%")
    print(f"{'total':<8} {total:>9}   (left out: {physical} taps, fillers and decaps, {macros} macro instances)")
    share = 100.0 * counts["SL"] / total
    if share > LIMIT:
        fail(f"SLVT share {share:.1f}% is over {LIMIT:.0f}%")
    print(f"PASS {NAME}")


if __name__ == "__main__":
    try:
        main()
    except FileNotFoundError as error:
        fail(f"cannot run, {error.filename} is missing")
