#!/usr/bin/env python3
import argparse
import re
import sys

NAME = "pin_order"
CENTER_TOLERANCE = 5.0
SERDES = re.compile(r"^(sd_rx_data|sd_tx_data|rx_clk|tx_clk|rx_rst_n|tx_rst_n)(\d)(\[\d+\])?$")

# north edge from west to east, with the counts of the integration notes
NORTH = [("scan", re.compile(r"^scan_(clk|mode|en|in|out)(\[\d+\])?$"), "west end")]
NORTH += [(f"lrx{port}", re.compile(rf"^lrx_(valid|data){port}(\[\d+\])?$"), "west half") for port in range(8)]
NORTH += [("core", re.compile(r"^core_(clk|rst_n)$"), "center")]
NORTH += [(f"ltx{port}", re.compile(rf"^ltx_(valid|data|prim|ready){port}(\[\d+\])?$"), "east half") for port in range(8)]
NORTH += [("axi", re.compile(r"^(s_axi_\w+(\[\d+\])?|cfg_clk|cfg_rst_n)$"), "east end")]
COUNTS = {"scan": 73, "lrx": 1048, "core": 2, "ltx": 280, "axi": 108, "serdes": 512}


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def read_table(path):
    die = None
    lanes = {}
    pins = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "die" and len(words) == 5:
                die = [float(word) for word in words[1:]]
            elif words[0] == "lane" and len(words) == 4:
                lanes[int(words[1][len("u_lane"):])] = (float(words[2]), float(words[3]))
            elif words[0] == "edge" and words[1] == "order":
                continue
            elif words[0] in ("north", "south", "east", "west", "unplaced") and len(words) == 6:
                pins.append({"edge": words[0], "order": int(words[1]), "pin": words[2], "layer": words[3],
                             "x": float(words[4]), "y": float(words[5])})
            else:
                raise ValueError("unknown record")
        except ValueError as error:
            fail(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
    if die is None or sorted(lanes) != list(range(8)) or not pins:
        fail(f"{path} lacks the die, the eight lanes or the pins")
    return die, lanes, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    die, lanes, pins = read_table(options.table)
    center = (die[0] + die[2]) / 2
    problems = []

    # the table's own order must follow the positions along each edge
    for edge in ("north", "south", "east", "west"):
        on_edge = [pin for pin in pins if pin["edge"] == edge]
        along = "x" if edge in ("north", "south") else "y"
        if [pin["order"] for pin in on_edge] != list(range(1, len(on_edge) + 1)):
            problems.append(f"{edge} edge rows are not numbered in order")
        if any(a[along] > b[along] for a, b in zip(on_edge, on_edge[1:])):
            problems.append(f"{edge} edge rows are not in order of position")

    groups = {name: [] for name, _, _ in NORTH}
    serdes = {lane: [] for lane in range(8)}
    for pin in pins:
        match = SERDES.match(pin["pin"])
        if match:
            serdes[int(match.group(2))].append(pin)
            continue
        for name, pattern, _ in NORTH:
            if pattern.match(pin["pin"]):
                groups[name].append(pin)
                break
        else:
            problems.append(f"{pin['pin']} belongs to no group of the specification")

    rows = []
    north = [pin for pin in pins if pin["edge"] == "north"]
    rank = {name: index for index, (name, _, _) in enumerate(NORTH)}
    sequence = []
    for pin in north:
        for name, pattern, _ in NORTH:
            if pattern.match(pin["pin"]):
                sequence.append((name, pin["pin"]))
    for (first, first_pin), (second, second_pin) in zip(sequence, sequence[1:]):
        if rank[second] < rank[first]:
            problems.append(f"north edge: {second_pin} ({second}) stands east of {first_pin} ({first})")
            break

    for name, _, place in NORTH:
        members = groups[name]
        if not members:
            problems.append(f"group {name} has no pins")
            rows.append((name, "north", place, "-", "-", "-", 0, "MISS"))
            continue
        edges = sorted({pin["edge"] for pin in members})
        layers = ",".join(sorted({pin["layer"] for pin in members}))
        low = min(pin["x"] for pin in members)
        high = max(pin["x"] for pin in members)
        ok = edges == ["north"]
        if place == "west half":
            ok = ok and high < center
        elif place == "east half":
            ok = ok and low > center
        elif place == "center":
            ok = ok and abs(low - center) <= CENTER_TOLERANCE and abs(high - center) <= CENTER_TOLERANCE
        elif place == "west end":
            ok = ok and all(low <= pin["x"] for pin in north)
        elif place == "east end":
            ok = ok and all(high >= pin["x"] for pin in north)
        if not ok:
            problems.append(f"group {name} on {','.join(edges)} from {low:.3f} to {high:.3f} um, not at the {place}")
        rows.append((name, "north", place, ",".join(edges), layers, f"{low:.3f} to {high:.3f}", len(members),
                     "ok" if ok else "MISS"))

    for lane in range(8):
        members = serdes[lane]
        low_lane, high_lane = lanes[lane]
        if not members:
            problems.append(f"lane {lane} has no SerDes pins")
            rows.append((f"serdes{lane}", "south", f"below u_lane{lane}", "-", "-", "-", 0, "MISS"))
            continue
        edges = sorted({pin["edge"] for pin in members})
        layers = ",".join(sorted({pin["layer"] for pin in members}))
        low = min(pin["x"] for pin in members)
        high = max(pin["x"] for pin in members)
        ok = edges == ["south"] and low >= low_lane and high <= high_lane
        if not ok:
            problems.append(f"lane {lane} SerDes pins on {','.join(edges)} from {low:.3f} to {high:.3f} um, "
                            f"u_lane{lane} spans {low_lane:.3f} to {high_lane:.3f} um")
        rows.append((f"serdes{lane}", "south", f"below u_lane{lane}", ",".join(edges), layers,
                     f"{low:.3f} to {high:.3f}", len(members), "ok" if ok else "MISS"))

    counts = {
        "scan": len(groups["scan"]), "core": len(groups["core"]), "axi": len(groups["axi"]),
        "lrx": sum(len(groups[f"lrx{port}"]) for port in range(8)),
        "ltx": sum(len(groups[f"ltx{port}"]) for port in range(8)),
        "serdes": sum(len(members) for members in serdes.values()),
    }
    for key, expected in COUNTS.items():
        if counts[key] != expected:
            problems.append(f"{counts[key]} {key} pins, the integration notes give {expected}")
    if len(pins) != sum(COUNTS.values()):
        problems.append(f"{len(pins)} signal pins, the integration notes give {sum(COUNTS.values())}")
    for pin in pins:
        if pin["edge"] in ("east", "west", "unplaced"):
            problems.append(f"{pin['pin']} is {'unplaced' if pin['edge'] == 'unplaced' else 'on the ' + pin['edge'] + ' edge'}")

    with open(options.report, "w") as report:
        report.write(f"{NAME}: {options.table}, die center x {center:.3f} um, {len(pins)} signal pins\n")
        report.write(f"{'group':<9} {'spec edge':<9} {'spec place':<15} {'found':<7} {'layers':<8} "
                     f"{'x span (um)':<22} {'pins':>5}  result\n")
        for row in rows:
            report.write(f"{row[0]:<9} {row[1]:<9} {row[2]:<15} {row[3]:<7} {row[4]:<8} {row[5]:<22} {row[6]:>5}  {row[7]}\n")
        report.write("counts: " + ", ".join(f"{key} {counts[key]} of {COUNTS[key]}" for key in COUNTS) + "\n")
        for problem in problems:
            report.write(f"mismatch: {problem}\n")
        report.write(f"FAIL {NAME}: {problems[0]}\n" if problems else f"PASS {NAME}\n")
    print(open(options.report).read(), end="")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
