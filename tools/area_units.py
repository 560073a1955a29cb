#!/usr/bin/env python3
# ============================================================================
# area_units.py : standard-cell area by unit from a kept-hierarchy synthesis
# ============================================================================

import argparse
import re
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

UNITS = [
    ("vaa_lane_arb", "Lane arbiters"),
    ("vaa_lane", "Lanes with sine tables"),
    ("vaa_tracker", "Completion tracker"),
    ("vaa_drift", "Drift estimator with CORDIC"),
    ("vaa_egress", "Egress"),
    ("vaa_rob_bank", "Reorder-buffer banks"),
    ("vaa_cal_mem", "Calibration memories"),
    ("vaa_csr", "Register file and bridge"),
    ("vaa_ingress", "Ingress"),
    ("vaa_feedthrough", "Feedthrough"),
    ("vaa", "Top level"),
]

KINDS = ["flops", "clock_gates", "ties", "logic"]


def unit_of(module):
    base = re.sub(r"(\$\d+|__[0-9a-f]+)$", "", module)
    for name, _ in UNITS:
        if base == name:
            return name
    return None


def kind_of(cell):
    if cell.startswith("RM_IHPSG13"):
        return None
    if re.match(r"sg13g2_(s?df|dl)", cell):
        return "flops"
    if "lgcp" in cell:
        return "clock_gates"
    if cell.startswith("sg13g2_tie"):
        return "ties"
    return "logic"


def parse(path):
    """Cell areas of each module, and how often the top holds each module"""
    modules = {}
    counts = {}
    current = None
    cells = defaultdict(float)
    in_submodules = False
    for line in open(path):
        m = re.match(r"=== (\S+) ===", line.strip())
        if m:
            current, cells, in_submodules = m.group(1).lstrip("\\"), defaultdict(float), False
            continue
        m = re.match(r"\s*(\d+)\s+([\d.]+)\s+(sg13g2_\w+|RM_\w+)\s*$", line)
        if m and current:
            kind = kind_of(m.group(3))
            if kind:
                cells[kind] += float(m.group(2))
            continue
        if re.match(r"\s*\d+\s+-\s+submodules", line):
            in_submodules = True
            continue
        m = re.match(r"\s*(\d+)\s+-\s+(\S+)\s*$", line)
        if m and in_submodules and current == "vaa":
            counts[m.group(2).lstrip("\\")] = int(m.group(1))
            continue
        m = re.match(r"\s*Chip area for module '\\?(\S+)'", line)
        if m and current:
            if m.group(1) != current:
                raise ValueError(f"area line of {m.group(1)} inside module {current}")
            modules[current] = dict(cells)
    return modules, counts


def table(path):
    modules, counts = parse(path)
    if "vaa" not in modules:
        raise ValueError("no top module vaa in the report")
    totals = defaultdict(lambda: defaultdict(float))
    for module, cells in modules.items():
        unit = unit_of(module)
        if unit is None:
            raise ValueError(f"module {module} belongs to no unit")
        copies = 1 if module == "vaa" else counts.get(module)
        if copies is None:
            raise ValueError(f"module {module} is not instantiated in the top")
        for kind, area in cells.items():
            totals[unit][kind] += copies * area
    return totals


SAMPLE = """=== vaa_stray ===
        3       21.773   sg13g2_nand2_1
   Chip area for module '\\vaa_stray': 21.773
=== vaa ===
        1        7.258   sg13g2_tiehi
        1            - submodules
        1            -   vaa_stray
   Chip area for module '\\vaa': 7.258
"""


def self_test():
    """A module outside the units, and a report without the top, must fail"""
    with tempfile.TemporaryDirectory() as folder:
        for name, text in [("stray", SAMPLE), ("no_top", SAMPLE.split("=== vaa ===")[0])]:
            path = Path(folder) / name
            path.write_text(text)
            try:
                table(path)
            except ValueError:
                continue
            raise SystemExit(f"self-test: report {name} was read")
        path = Path(folder) / "good"
        path.write_text(SAMPLE.replace("vaa_stray", "vaa_egress"))
        totals = table(path)
        if round(totals["vaa_egress"]["logic"], 3) != 21.773 or round(totals["vaa"]["ties"], 3) != 7.258:
            raise SystemExit("self-test: areas of a good report misread")
    print("area_units self-test passed")


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area by unit")
    parser.add_argument("reports", nargs="*", help="label=report of the kept-hierarchy run")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return
    runs = []
    for item in args.reports:
        label, path = item.split("=", 1)
        runs.append((label, table(path)))
    header = ["unit"] + [f"{label}_{kind}" for label, _ in runs for kind in KINDS + ["total"]]
    print(",".join(header))
    for name, title in UNITS:
        row = [title]
        for _, totals in runs:
            cells = totals.get(name, {})
            row += [f"{cells.get(k, 0.0):.0f}" for k in KINDS] + [f"{sum(cells.values()):.0f}"]
        print(",".join(row))
    row = ["Total"]
    for _, totals in runs:
        row += [f"{sum(t.get(k, 0.0) for t in totals.values()):.0f}" for k in KINDS]
        row += [f"{sum(sum(t.values()) for t in totals.values()):.0f}"]
    print(",".join(row))


if __name__ == "__main__":
    try:
        main()
    except (ValueError, OSError) as error:
        sys.exit(f"area_units: {error}")
