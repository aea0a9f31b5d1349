#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

NAME = "rx_latency"
LATENCY = 22
LANES = 8

# far-end offsets: the runs of the tile bench that carry them, with the offset forced on every lane
# where the run has another one of its own
OFFSETS = [
    ("+100 ppm", "ppm_fast", "+offset_ppm=100"),
    ("0 ppm", "ppm_fast", "+offset_ppm=0"),
    ("-2,400 ppm", "ppm_fast", "+offset_ppm=-2400"),
    ("spread 0 to -2,400 ppm", "ppm_slow_ssc", None),
]
GATE_RUNS = {"+100 ppm": "ppm_fast", "spread 0 to -2,400 ppm": "ppm_slow_ssc", "lanes from +100 to -2,400 ppm": "workload"}

BUFFER = re.compile(r"^HANDOFF buffer (rx|tx) lane (-?\d+) entries (\d+) fill_min (-?\d+) fill_max (-?\d+) overflow (\d+) "
                    r"underflow (\d+) writes (\d+) reads (\d+) empty_reads (\d+)$")
DELAY = re.compile(r"^HANDOFF latency lane (-?\d+) min (-?\d+) max (-?\d+) codewords (\d+)$")


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\ntimed out after {timeout} s\n")
            return None
        except OSError as error:
            handle.write(f"\n{error}\n")
            return None


def build(root, work, here):
    design = json.loads((root / "designs/pcs_tile.json").read_text())
    bench = design["bench"]
    sources = [str(here / "cells.sv")] + [str(root / name) for name in design["files"] + bench["files"]]
    sources.append(str(here / "rx_latency_bench.sv"))
    includes = [f"-I{root / folder}" for folder in bench["inc"]]
    command = ["verilator", "--timing", "--timescale", bench["timescale"], "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--Mdir", str(work / "obj"), "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module",
               "rx_latency_bench", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", "4", "--output-split-cfuncs", "1000", "--build", "-j", "4",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"] + includes + sources
    status = run(command, work / "build.log", 1800)
    if status != 0 or not (work / "obj/bench").is_file():
        fail(f"the bench did not build, see {work / 'build.log'}")


def log_name(test, offset):
    return f"run_{test}_{re.sub(r'[^0-9a-z-]+', '_', offset).strip('_')}.log"


def parse(log):
    buffers = {}
    delays = {}
    figures = {}
    verdict = None
    for line in log.read_text(errors="replace").splitlines():
        line = line.strip()
        if line.startswith("HANDOFF buffer"):
            match = BUFFER.match(line)
            if not match:
                fail(f"{log}: cannot read '{line}'")
            kind, lane = match.group(1), int(match.group(2))
            values = [int(value) for value in match.groups()[2:]]
            buffers[(kind, lane)] = dict(zip(["entries", "fill_min", "fill_max", "overflow", "underflow", "writes",
                                              "reads", "empty_reads"], values))
        elif line.startswith("HANDOFF latency"):
            match = DELAY.match(line)
            if not match:
                fail(f"{log}: cannot read '{line}'")
            delays[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif line.startswith("FIGURE "):
            words = line.split()
            if len(words) != 3:
                fail(f"{log}: cannot read '{line}'")
            figures[words[1]] = words[2]
        elif line in ("BENCH PASS", "BENCH FAIL"):
            verdict = line
    return buffers, delays, figures, verdict


def gate_figures(root, folder):
    lines = []
    for offset, test in GATE_RUNS.items():
        logs = sorted((root / folder).glob(f"run.test={test}.*.log"))
        if not logs:
            lines.append(f"  {offset:<26} no run of {test} in {folder}")
            continue
        for log in logs:
            text = log.read_text(errors="replace")
            figures = " ".join(re.findall(r"^FIGURE (\S+ \S+)$", text, re.M))
            verdict = "BENCH PASS" if "BENCH PASS" in text else "BENCH FAIL"
            lines.append(f"  {offset:<26} {log.name}: {figures or 'no figures'}, {verdict}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gate-runs", default="build/signoff/pcs_tile/gatesim/final")
    parser.add_argument("--runs", help="a folder of earlier run logs to read instead of building and running")
    options = parser.parse_args()
    root = Path.cwd()
    here = Path(__file__).resolve().parent
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    logs = {}
    if options.runs:
        for offset, test, _ in OFFSETS:
            logs[offset] = Path(options.runs) / log_name(test, offset)
    else:
        build(root, work, here)
        for offset, test, plusarg in OFFSETS:
            log = work / log_name(test, offset)
            command = [str(work / "obj/bench"), "+verilator+seed+1", f"+test={test}", "+period_ns=1"]
            if plusarg:
                command.append(plusarg)
            status = run(["prlimit", "--fsize=50000000", "--core=0"] + command, log, 600, cwd=root)
            if status is None:
                fail(f"{test} at {offset} did not finish, see {log}")
            logs[offset] = log

    problems = []
    rows = []
    for offset, test, plusarg in OFFSETS:
        if offset not in logs or not logs[offset].is_file():
            problems.append(f"no run at {offset}")
            continue
        buffers, delays, figures, verdict = parse(logs[offset])
        if verdict != "BENCH PASS":
            problems.append(f"{test} at {offset}: {verdict or 'no bench verdict'}, see {logs[offset]}")
        if plusarg and f"HANDOFF offset {float(plusarg.split('=')[1]):.1f} ppm" not in logs[offset].read_text(errors="replace"):
            problems.append(f"{test} at {offset}: the offset was not applied")
        for lane in range(LANES):
            if lane not in delays:
                problems.append(f"{offset} lane {lane}: no latency figure")
                continue
            low, high, codewords = delays[lane]
            entry = {"offset": offset, "test": test, "lane": lane, "latency": (low, high, codewords)}
            if codewords == 0:
                problems.append(f"{offset} lane {lane}: no codeword reached the port")
            elif high > LATENCY:
                problems.append(f"{offset} lane {lane}: receive latency {high} cycles, above {LATENCY}")
            for kind in ("rx", "tx"):
                if (kind, lane) not in buffers:
                    problems.append(f"{offset} lane {lane}: no {kind} buffer figures")
                    continue
                figure = buffers[(kind, lane)]
                entry[kind] = figure
                if figure["overflow"] or figure["underflow"]:
                    problems.append(f"{offset} lane {lane} {kind} buffer: {figure['overflow']} overflows, "
                                    f"{figure['underflow']} underflows")
                if figure["fill_max"] < 0:
                    problems.append(f"{offset} lane {lane} {kind} buffer: never checked after lock")
                elif figure["fill_max"] > figure["entries"]:
                    problems.append(f"{offset} lane {lane} {kind} buffer: {figure['fill_max']} entries held of "
                                    f"{figure['entries']}")
            rows.append(entry)
        if sorted({lane for _, lane in buffers}) != list(range(LANES)) or len(delays) != LANES:
            problems.append(f"{offset}: figures for {len(delays)} lanes and {len(buffers)} buffers, not 8 and 16")
        rows.append({"offset": offset, "figures": figures, "verdict": verdict, "log": logs[offset]})

    with open(options.out, "w") as report:
        report.write(f"{NAME}: receive latency and elastic buffers from the tile bench, RTL runs (Verilator), "
                     f"probes bound into every lane (scripts/handoff/rx_latency_bench.sv)\n")
        report.write("latency: buffer read to port register in core cycles for every codeword, as RX_DELAY counts it; "
                     f"limit {LATENCY}\n")
        report.write("fill: entries held, from the writes and reads themselves, from each lane's lock to the end of the run; "
                     "overflow and underflow over the whole run\n")
        report.write("empty: transmit line codewords sent as idle because the transmit buffer was empty (not an error)\n\n")
        report.write(f"{'offset':<24} {'lane':>4} {'latency':>9} {'codewords':>9}  {'rx fill':>8} {'rx over/under':>13}  "
                     f"{'tx fill':>8} {'tx over/under':>13} {'empty':>6}\n")
        for entry in rows:
            if "figures" in entry:
                figures = " ".join(f"{key} {value}" for key, value in entry["figures"].items())
                report.write(f"{entry['offset']:<24} bench: {figures}, {entry['verdict']} ({entry['log']})\n\n")
                continue
            low, high, codewords = entry["latency"]
            rx = entry.get("rx", {})
            tx = entry.get("tx", {})
            report.write(f"{entry['offset']:<24} {entry['lane']:>4} {f'{low} to {high}':>9} {codewords:>9}  "
                         f"{str(rx.get('fill_min', '-')) + ' to ' + str(rx.get('fill_max', '-')):>8} "
                         f"{str(rx.get('overflow', '-')) + ' / ' + str(rx.get('underflow', '-')):>13}  "
                         f"{str(tx.get('fill_min', '-')) + ' to ' + str(tx.get('fill_max', '-')):>8} "
                         f"{str(tx.get('overflow', '-')) + ' / ' + str(tx.get('underflow', '-')):>13} "
                         f"{tx.get('empty_reads', '-'):>6}\n")
        report.write("gate level: the sign-off run's final-netlist bench prints only the worst latency over the lanes and the "
                     "SerDes-to-port delay; no per-lane, fill or 0 ppm figures\n")
        for line in gate_figures(root, options.gate_runs):
            report.write(line + "\n")
        for problem in problems:
            report.write(f"problem: {problem}\n")
        report.write(f"FAIL {NAME}: {problems[0]}\n" if problems else f"PASS {NAME}\n")
    print(open(options.out).read(), end="")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
