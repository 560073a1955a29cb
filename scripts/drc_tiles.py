#!/usr/bin/env python3
# ============================================================================
# drc_tiles.py : the kit's extra-rule DRC deck over a GDS in windows
# ============================================================================
#
# The kit's extra-rule deck (sg13g2_maximal) runs in its default hierarchical
# mode on one core and had not finished on the whole block after hours. This
# script cuts the GDS into a grid of windows, each cut out with a margin
# around it, runs the deck in its flat mode on every cut-out in parallel, and
# keeps each marker only in the window whose inside holds the centre of the
# marker's box. Markers that clipping makes at a cut-out's edge lie in the
# margin and are dropped; a marker in the overlap of two cut-outs is counted
# once.
#
# Limit: a rule that needs more context than the margin (a shape wider or a
# distance longer than the margin, across a window's edge) can be missed or
# misjudged near that edge. The deck's longest distances are 20 um (LU.a)
# and 30 um (Slt.c); the margin is 40 um by default.
#
#   drc_tiles.py run --gds G --topcell T --deck D --out DIR [options]
#   drc_tiles.py self-test --deck D --out DIR
#
# 'run' writes DIR/markers.csv (every kept marker) and DIR/summary.txt
# (markers by rule, and each window's time); it exits 1 if a window's run
# failed or a report could not be read, 0 otherwise, whatever the markers.
# 'self-test' builds a small layout with one Metal1 area fault on the edge
# between two windows and one shape that clipping cuts short in a margin,
# and fails unless the fault is reported exactly once.

import argparse
import concurrent.futures
import csv
import math
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as kdb


def windows(die, cols, rows):
    """Insides of the grid's windows, in um, row by row from the south west."""
    width = (die.right - die.left) / cols
    height = (die.top - die.bottom) / rows
    result = []
    for row in range(rows):
        for col in range(cols):
            result.append((die.left + col * width, die.bottom + row * height,
                           die.left + (col + 1) * width, die.bottom + (row + 1) * height))
    return result


def cut_out(layout, topcell, box, path):
    """Write the part of the top cell inside box (um) as its own GDS."""
    top = layout.cell(topcell)
    index = layout.clip(top.cell_index(), kdb.DBox(*box).to_itype(layout.dbu))
    out = kdb.Layout()
    out.dbu = layout.dbu
    out.create_cell(topcell).copy_tree(layout.cell(index))
    out.write(str(path))
    layout.prune_cell(index, -1)


def run_window(deck, topcell, gds, report, log, run_mode):
    start = time.time()
    command = ["klayout", "-b", "-r", str(deck),
               "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
               "-rd", f"report={report}", "-rd", f"log={log}",
               "-rd", "threads=1", "-rd", f"run_mode={run_mode}",
               "-rd", "no_recommended=false"]
    with open(str(log) + ".out", "w") as stdout:
        status = subprocess.call(command, stdout=stdout, stderr=subprocess.STDOUT)
    return status, time.time() - start


NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def read_markers(report, topcell):
    """(rule, value text, box) of every marker in a KLayout report database."""
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError(f"{report}: no items section")
    markers = []
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        if cell != topcell:
            raise ValueError(f"{report}: marker of {rule} in cell {cell}, not in {topcell}")
        values = item.find("values")
        texts = [value.text or "" for value in values.iter("value")] if values is not None else []
        if len(texts) != 1 or ":" not in texts[0]:
            raise ValueError(f"{report}: marker of {rule} not read: {texts}")
        kind, shape = texts[0].split(":", 1)
        numbers = [float(n) for n in NUMBER.findall(shape)]
        if kind.strip() not in ("polygon", "box", "edge-pair", "edge", "path") or \
                len(numbers) < 2 or len(numbers) % 2:
            raise ValueError(f"{report}: marker of {rule} not read: {texts[0]}")
        xs, ys = numbers[0::2], numbers[1::2]
        markers.append((rule, texts[0], (min(xs), min(ys), max(xs), max(ys))))
    return markers


def inside(point, box, die):
    """Half-open test, closed on the die's north and east edges."""
    x, y = point
    x1, y1, x2, y2 = box
    east = x < x2 or (x2 >= die.right and x <= x2)
    north = y < y2 or (y2 >= die.top and y <= y2)
    return x >= x1 and y >= y1 and east and north


def run(args):
    # The deck reads a relative report path from the window's own folder
    out = Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    layout = kdb.Layout()
    layout.read(args.gds)
    if layout.cell(args.topcell) is None:
        sys.exit(f"{args.gds}: no cell {args.topcell}")
    die = layout.cell(args.topcell).dbbox()
    grid = windows(die, args.cols, args.rows)
    jobs = []
    for number, box in enumerate(grid):
        x1, y1, x2, y2 = box
        cut = (max(x1 - args.margin, die.left), max(y1 - args.margin, die.bottom),
               min(x2 + args.margin, die.right), min(y2 + args.margin, die.top))
        gds = out / f"window_{number:02d}.gds"
        cut_out(layout, args.topcell, cut, gds)
        jobs.append((number, box, gds, out / f"window_{number:02d}.lyrdb",
                     out / f"window_{number:02d}.log"))
    print(f"{len(jobs)} windows of {grid[0][2] - grid[0][0]:.1f} x "
          f"{grid[0][3] - grid[0][1]:.1f} um, margin {args.margin} um, "
          f"{args.workers} at a time", flush=True)

    failed = []
    seconds = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.workers) as pool:
        futures = {pool.submit(run_window, args.deck, args.topcell, gds, report, log,
                               args.run_mode): number
                   for number, box, gds, report, log in jobs}
        for future in concurrent.futures.as_completed(futures):
            number = futures[future]
            status, elapsed = future.result()
            seconds[number] = elapsed
            print(f"window {number:02d}: exit {status}, {elapsed / 60:.1f} min", flush=True)
            if status != 0:
                failed.append(number)

    kept = []
    for number, box, gds, report, log in jobs:
        if number in failed:
            continue
        if not report.exists() or "completed in" not in Path(log).read_text():
            failed.append(number)
            continue
        try:
            markers = read_markers(report, args.topcell)
        except (ValueError, ElementTree.ParseError) as error:
            print(error, file=sys.stderr)
            failed.append(number)
            continue
        for rule, text, (x1, y1, x2, y2) in markers:
            if inside(((x1 + x2) / 2, (y1 + y2) / 2), box, die):
                kept.append((number, rule, text))

    with open(out / "markers.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["window", "rule", "marker"])
        writer.writerows(kept)
    counts = Counter(rule for _, rule, _ in kept)
    with open(out / "summary.txt", "w") as handle:
        handle.write(f"gds {args.gds}, deck {Path(args.deck).name}, {args.run_mode} mode, "
                     f"{len(jobs)} windows, margin {args.margin} um\n")
        handle.write(f"windows failed: {len(failed)}"
                     f"{' (' + ', '.join(str(n) for n in sorted(set(failed))) + ')' if failed else ''}\n")
        handle.write(f"markers: {sum(counts.values())}\n")
        for rule, count in sorted(counts.items()):
            handle.write(f"{rule:40s} {count}\n")
        for number in sorted(seconds):
            handle.write(f"window {number:02d} {seconds[number] / 60:.1f} min\n")
    print((out / "summary.txt").read_text(), end="")
    return 1 if failed else 0


def self_test(args):
    out = Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tiles_test")
    outline = layout.layer(189, 0)
    metal1 = layout.layer(8, 0)
    top.shapes(outline).insert(kdb.DBox(0, 0, 200, 100))
    # A long legal wire across the windows' edge
    top.shapes(metal1).insert(kdb.DBox(20, 60, 180, 60.5))
    # The fault: 0.2 x 0.2 um of Metal1 (under 0.09 um2), on the west side of
    # the edge at x = 100, inside both cut-outs
    top.shapes(metal1).insert(kdb.DBox(99.8, 40, 100.0, 40.2))
    # A legal shape that the west cut-out (to x = 120) cuts to 0.05 um2
    top.shapes(metal1).insert(kdb.DBox(119.9, 20, 121.0, 20.5))
    gds = out / "tiles_test.gds"
    layout.write(str(gds))
    args = argparse.Namespace(gds=str(gds), topcell="tiles_test", deck=args.deck,
                              out=str(out / "run"), cols=2, rows=1, margin=20.0,
                              workers=2, run_mode="flat")
    if run(args) != 0:
        sys.exit("self-test: a window's run failed")
    raw = read_markers(out / "run" / "window_00.lyrdb", "tiles_test")
    if sum(1 for rule, _, _ in raw if rule == "M1.d") != 2:
        sys.exit("self-test: the west cut-out should hold the fault and the cut-short "
                 f"shape as Metal1 area markers; it holds {raw}")
    rows = list(csv.DictReader(open(out / "run" / "markers.csv")))
    area = [row for row in rows if row["rule"] == "M1.d"]
    if len(area) != 1 or area[0]["window"] != "0":
        sys.exit(f"self-test: expected the Metal1 area fault once, in window 0; got {area}")
    print("drc tiles: self-test found the fault once, in its own window, "
          f"and dropped the cut-short shape ({len(rows)} markers kept)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--gds", required=True)
    run_parser.add_argument("--topcell", required=True)
    run_parser.add_argument("--deck", required=True)
    run_parser.add_argument("--out", required=True)
    run_parser.add_argument("--cols", type=int, default=4)
    run_parser.add_argument("--rows", type=int, default=4)
    run_parser.add_argument("--margin", type=float, default=40.0)
    run_parser.add_argument("--workers", type=int, default=8)
    run_parser.add_argument("--run-mode", dest="run_mode", default="flat")
    test_parser = sub.add_parser("self-test")
    test_parser.add_argument("--deck", required=True)
    test_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "run":
        sys.exit(run(args))
    self_test(args)


if __name__ == "__main__":
    main()
