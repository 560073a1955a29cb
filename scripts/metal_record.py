#!/usr/bin/env python3
# ============================================================================
# metal_record.py : tables of a metal-only change for its record
# ============================================================================

import argparse
import json
import re
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

from def_splice import connections, section
from spare_table import read_def_components, read_lef_sizes

MODES = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]
FROZEN_FIGURES = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]


# ----------------------------------------------------------------------------
# Layers of the routing
# ----------------------------------------------------------------------------

def read_lef_layers(paths):
    """Routing and cut layers in order, and the layers of each fixed via"""
    order = []
    vias = {}
    for path in paths:
        layer = None
        via = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None and not words[1].endswith(";"):
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1].rstrip(";") in ("ROUTING", "CUT"):
                if layer not in order:
                    order.append(layer)
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0].upper() == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via and words[0] == "LAYER" and len(words) >= 2:
                vias[via].append(words[1].rstrip(";"))
            elif via and words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None
    return order, vias


def def_via_layers(lines):
    found = section(lines, "VIAS")
    vias = {}
    if found is None:
        return vias
    for name, entry in found[2].items():
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if layers:
            vias[name] = list(layers.groups())
        else:
            vias[name] = sorted(set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", entry)))
    return vias


def routing(entry, via_layers):
    """Shapes by layer and wire length by layer of one net's DEF entry"""
    shapes = defaultdict(list)
    length = defaultdict(float)
    text = entry.split("+ ROUTED", 1)
    if len(text) < 2:
        return shapes, length
    tokens = re.sub(r"\+\s*(SHIELD|SOURCE|USE|WEIGHT|PROPERTY)\b.*", "", text[1], flags=re.S).rstrip().rstrip(";")
    for path in re.split(r"\bNEW\b", tokens):
        words = path.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        last = None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if last is None:
                    x, y = int(values[0]), int(values[1])
                else:
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    shapes[layer].append(("wire", last, (x, y)))
                    length[layer] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                shapes[layer].append(("rect", last, tuple(words[index + 2:close])))
                index = close + 1
            elif word in ("VIRTUAL", "MASK", "TAPER", "STYLE", "TAPERRULE"):
                index += 2 if word != "TAPER" else 1
            elif word in via_layers:
                for via_layer in via_layers[word]:
                    shapes[via_layer].append(("via", last, word))
                index += 1
            else:
                raise ValueError(f"unread routing word {word!r}")
    return shapes, length


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

def read_changes(path):
    rows = []
    for line in Path(path).read_text().splitlines()[1:]:
        words = line.split()
        if len(words) == 4:
            rows.append(words)
        elif words:
            raise ValueError(f"{path}: unread line {line!r}")
    return rows


def read_metal_reports(folder):
    table = defaultdict(dict)
    missing = []
    for mode in MODES:
        for corner in CORNERS:
            path = Path(folder) / f"metal_{mode}_{corner}.rpt"
            if not path.exists():
                missing.append(path.name)
                continue
            for line in path.read_text().splitlines()[1:]:
                words = line.split()
                if len(words) != 3:
                    raise ValueError(f"{path}: unread line {line!r}")
                table[words[0]][(mode, corner)] = (words[1], words[2])
    return table, missing


def frozen_figures(report_path):
    report = json.loads(Path(report_path).read_text())
    check = report.get("checks", {}).get("frozen")
    if check is None:
        return {}, None, []
    found = {name: check["figures"][name]["value"] for name in FROZEN_FIGURES if name in check.get("figures", {})}
    items = [(item["name"], item["status"], item["text"]) for item in check.get("items", [])]
    return found, check.get("status"), items


def rst_table(title, header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule]
    lines.append("   " + "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for line in rows:
        lines.append("   " + "  ".join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip())
    lines += ["   " + rule, ""]
    return lines


def build(options):
    start = Path(options.start).read_text().splitlines(keepends=True)
    changed = Path(options.changed).read_text().splitlines(keepends=True)
    order, lef_vias = read_lef_layers(options.lef)
    start_vias = {**lef_vias, **def_via_layers(start)}
    changed_vias = {**lef_vias, **def_via_layers(changed)}
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", "".join(start[:200])).group(1))

    start_nets = section(start, "NETS")[2]
    changed_nets = section(changed, "NETS")[2]
    listed = [line.strip() for line in Path(options.nets).read_text().splitlines() if line.strip()]

    # Every net is compared, so that a net the list missed shows too
    rerouted = sorted(name for name in set(start_nets) | set(changed_nets) if start_nets.get(name) != changed_nets.get(name))
    unlisted = [name for name in rerouted if name not in listed]

    layer_changed = set()
    net_rows = []
    for name in listed:
        old_shapes, old_length = routing(start_nets.get(name, ""), start_vias)
        new_shapes, new_length = routing(changed_nets.get(name, ""), changed_vias)
        for layer in set(old_shapes) | set(new_shapes):
            if sorted(map(str, old_shapes.get(layer, []))) != sorted(map(str, new_shapes.get(layer, []))):
                layer_changed.add(layer)
        old_pins = set(connections(start_nets[name])) if name in start_nets else set()
        new_pins = set(connections(changed_nets[name]))
        if name not in start_nets:
            kind = "new"
        elif old_pins - new_pins and new_pins - old_pins:
            kind = "cut and joined"
        elif old_pins - new_pins:
            kind = "cut"
        elif new_pins - old_pins:
            kind = "joined"
        else:
            kind = "rerouted"
        used = [layer for layer in order if new_length.get(layer)]
        net_rows.append([f"``{name}``", kind, str(len(new_pins)),
                         f"{sum(old_length.values()) / scale:.1f}", f"{sum(new_length.values()) / scale:.1f}",
                         ", ".join(used) or "-"])

    # Cells: the spares used and what they join
    sizes = read_lef_sizes(options.cell_lef)
    places = {}
    for name, master, x, y, orient in read_def_components(options.changed):
        width, height = sizes.get(master, (0.0, 0.0))
        places[name] = (master, x + width / 2.0, y + height / 2.0)
    pins_of = defaultdict(list)
    for name, entry in changed_nets.items():
        for inst, pin in connections(entry):
            pins_of[inst].append((pin, name))
    changes = read_changes(options.changes)
    spare_rows = []
    for inst in sorted({row[0] for row in changes if row[0].startswith(options.prefix)}):
        master, x, y = places[inst]
        # The farthest logic cell on its nets; a spare that joins only other
        # spares (the register and its buffer) gives the farthest of those
        farthest = (0.0, "-")
        for spares_too in (False, True):
            for pin, net in pins_of[inst]:
                if net.startswith(options.prefix) or net not in listed:
                    continue
                for other, _ in connections(changed_nets[net]):
                    if other == inst or other not in places or (other.startswith(options.prefix) and not spares_too):
                        continue
                    distance = abs(places[other][1] - x) + abs(places[other][2] - y)
                    if distance > farthest[0]:
                        farthest = (distance, other)
            if farthest[1] != "-":
                break
        cluster = re.match(re.escape(options.prefix) + r"(c\d+)_", inst).group(1)
        spare_rows.append([cluster, f"``{inst}``", master.replace("sg13g2_", ""), f"{x:.1f}", f"{y:.1f}",
                           f"{farthest[0]:.1f}", f"``{farthest[1]}``"])

    change_rows = [[f"``{inst}``", pin, f"``{old}``" if old != "-" else "open", f"``{new}``"] for inst, pin, old, new in changes]

    timing, missing = read_metal_reports(options.views)
    timing_rows = []
    for name in listed:
        cells = []
        for mode in MODES:
            for corner in CORNERS:
                setup, hold = timing.get(name, {}).get((mode, corner), ("missing", "missing"))
                if setup == hold == "unconstrained":
                    cells.append("constant")
                else:
                    cells.append(f"{setup} / {hold}".replace("unconstrained", "none"))
        timing_rows.append([f"``{name}``"] + cells)
    worst = []
    for mode in MODES:
        for corner in CORNERS:
            values = [timing[name][(mode, corner)] for name in listed if (mode, corner) in timing.get(name, {})]
            setups = [float(v[0]) for v in values if v[0] != "unconstrained"]
            holds = [float(v[1]) for v in values if v[1] != "unconstrained"]
            worst.append([mode, corner, f"{min(setups):.3f}" if setups else "missing", f"{min(holds):.3f}" if holds else "missing"])

    figures, verdict, items = frozen_figures(options.signoff) if options.signoff else ({}, None, [])

    lines = [f".. Generated by scripts/metal_record.py from {options.changed}, {options.changes},",
             f".. the views in {options.views} and {options.signoff or 'no sign-off report'}.", ""]
    lines += ["The spare cells that carry the change are listed below, each with the",
              "logic cell farthest from it (Manhattan distance between cell centres)",
              "among the cells that it joins. A spare that joins only other spares",
              "gives the farthest of those.", ""]
    lines += rst_table("Spare cells used", ["Cluster", "Cell", "Master", "X (um)", "Y (um)", "Farthest (um)", "Farthest cell"], spare_rows)
    lines += ["Every pin that the change moved is listed below in the order of the script.", ""]
    lines += rst_table("Pins moved", ["Cell", "Pin", "From", "To"], change_rows)
    lines += ["The changed nets were routed again with every other net held. Lengths",
              "are the routed wire lengths of the DEF, before and after.", ""]
    lines += rst_table("Changed nets", ["Net", "Kind", "Pins", "Before (um)", "After (um)", "Layers after"], net_rows)
    lines += [f"Nets whose DEF entry differs from the start: {len(rerouted)}, of which "
              f"{len(unlisted)} are not in the change's list" + (f" ({', '.join(unlisted)})." if unlisted else "."), ""]
    layer_rows = [[layer, "changed" if layer in layer_changed else "unchanged"] for layer in order]
    lines += ["The routing and cut layers are listed below, changed where a changed",
              "net's wires or vias on that layer differ from the start. No cell moved, so",
              "every layer below Metal1 and its contacts is unchanged.", ""]
    lines += rst_table("Layers", ["Layer", "Shapes"], layer_rows)
    lines += ["The worst setup and hold slack through each changed net is listed below",
              "for each mode and view corner, in ns (setup / hold). Tie nets are constant.",
              "A hold of none means that every path through the net crosses between",
              "``clk`` and ``cfg_clk``, whose hold the constraints do not check.", ""]
    header = ["Net"] + [f"{mode} {corner}" for mode in MODES for corner in CORNERS]
    lines += rst_table("Slack through the changed nets", header, timing_rows)
    lines += rst_table("Worst slack of the changed nets", ["Mode", "Corner", "Setup (ns)", "Hold (ns)"], worst)
    if missing:
        lines += [f"Reports missing: {', '.join(missing)}.", ""]
    if figures:
        lines += [f"Sign-off's frozen check ({verdict}) gave the items and figures below.", ""]
        lines += rst_table("Frozen items", ["Item", "Status", "Text"], [[name, status, text] for name, status, text in items])
        lines += rst_table("Frozen figures", ["Figure", "Value"], [[name, str(figures.get(name, "missing"))] for name in FROZEN_FIGURES])
    problems = []
    if unlisted:
        problems.append(f"{len(unlisted)} nets changed that the list lacks")
    if missing:
        problems.append(f"{len(missing)} timing reports missing")
    if options.signoff and len(figures) < len(FROZEN_FIGURES):
        problems.append("frozen figures missing from the sign-off report")
    return "\n".join(lines), sorted(layer_changed, key=order.index), problems


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def self_test():
    failures = []
    vias = {"V12": ["Metal1", "Via1", "Metal2"]}
    entry = ("- n ( a Y ) ( b A ) + USE SIGNAL\n  + ROUTED Metal2 ( 0 0 ) ( 1000 * ) V12\n"
             "  NEW Metal1 ( 1000 0 ) RECT ( -10 -10 10 10 )\n  NEW Metal3 ( 0 0 ) ( * 2500 ) ;\n")
    shapes, length = routing(entry, vias)
    if dict(length) != {"Metal2": 1000.0, "Metal3": 2500.0}:
        failures.append(f"lengths {dict(length)}")
    if set(shapes) != {"Metal1", "Metal2", "Via1", "Metal3"}:
        failures.append(f"layers {sorted(shapes)}")
    try:
        routing("- n ( a Y ) + ROUTED Metal2 ( 0 0 ) ( 10 0 ) UNKNOWN_VIA ;", vias)
        failures.append("an unknown via was read")
    except ValueError as error:
        print(f"self-test: unknown via refused as expected: {error}")
    with tempfile.TemporaryDirectory() as folder:
        bad = Path(folder) / "changes.txt"
        bad.write_text("instance pin from to\nu1 A n1\n")
        try:
            read_changes(bad)
            failures.append("a short change line was read")
        except ValueError as error:
            print(f"self-test: short change line refused as expected: {error}")
    for failure in failures:
        print(f"self-test: FAIL {failure}")
    print("self-test: " + ("failed" if failures else "passed"))
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Tables of a metal-only change")
    parser.add_argument("--start", help="routed DEF that the change started from")
    parser.add_argument("--changed", help="routed DEF with the change")
    parser.add_argument("--nets", help="changed nets, one a line")
    parser.add_argument("--changes", help="pins moved, as the metal-only stage writes them")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF (layers and vias)")
    parser.add_argument("--cell-lef", action="append", default=[], help="cell LEF (sizes)")
    parser.add_argument("--views", help="folder of the views with the metal_MODE_CORNER.rpt reports")
    parser.add_argument("--signoff", help="sign-off report.json of the changed layout")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--output", help="reStructuredText written")
    parser.add_argument("--self-test", action="store_true")
    options = parser.parse_args()
    if options.self_test:
        return self_test()
    for key in ("start", "changed", "nets", "changes", "views", "output"):
        if not getattr(options, key):
            parser.error(f"--{key} is needed")
    if not options.lef or not options.cell_lef:
        parser.error("--lef and --cell-lef are needed")
    text, changed, problems = build(options)
    Path(options.output).write_text(text)
    print(f"metal record: layers changed: {' '.join(changed)}")
    for problem in problems:
        print(f"metal record: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
