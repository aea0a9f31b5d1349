#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

NAME = "eco_chains"


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="expected chain order of the ECO tile")
    parser.add_argument("--frozen", required=True, help="chain order of the frozen tile (scripts/scan_shift.py chains.txt)")
    parser.add_argument("--stitched", required=True, help="chain file written by the ECO")
    parser.add_argument("--order", required=True, help="chain order file to write")
    parser.add_argument("--lengths", required=True, help="chain lengths to write, in the stitching log's words")
    args = parser.parse_args()

    chains = {}
    for line in Path(args.frozen).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "chain":
            chains[int(fields[1])] = fields[2:]
    if not chains:
        fail(f"{args.frozen} holds no chain")
    ahead_of = None
    registers = []
    for line in Path(args.stitched).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["ahead_of"] and len(fields) == 2:
            ahead_of = plain(fields[1])
        elif fields[:1] == ["register"] and len(fields) == 2:
            registers.append(plain(fields[1]))
        elif fields:
            fail(f"unparsed line in {args.stitched}: {line}")
    if ahead_of is None or not registers:
        fail(f"{args.stitched} names no stitch point or no register")
    hits = [(number, elements.index(ahead_of)) for number, elements in chains.items() if ahead_of in elements]
    if len(hits) != 1:
        fail(f"{ahead_of} is on {len(hits)} chains of {args.frozen}")
    number, position = hits[0]
    if number not in (32, 33):
        fail(f"{ahead_of} is on chain {number}, not a top core chain")
    chains[number][position:position] = registers
    with open(args.order, "w") as handle:
        for chain, elements in sorted(chains.items()):
            handle.write(f"chain {chain} " + " ".join(elements) + "\n")
    # the lengths of the top's own chains, which hold flops alone
    with open(args.lengths, "w") as handle:
        for chain in (32, 33, 34):
            flops = [element for element in chains[chain] if not element.startswith("scan_lockup_")]
            handle.write(f"Scan chain {chain} holds {len(flops)} flops.\n")
    print(f"PASS {NAME}: {len(registers)} registers on chain {number} ahead of {ahead_of}, at position {position}")


if __name__ == "__main__":
    main()
