#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

NAME = "clock_arrival"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    rows = []
    problems = []
    for level in ("pcs_lane", "pcs_tile"):
        for mode in ("func", "shift"):
            for corner in ("slow", "typical", "fast"):
                path = Path(options.work) / f"{level}_{mode}_{corner}.arrivals"
                lines = path.read_text().splitlines() if path.is_file() else []
                if not lines:
                    problems.append(f"no clock arrival for {level} {mode} {corner} ({path})")
                for line in lines:
                    words = line.split(maxsplit=7)
                    if len(words) != 8:
                        problems.append(f"{path}: cannot read '{line}'")
                        continue
                    rows.append(words)
    with open(options.out, "w") as out:
        out.write("clock arrival that the port delays of the written constraints assume, in ps from the ideal clock edge at the port:\n")
        out.write("mean over the clock's registers (midway between early and late at each), and the register nearest that mean,\n")
        out.write("whose early arrival is added to -min delays and late arrival to -max delays (taken off output delays)\n\n")
        out.write(f"{'level':<9} {'mode':<6} {'corner':<8} {'clock':<9} {'mean':>8} {'early':>8} {'late':>8}  reference register\n")
        for level, mode, corner, clock, mean, early, late, pin in rows:
            out.write(f"{level:<9} {mode:<6} {corner:<8} {clock:<9} {mean:>8} {early:>8} {late:>8}  {pin}\n")
        for problem in problems:
            out.write(f"problem: {problem}\n")
        out.write(f"FAIL {NAME}: {problems[0]}\n" if problems else f"PASS {NAME}\n")
    for problem in problems:
        print(f"FAIL {NAME}: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS {NAME}: {len(rows)} clocks in {options.out}")


if __name__ == "__main__":
    main()
