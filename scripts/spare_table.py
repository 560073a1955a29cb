#!/usr/bin/env python3
# ============================================================================
# spare_table.py : spare clusters of a DEF and their reach
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

# Cells that count neither as standard-cell area nor as logic
NOT_LOGIC_AREA = ["sg13g2_fill_*", "sg13g2_decap_*", "*tap*", "sg13g2_antennanp"]
TIE_CELLS = ["sg13g2_tie*"]
FLOP_CELLS = ["sg13g2_*df*"]
MACRO_CELLS = ["RM_IHPSG13_*"]

# Output pins of the spare masters; a spare whose output drives a net is used
OUTPUT_PINS = {"X", "Y", "Q"}

# Bins of the search for the nearest spare cell, um
SEARCH_BIN = 150.0


def default_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        return []
    return [Path(home) / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_stdcell.lef"]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
            elif master and len(words) >= 2 and words[0] == "END" and words[1] == master:
                master = None
    return sizes


def read_def_driven(path):
    """Instances with an output pin on a net (spare outputs are left open)"""
    text = Path(path).read_text()
    section = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no NETS section")
    driven = set()
    for statement in section.group(1).split(";"):
        head = statement.split("+", 1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if pin in OUTPUT_PINS:
                driven.add(inst)
    return driven


def read_def_components(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    placed = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    components = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        location = placed.search(statement)
        if not location:
            continue
        _, x, y, orient = location.groups()
        components.append((words[1], words[2], int(x) / scale, int(y) / scale, orient))
    return components


# ----------------------------------------------------------------------------
# Clusters and reach
# ----------------------------------------------------------------------------

def nearest_manhattan(point, bins, cells):
    x, y = point
    column, row = int(x // SEARCH_BIN), int(y // SEARCH_BIN)
    best = math.inf
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for cx, cy in bins.get((column + dx, row + dy), []):
                best = min(best, abs(x - cx) + abs(y - cy))
    # A cell outside the 3 x 3 bins lies more than one bin away
    if best > SEARCH_BIN:
        best = min((abs(x - cx) + abs(y - cy) for cx, cy in cells), default=math.inf)
    return best


def analyse(def_path, lef_paths, prefix, driven=None):
    sizes = read_lef_sizes(lef_paths)
    driven = driven or set()
    cluster_name = re.compile(re.escape(prefix) + r"(c\d+)_")
    clusters = defaultdict(list)
    logic = []
    standard_area = 0.0
    unknown = set()
    for name, master, x, y, orient in read_def_components(def_path):
        if matches(master, MACRO_CELLS):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x + width / 2.0, y + height / 2.0)
        if matches(master, NOT_LOGIC_AREA):
            continue
        standard_area += width * height
        found = cluster_name.match(name)
        if name.startswith(prefix) and found:
            clusters[found.group(1)].append((master, centre, width * height, name in driven))
        elif name.startswith(prefix):
            raise ValueError(f"{def_path}: spare {name} has no cluster number")
        elif not matches(master, TIE_CELLS):
            logic.append((name, centre))
    if unknown:
        raise ValueError(f"masters not in the LEF: {' '.join(sorted(unknown))}")

    rows = []
    for tag in sorted(clusters, key=lambda text: int(text[1:])):
        cells = clusters[tag]
        x = sum(cell[1][0] for cell in cells) / len(cells)
        y = sum(cell[1][1] for cell in cells) / len(cells)
        rows.append({
            "cluster": tag,
            "x": x,
            "y": y,
            "masters": Counter(cell[0] for cell in cells),
            "used": Counter(cell[0] for cell in cells if cell[3]),
            "area": sum(cell[2] for cell in cells),
        })

    # Spare gates and flip-flops by their own centres; ties do not count
    spare_cells = [cell[1] for cells in clusters.values() for cell in cells if not matches(cell[0], TIE_CELLS)]
    bins = defaultdict(list)
    for cx, cy in spare_cells:
        bins[(int(cx // SEARCH_BIN), int(cy // SEARCH_BIN))].append((cx, cy))
    farthest_manhattan = (None, -1.0)
    for name, centre in logic:
        nearest = nearest_manhattan(centre, bins, spare_cells)
        if nearest > farthest_manhattan[1]:
            farthest_manhattan = (name, nearest)

    farthest = (None, -1.0)
    centres = [(row["x"], row["y"]) for row in rows]
    for name, (x, y) in logic:
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres) if centres else math.inf
        if nearest > farthest[1]:
            farthest = (name, nearest)

    totals = Counter()
    for row in rows:
        for master, count in row["masters"].items():
            totals["cells"] += count
            if matches(master, FLOP_CELLS):
                totals["flops"] += count
            if matches(master, TIE_CELLS):
                totals["ties"] += count
        totals["used"] += sum(row["used"].values())
    return {
        "rows": rows,
        "cells": totals["cells"],
        "flops": totals["flops"],
        "ties": totals["ties"],
        "spare_area": sum(row["area"] for row in rows),
        "standard_area": standard_area,
        "logic": len(logic),
        "farthest": farthest,
        "farthest_manhattan": farthest_manhattan,
        "used": totals["used"],
    }


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def rst_table(title, header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for line in rows:
        lines.append("   " + "  ".join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append("   " + rule)
    return lines


def short_master(name):
    return name[len("sg13g2_"):] if name.startswith("sg13g2_") else name


def render(result, def_path, prefix, max_distance):
    share = 100.0 * result["spare_area"] / result["standard_area"] if result["standard_area"] else math.nan
    name, distance = result["farthest"]
    lines = [
        f".. Generated by scripts/spare_table.py from {def_path}.",
        "",
        "===========",
        "Spare cells",
        "===========",
        "",
        f"The spare cells are the instances named ``{prefix}*``. Each cluster is",
        "listed with the mean centre of its cells, and a spare whose output drives",
        "a net is counted as used. The straight-line reach is measured from each",
        "logic cell to the nearest cluster centre, and the Manhattan reach to the",
        "nearest spare gate or flip-flop.",
        "",
    ]
    rows = []
    for row in result["rows"]:
        masters = ", ".join(f"{short_master(master)} {count}" for master, count in sorted(row["masters"].items()))
        used = ", ".join(f"{short_master(master)} {count}" for master, count in sorted(row["used"].items())) or "-"
        rows.append([row["cluster"], f"{row['x']:.1f}", f"{row['y']:.1f}", masters, used, f"{row['area']:.1f}"])
    lines += rst_table("Spare clusters", ["Cluster", "X (um)", "Y (um)", "Cells", "Used", "Area (um2)"], rows)
    lines += [
        "",
        "The totals below exclude the masters "
        + ", ".join(f"``{pattern}``" for pattern in NOT_LOGIC_AREA)
        + " from the standard-cell area. Flip-flops match "
        + ", ".join(f"``{pattern}``" for pattern in FLOP_CELLS)
        + " and tie cells "
        + ", ".join(f"``{pattern}``" for pattern in TIE_CELLS)
        + ".",
        "",
    ]
    totals = [
        ["Clusters", str(len(result["rows"]))],
        ["Cells", str(result["cells"])],
        ["Flip-flops", str(result["flops"])],
        ["Tie cells", str(result["ties"])],
        ["Used (output on a net)", str(result["used"])],
        ["Left (gates and flip-flops)", str(result["cells"] - result["ties"] - result["used"])],
        ["Spare area (um2)", f"{result['spare_area']:.1f}"],
        ["Standard-cell area (um2)", f"{result['standard_area']:.1f}"],
        ["Spare share (%)", f"{share:.2f}"],
        ["Logic cells", str(result["logic"])],
        ["Largest distance to a cluster (um)", f"{distance:.1f}"],
        ["Farthest cell", f"``{name}``" if name else "none"],
        ["Largest Manhattan distance to a spare cell (um)", f"{result['farthest_manhattan'][1]:.1f}"],
        ["Farthest cell, Manhattan", f"``{result['farthest_manhattan'][0]}``" if result['farthest_manhattan'][0] else "none"],
        ["Distance limit (um)", f"{max_distance:.1f}"],
    ]
    lines += rst_table("Spare totals", ["Quantity", "Value"], totals)
    return "\n".join(lines) + "\n"


def check(result, max_distance):
    name, distance = result["farthest"]
    if not result["rows"]:
        return False, "no spare clusters found"
    if name is None:
        return False, "no logic cells found"
    verdict = distance <= max_distance
    word = "within" if verdict else "beyond"
    return verdict, f"largest distance {distance:.1f} um ({name}), {word} {max_distance:.1f} um"


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

SELF_LEF = """VERSION 5.8 ;
MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
END sg13g2_nand2_1
MACRO sg13g2_sdfrbpq_1
  CLASS CORE ;
  SIZE 16.8 BY 3.78 ;
END sg13g2_sdfrbpq_1
MACRO sg13g2_tielo
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
END sg13g2_tielo
MACRO sg13g2_fill_8
  CLASS CORE SPACER ;
  SIZE 3.84 BY 3.78 ;
END sg13g2_fill_8
END LIBRARY
"""


def self_def(far_x):
    components = [
        ("spare_c00_sdfrbpq_0", "sg13g2_sdfrbpq_1", 0, 0),
        ("spare_c00_nand2_0", "sg13g2_nand2_1", 16800, 0),
        ("spare_c00_tielo_0", "sg13g2_tielo", 18720, 0),
        ("spare_c01_nand2_0", "sg13g2_nand2_1", 200000, 0),
        ("spare_c01_tielo_0", "sg13g2_tielo", 201920, 0),
        ("u_logic_0", "sg13g2_nand2_1", 100000, 3780),
        ("u_logic_1", "sg13g2_nand2_1", far_x, 3780),
        ("u_tie_0", "sg13g2_tielo", 600000, 3780),
        ("FILLER_0", "sg13g2_fill_8", 50000, 0),
        ("u_sram", "RM_IHPSG13_1P_256x32_c2_bm_bist", 0, 100000),
    ]
    lines = ["VERSION 5.8 ;", "DESIGN self ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def self_test():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        lef = Path(folder) / "cells.lef"
        lef.write_text(SELF_LEF)
        good = Path(folder) / "good.def"
        good.write_text(self_def(250000))
        bad = Path(folder) / "bad.def"
        bad.write_text(self_def(500000))

        result = analyse(good, [lef], "spare_")
        expected = {"cells": 5, "flops": 1, "ties": 2, "logic": 2}
        for key, value in expected.items():
            if result[key] != value:
                failures.append(f"{key}: {result[key]} instead of {value}")
        if len(result["rows"]) != 2:
            failures.append(f"clusters: {len(result['rows'])} instead of 2")
        spare_area = (16.8 + 1.92 * 4) * 3.78
        standard_area = spare_area + (1.92 * 3) * 3.78
        if abs(result["spare_area"] - spare_area) > 1e-6:
            failures.append(f"spare area {result['spare_area']:.3f} instead of {spare_area:.3f}")
        if abs(result["standard_area"] - standard_area) > 1e-6:
            failures.append(f"standard-cell area {result['standard_area']:.3f} instead of {standard_area:.3f}")

        # Cluster 0 centres on x 15.28, y 1.89, and u_logic_0 on 100.96, 5.67
        distance = math.hypot(100.96 - 15.28, 5.67 - 1.89)
        name, found = result["farthest"]
        if name != "u_logic_0" or abs(found - distance) > 1e-6:
            failures.append(f"farthest {name} at {found:.3f} um instead of u_logic_0 at {distance:.3f} um")

        # Nearest spare cell of u_logic_0 is spare_c00_nand2_0 on 17.76, 1.89,
        # and of u_logic_1 (250.96, 5.67) spare_c01_nand2_0 on 200.96, 1.89
        manhattan = max((100.96 - 17.76) + (5.67 - 1.89), (250.96 - 200.96) + (5.67 - 1.89))
        name, found = result["farthest_manhattan"]
        if name != "u_logic_0" or abs(found - manhattan) > 1e-6:
            failures.append(f"Manhattan farthest {name} at {found:.3f} um instead of u_logic_0 at {manhattan:.3f} um")
        bad_reach = analyse(bad, [lef], "spare_")["farthest_manhattan"]
        far = (500.96 - 200.96) + (5.67 - 1.89)
        if bad_reach[0] != "u_logic_1" or abs(bad_reach[1] - far) > 1e-6:
            failures.append(f"Manhattan farthest of the bad layout {bad_reach} instead of u_logic_1 at {far:.3f} um")
        used = analyse(good, [lef], "spare_", {"spare_c01_nand2_0"})["used"]
        if used != 1:
            failures.append(f"used spares: {used} instead of 1")
        passed, _ = check(result, 150.0)
        if not passed:
            failures.append("the good layout fails the distance check")

        result = analyse(bad, [lef], "spare_")
        passed, message = check(result, 150.0)
        if passed:
            failures.append(f"a cell 300 um from the nearest cluster passes: {message}")
        else:
            print(f"self-test: bad layout rejected as expected, {message}")

        text = render(analyse(good, [lef], "spare_"), good, "spare_", 150.0)
        if "Generated by scripts/spare_table.py" not in text.splitlines()[0]:
            failures.append("the table header does not name its source")

    for failure in failures:
        print(f"self-test: FAIL {failure}")
    print("self-test: " + ("failed" if failures else "passed"))
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Table of the spare cell clusters of a DEF")
    parser.add_argument("def_file", nargs="?", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="cell LEF, repeatable (default: the platform's cell LEF)")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--max-distance", type=float, default=150.0, help="limit on the distance of a logic cell to its nearest cluster, um")
    parser.add_argument("--output", help="reStructuredText file, stdout when omitted")
    parser.add_argument("--self-test", action="store_true", help="check the script on synthetic DEF and LEF text")
    options = parser.parse_args()

    if options.self_test:
        return self_test()
    if not options.def_file:
        parser.error("a DEF is needed")
    lefs = options.lef or default_lefs()
    if not lefs:
        parser.error("no LEF given and FLOW_HOME is not set")

    result = analyse(options.def_file, lefs, options.prefix, read_def_driven(options.def_file))
    text = render(result, options.def_file, options.prefix, options.max_distance)
    if options.output:
        Path(options.output).write_text(text)
    else:
        sys.stdout.write(text)

    passed, message = check(result, options.max_distance)
    share = 100.0 * result["spare_area"] / result["standard_area"] if result["standard_area"] else math.nan
    print(f"spares: {len(result['rows'])} clusters, {result['cells']} cells, {result['spare_area']:.1f} um2, "
          f"{share:.2f} % of {result['standard_area']:.1f} um2", file=sys.stderr)
    print(f"spares: {message}", file=sys.stderr)
    print(f"spares: {result['used']} used; largest Manhattan distance to a spare cell "
          f"{result['farthest_manhattan'][1]:.1f} um ({result['farthest_manhattan'][0]})", file=sys.stderr)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
