#!/usr/bin/env python3
# ============================================================================
# area_classes.py : standard-cell area of a layout by class of cell
# ============================================================================

import argparse
import re
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_targets import FILLER, MACRO, Layout, kit_lefs, read_sizes, unescape  # noqa: E402
from scan_shift_sim import Netlist  # noqa: E402

# Classes in table order, with the instance names that the flow gives
CLASSES = [
    ("flops", "Flip-flops (scan in the layout)"),
    ("clock_gates", "Clock gates"),
    ("logic", "Logic of the synthesised netlist, as sized"),
    ("clock_tree", "Clock-tree buffers and delay cells"),
    ("hold", "Hold cells"),
    ("setup_repair", "Setup repair buffers, inverters and rebuilt logic"),
    ("design_repair", "Slew, capacitance and fanout repair buffers"),
    ("port_buffers", "Port buffers"),
    ("scan_enable", "Scan-enable tree"),
    ("feedthrough_repeaters", "Feedthrough hop repeaters"),
    ("sram_ties", "Tie cells on SRAM inputs"),
    ("other_ties", "Other tie cells"),
    ("antenna", "Antenna diodes"),
    ("spares", "Spare cells"),
]

NAMED = [
    (re.compile(r"^spare_"), "spares"),
    (re.compile(r"^(clkbuf|clkload|clknet|cfg_clk_delay)"), "clock_tree"),
    (re.compile(r"^(hold\d|cfg_rst_removal)"), "hold"),
    (re.compile(r"^(rebuffer|remap|split|clone|gate_clone)\d"), "setup_repair"),
    (re.compile(r"^(fanout|load_slew|max_cap|max_length|wire)\d"), "design_repair"),
    (re.compile(r"^(input|output)\d|^scan_mode_buffer"), "port_buffers"),
    (re.compile(r"^scan_en_tree"), "scan_enable"),
    (re.compile(r"^ft_hop_"), "feedthrough_repeaters"),
    (re.compile(r"^ANTENNA"), "antenna"),
]


def cell_class(name, master, sram_ties):
    if master.startswith("sg13g2_tie") and not name.startswith("spare_"):
        return "sram_ties" if name in sram_ties else "other_ties"
    for pattern, kind in NAMED:
        if pattern.match(name):
            return kind
    if master == "sg13g2_antennanp":
        return "antenna"
    if re.match(r"sg13g2_(s?df|dl)", master):
        return "flops"
    if "lgcp" in master:
        return "clock_gates"
    if not re.match(r"^(_\d+_|\S+\$\S*|\S+\.\S+)$", name):
        raise ValueError(f"cell {name} ({master}) fits no class")
    return "logic"


def tie_cells_on_srams(path, components):
    """Tie cells whose net reaches a pin of an SRAM"""
    ties = set()
    text = Path(path).read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path} has no NETS section")
    for entry in text[start:end].split(";"):
        body = entry.split("+ ROUTED")[0].split("+ FIXED")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        names = [unescape(inst) for inst, _ in pins]
        masters = [components.get(n, "") for n in names]
        if any(MACRO.match(m) for m in masters):
            ties.update(n for n, m in zip(names, masters) if m.startswith("sg13g2_tie"))
    return ties


def layout_areas(path, sizes):
    layout = Layout(path)
    components = layout.components
    sram_ties = tie_cells_on_srams(path, components)
    areas = defaultdict(float)
    counts = defaultdict(int)
    macros = 0.0
    for name, master in components.items():
        if master not in sizes:
            raise ValueError(f"layout cell {master} has no LEF size")
        width, height = sizes[master]
        if MACRO.match(master):
            macros += width * height
            continue
        if FILLER.match(master):
            continue
        kind = cell_class(name, master, sram_ties)
        areas[kind] += width * height
        counts[kind] += 1
    x0, y0, x1, y1 = layout.core()
    free = (x1 - x0) * (y1 - y0) - macros
    return areas, counts, free


def netlist_areas(path, sizes):
    netlist = Netlist(path, "vaa")
    areas = defaultdict(float)
    counts = defaultdict(int)
    for name, (master, _) in netlist.instances.items():
        if master not in sizes:
            raise ValueError(f"netlist cell {master} has no LEF size")
        if MACRO.match(master):
            continue
        width, height = sizes[master]
        if re.match(r"sg13g2_(s?df|dl)", master):
            kind = "flops"
        elif "lgcp" in master:
            kind = "clock_gates"
        elif master.startswith("sg13g2_tie"):
            kind = "other_ties"
        else:
            kind = "logic"
        areas[kind] += width * height
        counts[kind] += 1
    return areas, counts


def table(runs):
    """runs: (label, synth netlist or None, layout DEF); CSV rows"""
    sizes = read_sizes(kit_lefs())
    columns = []
    header = ["class"]
    for label, synth, layout in runs:
        areas, counts, free = layout_areas(layout, sizes)
        if synth:
            s_areas, s_counts = netlist_areas(synth, sizes)
            columns.append((s_areas, s_counts, free))
            header += [f"{label}_synth_cells", f"{label}_synth_um2", f"{label}_synth_points"]
        columns.append((areas, counts, free))
        header += [f"{label}_cells", f"{label}_um2", f"{label}_points"]
    rows = [header]
    for kind, _ in CLASSES + [("total", "")]:
        row = [kind]
        for areas, counts, free in columns:
            if kind == "total":
                area = sum(v for k, v in areas.items() if k != "antenna")
                count = sum(v for k, v in counts.items() if k != "antenna")
            else:
                area, count = areas.get(kind, 0.0), counts.get(kind, 0)
            row += [str(count), f"{area:.0f}", f"{100 * area / free:.2f}"]
        rows.append(row)
    return rows


def self_test():
    """A cell that fits no class, and a layout without nets, must fail"""
    try:
        cell_class("stray7", "sg13g2_buf_1", set())
    except ValueError:
        pass
    else:
        raise SystemExit("self-test: a cell outside every class was counted")
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "bad.def"
        path.write_text("VERSION 5.8 ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 1000 1000 ) ;\n"
                        "COMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n")
        try:
            tie_cells_on_srams(path, {})
        except ValueError:
            pass
        else:
            raise SystemExit("self-test: a layout without nets was read")
    if cell_class("_012345_", "sg13g2_nand2_1", set()) != "logic":
        raise SystemExit("self-test: synthesised logic not counted as logic")
    print("area_classes self-test passed")


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area by class")
    parser.add_argument("runs", nargs="*", help="label=[synth.v:]layout.def")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return
    runs = []
    for item in args.runs:
        label, paths = item.split("=", 1)
        synth, _, layout = paths.rpartition(":")
        runs.append((label, synth or None, layout))
    for row in table(runs):
        print(",".join(row))


if __name__ == "__main__":
    try:
        main()
    except (ValueError, OSError) as error:
        sys.exit(f"area_classes: {error}")
