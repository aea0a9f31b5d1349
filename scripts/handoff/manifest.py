#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

NAME = "handoff"
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def expected_items():
    items = {}
    for level in ("pcs_lane", "pcs_tile"):
        items[f"{level}/{level}.gds"] = (level, f"build/{level}/6_final.gds", "final")
        items[f"{level}/{level}.v"] = (level, f"build/{level}/6_final.v", "final")
        items[f"{level}/{level}.lef"] = (level, None, None)
        for corner, code in CORNERS.items():
            source = (f"build/pcs_lane/views/pcs_lane_{corner}.lib", "views") if level == "pcs_lane" else (None, None)
            items[f"{level}/{level}_{corner}.lib"] = (level, *source)
            items[f"{level}/{level}_{code}.spef"] = (level, None, None)
            for mode in ("func", "shift"):
                items[f"constraints/{level}_{mode}_{corner}.sdc"] = (level, None, None)
    items["constraints/clock_arrival.txt"] = ("both", None, None)
    items["constraints/readback.txt"] = ("both", None, None)
    items["pins/pcs_tile_pins.txt"] = ("pcs_tile", None, None)
    items["pins/pin_order.txt"] = ("pcs_tile", None, None)
    items["reports/gray_buses_slow.txt"] = ("pcs_tile flat", None, None)
    items["reports/gray_buses_fast.txt"] = ("pcs_tile flat", None, None)
    items["reports/rx_latency.txt"] = ("pcs_tile", None, None)
    for corner in CORNERS:
        items[f"reports/clock_alignment_{corner}.txt"] = ("pcs_tile", None, None)
    return items


# reports whose last verdict line must be a PASS
VERDICTS = ["constraints/clock_arrival.txt", "constraints/readback.txt", "pins/pin_order.txt", "reports/gray_buses_slow.txt",
            "reports/gray_buses_fast.txt", "reports/rx_latency.txt"] + [f"reports/clock_alignment_{corner}.txt" for corner in CORNERS]


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def commit():
    head = git("rev-parse", "--short", "HEAD")
    changes = git("status", "--porcelain").splitlines()
    return (head + "-dirty", len(changes)) if changes else (head, 0)


def stage_fingerprint(source, stage):
    hash_file = Path(source).parent / f"{stage}.hash"
    if stage == "views":
        hash_file = Path(source).parent.parent / "views.hash"
    if not hash_file.is_file():
        return None
    return hash_file.read_text().strip()[:12]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--run", default="local")
    parser.add_argument("--tile", default="", help="which tile the tile's views come from")
    options = parser.parse_args()
    folder = Path(options.dir)
    items = expected_items()
    problems = []

    try:
        revision, changes = commit()
    except (subprocess.CalledProcessError, OSError) as error:
        print(f"FAIL {NAME}: cannot read the commit: {error}")
        sys.exit(1)

    for item, (level, source, stage) in items.items():
        path = folder / item
        if not path.is_file():
            problems.append(f"{item} is missing")
        elif path.stat().st_size == 0:
            problems.append(f"{item} is empty")
        elif source and stage_fingerprint(source, stage) is None:
            problems.append(f"{item}: the flow stage {stage} of {source} has no fingerprint")
    for item in VERDICTS:
        path = folder / item
        if path.is_file() and path.stat().st_size:
            verdicts = re.findall(r"^(PASS|FAIL)( .*)?$", path.read_text(errors="replace"), re.M)
            if not verdicts:
                problems.append(f"{item} has no verdict")
            elif verdicts[-1][0] != "PASS":
                problems.append(f"{item}: FAIL{verdicts[-1][1]}")

    extra = sorted(str(path.relative_to(folder)) for path in folder.rglob("*")
                   if path.is_file() and path.relative_to(folder).parts[0] != "work" and path.name != "manifest.txt"
                   and str(path.relative_to(folder)) not in items)
    for item in extra:
        problems.append(f"{item} is not a hand-off item")

    rows = []
    for item, (level, source, stage) in items.items():
        path = folder / item
        if not path.is_file():
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        if source:
            made = f"flow {stage} ({source}, stage fingerprint {stage_fingerprint(source, stage)}), copied"
        else:
            made = "scripts/handoff"
        rows.append((item, path.stat().st_size, level, revision, options.run, digest.hexdigest()[:16], made))

    order = ["pcs_lane", "pcs_tile", "constraints", "pins", "reports"]
    rows.sort(key=lambda row: (order.index(row[0].split("/")[0]), row[0]))
    with open(folder / "manifest.txt", "w") as manifest:
        manifest.write(f"commit {revision}" + (f" ({changes} files changed or untracked)" if changes else "") +
                       f", run {options.run}\n")
        if options.tile:
            manifest.write(f"tile: {options.tile}\n")
        manifest.write("the flow stores no commit with its results: a copied item names its stage and that stage's input "
                       "fingerprint (build/LEVEL/STAGE.hash); the commit and run are those of the collection\n")
        manifest.write("parasitics: the kit has one set of extraction rules (rcx_patterns.rules, one density model), so "
                       "the SS, TT and FF files are the same extraction; each serves the timing corner of its name "
                       "(slow, typical, fast)\n")
        manifest.write("constraints: one file a level, mode and corner, because the port delays hold the clock arrival of "
                       "that corner (constraints/clock_arrival.txt)\n")
        manifest.write("work/ holds logs and intermediate files and is not part of the hand-off\n\n")
        header = ("item", "bytes", "level", "commit", "run", "sha256 (16)", "made by")
        widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(6)]
        manifest.write("  ".join(str(word).ljust(width) for word, width in zip(header, widths)) + "  " + header[6] + "\n")
        for row in rows:
            manifest.write("  ".join(str(word).ljust(width) for word, width in zip(row, widths)) + "  " + row[6] + "\n")
        for problem in problems:
            manifest.write(f"problem: {problem}\n")
        manifest.write(f"FAIL {NAME}: {len(problems)} problems, first: {problems[0]}\n" if problems else f"PASS {NAME}\n")

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{NAME}: {len(rows)} of {len(items)} items in {folder}, commit {revision}, run {options.run}, "
          f"manifest {folder / 'manifest.txt'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
