#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance of the parasitics estimate to extraction.

Reads the per-net samples that flow/scripts/rc_samples.tcl writes from a routed database and its
extracted SPEF, fits capacitance per micron of each routing layer over all sampled nets and
resistance per micron over two-pin nets (where the summed resistance is the path's), with the cut
resistances held at the values that the extraction uses, and writes set_layer_rc and set_wire_rc
commands for the estimate. It prints the fit and, per layer, the ratio to a reference RC file.

usage: rc_fit.py SAMPLES.csv REFERENCE_RC.tcl OUT.tcl
"""
import csv
import re
import sys

import numpy as np

ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
# wires shorter than this are mostly pin access, and the fit leaves them out
MIN_LENGTH = 5.0


def fail(message):
    print(f"rc_fit: FAIL {message}")
    sys.exit(1)


def read_reference(path):
    layers, vias, wire = {}, {}, {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                layers[match[1]] = (float(match[2]), float(match[3]))
                continue
            match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                vias[match[1]] = float(match[2])
                continue
            match = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                wire[match[1]] = (float(match[2]), float(match[3]))
    missing = [name for name in ROUTING if name not in layers] + [name for name in CUTS if name not in vias]
    if missing or set(wire) != {"signal", "clock"}:
        fail(f"{path}: no reference for {missing or 'set_wire_rc'}")
    return layers, vias, wire


def main():
    if len(sys.argv) != 4:
        fail("usage: rc_fit.py SAMPLES.csv REFERENCE_RC.tcl OUT.tcl")
    samples, reference, out = sys.argv[1:]
    layers, vias, wire = read_reference(reference)

    rows = []
    with open(samples) as stream:
        reader = csv.DictReader(stream)
        needed = {"net", "pins", "res_kohm", "cap_ff", *ROUTING, *CUTS}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{samples}: columns missing: {sorted(needed - set(reader.fieldnames or []))}")
        for row in reader:
            try:
                lengths = np.array([float(row[name]) for name in ROUTING])
                cuts = np.array([float(row[name]) for name in CUTS])
                rows.append((int(row["pins"]), float(row["res_kohm"]), float(row["cap_ff"]), lengths, cuts))
            except ValueError:
                fail(f"{samples}: unreadable row {row['net']}")
    if len(rows) < 1000:
        fail(f"{samples}: {len(rows)} nets, too few to fit")

    long_rows = [row for row in rows if row[3].sum() >= MIN_LENGTH]
    lengths = np.array([row[3] for row in long_rows])
    caps = np.array([row[2] for row in long_rows])
    # layers with too little wire in the sample keep the reference figure
    used = [index for index, name in enumerate(ROUTING) if lengths[:, index].sum() >= 500.0]
    cap_fit, *_ = np.linalg.lstsq(lengths[:, used], caps, rcond=None)

    two = [row for row in long_rows if row[0] == 2]
    two_lengths = np.array([row[3] for row in two])
    via_kohm = np.array([vias[name] for name in CUTS])
    two_res = np.array([row[1] for row in two]) - np.array([row[4] for row in two]) @ via_kohm
    res_used = [index for index in used if two_lengths[:, index].sum() >= 500.0]
    res_fit, *_ = np.linalg.lstsq(two_lengths[:, res_used], two_res, rcond=None)

    fitted = {name: list(layers[name]) for name in ROUTING}
    for index, value in zip(used, cap_fit):
        if value <= 0:
            fail(f"capacitance of {ROUTING[index]} fits to {value:.4f} fF/um")
        fitted[ROUTING[index]][1] = value
    for index, value in zip(res_used, res_fit):
        if value <= 0:
            fail(f"resistance of {ROUTING[index]} fits to {value:.5f} kohm/um")
        fitted[ROUTING[index]][0] = value

    predicted = lengths[:, used] @ cap_fit
    spread = np.abs(predicted - caps) / np.maximum(caps, 1e-3)
    print(f"rc_fit: {len(rows)} nets, {len(long_rows)} with {MIN_LENGTH} um or more, {len(two)} two-pin")
    print(f"rc_fit: capacitance fit, median error {100 * np.median(spread):.1f}%, 90th percentile {100 * np.percentile(spread, 90):.1f}%")
    print(f"{'layer':6} {'wire um':>10} {'R kohm/um':>10} {'ref':>10} {'ratio':>6} {'C fF/um':>9} {'ref':>9} {'ratio':>6}")
    for index, name in enumerate(ROUTING):
        r, c = fitted[name]
        r0, c0 = layers[name]
        print(f"{name:6} {lengths[:, index].sum():10.0f} {r:10.5f} {r0:10.5f} {r / r0:6.2f} {c:9.4f} {c0:9.4f} {c / c0:6.2f}")

    # the wire RC of placement estimates: the length-weighted mean over the layers that carry each kind
    total = lengths.sum(axis=0)
    signal_layers = [index for index in used if ROUTING[index] in ("M2", "M3", "M4", "M5", "M6", "M7")]
    weights = total[signal_layers] / total[signal_layers].sum()
    signal_r = float(sum(weights[k] * fitted[ROUTING[index]][0] for k, index in enumerate(signal_layers)))
    signal_c = float(sum(weights[k] * fitted[ROUTING[index]][1] for k, index in enumerate(signal_layers)))
    clock_r = wire["clock"][0] * signal_r / wire["signal"][0]
    clock_c = wire["clock"][1] * signal_c / wire["signal"][1]
    with open(out, "w") as stream:
        stream.write("# Generated by flow/scripts/rc_fit.py from per-net samples of a routed tile and its extraction\n")
        stream.write(f"# ({samples.split('/')[-1]}); do not edit. Capacitance in fF/um, resistance in kohm/um.\n")
        for name in ROUTING:
            r, c = fitted[name]
            stream.write(f"set_layer_rc -layer {name} -resistance {r:.5E} -capacitance {c:.5E}\n")
        stream.write(f"set_wire_rc -signal -resistance {signal_r:.5E} -capacitance {signal_c:.5E}\n")
        stream.write(f"set_wire_rc -clock -resistance {clock_r:.5E} -capacitance {clock_c:.5E}\n")
        for name in CUTS + ["V7", "V8", "V9"]:
            if name in vias:
                stream.write(f"set_layer_rc -via {name} -resistance {vias[name]:.5E}\n")
    print(f"rc_fit: wrote {out}")


main()
