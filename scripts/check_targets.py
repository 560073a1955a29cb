#!/usr/bin/env python3
# ============================================================================
# check_targets.py : feedthrough, pins, utilisation, clocks and frozen placement
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import Netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

FT_WIDTH = 144
FT_STAGES = 2
UTILISATION_TOLERANCE = 0.02
SKEW_SHARE = 0.02
PERIODS_NS = {"clk": 8.5106, "cfg_clk": 25.0}
CLOCK_GROUPS = {"clk": ["registers", "free", "gated", "sram", "feedthrough_west", "feedthrough_east"],
                "cfg_clk": ["registers"]}
PIN_LAYERS = {"north": {"Metal2", "Metal4"}, "south": {"Metal2", "Metal4"},
              "west": {"Metal3", "Metal5"}, "east": {"Metal3", "Metal5"}}
INGRESS_ORDER = [0, 2, 1, 3]
CENTRE_PORTS = ["clk", "rst_n", "scan_en", "scan_mode"]
CENTRE_PITCH = 1.92
STRIP_TOLERANCE = 12.0
FT_PIN_SPAN = 360.0

BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
FILLER = re.compile(r"^sg13g2_(fill|decap)_\d+$")
MACRO = re.compile(r"^RM_IHPSG13_")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SUPPLY_USES = ("POWER", "GROUND")
CHECKS = ["feedthrough", "pins", "utilisation", "clocks", "frozen"]


# ----------------------------------------------------------------------------
# Kit and layout readers
# ----------------------------------------------------------------------------

def kit_lefs():
    ref = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    lefs = [ref / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
    lefs += sorted((ref / "sg13g2_sram" / "lef").glob("RM_IHPSG13_*.lef"))
    return lefs


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
            elif name and words[:2] == ["END", name]:
                name = None
    if not sizes:
        raise ValueError("no cell sizes in the kit LEF files")
    return sizes


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_words(words):
    for word in words:
        if word.startswith("#"):
            return
        if len(word) > 1 and word.endswith(";") and not word.endswith("\\;"):
            yield word[:-1]
            yield ";"
        else:
            yield word


class Layout:
    def __init__(self, path):
        self.path = path
        self.scale = None
        self.die = None
        self.outline = None
        self.rows = []
        self.components = {}
        self.cells = {}
        self.pins = {}
        self.ports = {}
        section = None
        declared = 0
        entry = []
        start = 0
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            # Pins and components, read entry by entry up to each semicolon
            if section and words[:2] != ["END", section]:
                for word in def_words(words):
                    if not entry:
                        start = number
                    if word != ";":
                        entry.append(word)
                        continue
                    try:
                        self.read_entry(section, entry)
                    except (ValueError, IndexError) as error:
                        raise ValueError(f"{path} line {start}: unread {section} entry ({error}): "
                                         f"{' '.join(entry)[:160]}") from None
                    entry = []
                continue
            if section:
                found = len(self.cells if section == "COMPONENTS" else self.ports)
                if entry:
                    raise ValueError(f"{path} line {start}: {section} entry has no closing semicolon")
                if found != declared:
                    raise ValueError(f"{path}: {section} declares {declared} entries, {found} read")
                section = None

            # Header and rows
            elif words[0] == "UNITS":
                self.scale = float(words[3])
            elif words[0] == "DIEAREA":
                words = list(def_words(words))
                if words[-1] != ";":
                    raise ValueError(f"{path} line {number}: unread die area")
                self.outline = self.points(words[1:-1])
                xs = [x for x, _ in self.outline]
                ys = [y for _, y in self.outline]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                x, y = float(words[3]) / self.scale, float(words[4]) / self.scale
                count, step = int(words[7]), float(words[11]) / self.scale
                self.rows.append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
                declared = int(words[1])
        if section:
            raise ValueError(f"{path} ends inside {section}")
        if self.die is None:
            raise ValueError(f"{path} has no die area")

    def core(self):
        if not self.rows:
            raise ValueError(f"{self.path} has no rows")
        x0 = min(r[0] for r in self.rows)
        x1 = max(r[2] for r in self.rows)
        y0 = min(r[1] for r in self.rows)
        y1 = max(r[1] for r in self.rows)
        height = self.rows[0][1] - self.die[1]
        return (x0, y0, x1, y1 + height)

    def points(self, words):
        if self.scale is None:
            raise ValueError("coordinates ahead of UNITS")
        if not words or len(words) % 4:
            raise ValueError("broken point list")
        found = []
        for index in range(0, len(words), 4):
            if words[index] != "(" or words[index + 3] != ")":
                raise ValueError("broken point")
            found.append((int(words[index + 1]) / self.scale, int(words[index + 2]) / self.scale))
        return tuple(found)

    def placement(self, words):
        if len(words) != 5 or words[4] not in ORIENTS:
            raise ValueError("broken placement")
        (point,) = self.points(words[:4])
        return point + (words[4],)

    def read_entry(self, section, words):
        groups = [[]]
        for word in words:
            if word == "+":
                groups.append([])
            else:
                groups[-1].append(word)
        if not all(groups[1:]):
            raise ValueError("empty option")
        if section == "PINS":
            self.read_pin(groups[0], groups[1:])
        else:
            self.read_component(groups[0], groups[1:])

    def read_component(self, head, options):
        if len(head) != 3 or head[0] != "-":
            raise ValueError("no name and master")
        place = None
        for key, *rest in options:
            if key in ("PLACED", "FIXED", "COVER"):
                place = self.placement(rest)
            elif key == "UNPLACED" and not rest:
                place = None
            elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER") and len(rest) == 1:
                continue
            else:
                raise ValueError(f"option {key}")
        name = unescape(head[1])
        if name in self.cells:
            raise ValueError("name given twice")
        self.cells[name] = {"master": head[2], "place": place}
        self.components[name] = head[2]

    def read_pin(self, head, options):
        if len(head) != 2 or head[0] != "-":
            raise ValueError("no pin name")
        use = "SIGNAL"
        ports = []
        for key, *rest in options:
            if key in ("NET", "DIRECTION") and len(rest) == 1:
                continue
            if key == "SPECIAL" and not rest:
                continue
            if key == "USE" and len(rest) == 1:
                use = rest[0]
                continue
            if key == "PORT" and not rest:
                ports.append({"shapes": [], "place": None})
                continue

            # Shapes and placement, in an implicit port before DEF 5.7
            if not ports:
                ports.append({"shapes": [], "place": None})
            port = ports[-1]
            if key in ("PLACED", "FIXED", "COVER") and port["place"] is None:
                port["place"] = self.placement(rest)
            elif key in ("LAYER", "POLYGON", "VIA") and rest:
                port["shapes"].append(self.shape(key, rest))
            else:
                raise ValueError(f"option {key}")
        name = unescape(head[1])
        if name in self.ports:
            raise ValueError("name given twice")
        self.ports[name] = {"use": use, "ports": ports}

        # Summary of the first port for the pin order check
        first = ports[0] if ports else {"shapes": [], "place": None}
        boxes = [shape for shape in first["shapes"] if shape[0] == "LAYER"]
        self.pins[name] = {"layer": boxes[0][1] if boxes else None,
                           "box": [*boxes[0][3][0], *boxes[0][3][1]] if boxes else None,
                           "at": first["place"][:2] if first["place"] else None, "use": use}

    def shape(self, key, words):
        name = words[0]
        rules = []
        index = 1
        while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
            rules += words[index:index + 2]
            index += 2
        points = self.points(words[index:])
        if (key == "LAYER" and len(points) != 2) or (key == "VIA" and len(points) != 1) \
                or (key == "POLYGON" and len(points) < 3):
            raise ValueError(f"{key} with {len(points)} points")
        return (key, name, tuple(rules), points)


# ----------------------------------------------------------------------------
# Feedthrough
# ----------------------------------------------------------------------------

def check_feedthrough(netlist_path, width):
    netlist = Netlist(netlist_path, "vaa")
    drivers = netlist.drivers()
    failures = []
    for port in ("ftin_data", "ftout_data", "clk"):
        if port not in netlist.ports:
            return [f"port {port} missing from {netlist_path}"]
    if netlist.ports["ftout_data"][1] != width or netlist.ports["ftin_data"][1] != width:
        failures.append(f"feedthrough ports are not {width} bits wide")

    def clock_port(net):
        for _ in range(64):
            if net in ("clk", "cfg_clk"):
                return net
            driver = drivers.get(net)
            if driver is None:
                return None
            name, master, pin = driver
            if not BUFFER.match(master) and not INVERTER.match(master):
                return f"{name} ({master})"
            net = netlist.instances[name][1].get("A")
        return None

    stages_seen = {}
    for bit in range(width):
        net = netlist.aliases.get(f"ftout_data[{bit}]", f"ftout_data[{bit}]")
        stages = 0
        inverters = 0
        last_inverter = None
        problem = None
        for _ in range(256):
            net = netlist.aliases.get(net, net)
            if net == f"ftin_data[{bit}]":
                break
            driver = drivers.get(net)
            if driver is None:
                problem = f"{net} has no driver"
                break
            name, master, pin = driver
            pins = netlist.instances[name][1]
            if BUFFER.match(master):
                net = pins.get("A")
            elif INVERTER.match(master):
                inverters += 1
                last_inverter = f"{name} ({master})"
                net = pins.get("A")
            elif FLOP.match(master) and pin == "Q":
                if inverters % 2:
                    problem = f"odd inverter count after {name}, last {last_inverter}"
                    break
                stages += 1
                inverters = 0
                clock = clock_port(pins.get("CLK"))
                if clock != "clk":
                    problem = f"{name} is clocked from {clock}"
                    break
                net = pins.get("D")
            else:
                problem = f"{name} ({master}) lies in the path"
                break
        else:
            problem = "path does not reach the input"
        if not problem and inverters % 2:
            problem = f"odd inverter count before the first stage, last {last_inverter}"
        if problem:
            failures.append(f"ftout_data[{bit}]: {problem}")
        elif stages != FT_STAGES:
            failures.append(f"ftout_data[{bit}]: {stages} register stages from ftin_data[{bit}]")
        stages_seen[stages] = stages_seen.get(stages, 0) + 1
    print(f"feedthrough: {width} bits, stages per bit {dict(sorted(stages_seen.items()))}")
    return failures


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def read_pin_file(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["pin", "edge", "order", "layer", "x_um", "y_um"]:
        raise ValueError(f"{path} does not start with the pin order header")
    rows = []
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if len(words) != 6 or words[1] not in ("north", "east", "south", "west", "top"):
            raise ValueError(f"unparsed pin line: {line}")
        rows.append({"pin": words[0], "edge": words[1], "order": int(words[2]), "layer": words[3],
                     "x": float(words[4]), "y": float(words[5])})
    return rows


def port_bits(netlist):
    bits = set()
    for name, (direction, width) in netlist.ports.items():
        if width == 1:
            bits.add(name)
        else:
            bits.update(f"{name}[{bit}]" for bit in range(width))
    return bits


def check_pins(pin_path, layout, netlist_path):
    failures = []
    rows = read_pin_file(pin_path)
    signals = [r for r in rows if r["edge"] != "top"]
    by_name = {}
    for row in signals:
        if row["pin"] in by_name:
            failures.append(f"pin {row['pin']} is listed twice")
        by_name[row["pin"]] = row

    # Listed pins against the layout
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if not any(r["pin"] == name and r["layer"] == "TopMetal1" for r in rows):
                failures.append(f"supply pin {name} has no TopMetal1 row")
            continue
        row = by_name.get(name)
        if row is None:
            failures.append(f"pin {name} of the layout is not in the pin order file")
            continue
        x = pin["at"][0] + (pin["box"][0] + pin["box"][2]) / 2
        y = pin["at"][1] + (pin["box"][1] + pin["box"][3]) / 2
        if abs(x - row["x"]) > 0.01 or abs(y - row["y"]) > 0.01 or pin["layer"] != row["layer"]:
            failures.append(f"pin {name} lies at ({x:.3f}, {y:.3f}) on {pin['layer']}, "
                            f"the file gives ({row['x']:.3f}, {row['y']:.3f}) on {row['layer']}")
    for name in by_name:
        if name not in layout.pins:
            failures.append(f"pin {name} of the file is not in the layout")
    if netlist_path:
        missing = port_bits(Netlist(netlist_path, "vaa")) - set(by_name)
        for name in sorted(missing)[:10]:
            failures.append(f"port {name} has no pin")

    # Order numbers follow position along each edge
    for edge in ("north", "east", "south", "west"):
        listed = [r for r in signals if r["edge"] == edge]
        along = [(r["y"] if edge in ("east", "west") else r["x"]) for r in sorted(listed, key=lambda r: r["order"])]
        if [r["order"] for r in sorted(listed, key=lambda r: r["order"])] != list(range(len(listed))):
            failures.append(f"order numbers on the {edge} edge are not 0 to {len(listed) - 1}")
        if along != sorted(along):
            failures.append(f"order on the {edge} edge does not follow position")

    # Edges and layers of the floorplan
    for row in signals:
        want = wanted_edge(row["pin"])
        if want is None:
            failures.append(f"pin {row['pin']} belongs to no interface")
        elif row["edge"] != want:
            failures.append(f"pin {row['pin']} is on the {row['edge']} edge, not {want}")
        if row["layer"] not in PIN_LAYERS[row["edge"]]:
            failures.append(f"pin {row['pin']} on the {row['edge']} edge is on {row['layer']}")

    # Positions along the south edge, as fractions of the core width
    x0, _, x1, _ = layout.core()
    width = x1 - x0

    def fraction(row):
        return (row["x"] - x0) / width

    for row in signals:
        name = row["pin"]
        if re.match(r"(csr_|cfg_clk$|cfg_rst_n$)", name) and not 0.04 <= fraction(row) <= 0.20:
            failures.append(f"pin {name} at {100 * fraction(row):.1f} % of the width, not 4 to 20 %")
        if name.startswith("egr_") and not 0.26 <= fraction(row) <= 0.74:
            failures.append(f"pin {name} at {100 * fraction(row):.1f} % of the width, not 26 to 74 %")
    centre = x0 + width / 2
    placed = [by_name[p]["x"] for p in CENTRE_PORTS if p in by_name]
    if len(placed) != len(CENTRE_PORTS):
        failures.append("a clock, reset or test control pin is missing")
    elif placed != sorted(placed) or any(abs(b - a - CENTRE_PITCH) > 0.01 for a, b in zip(placed, placed[1:])):
        failures.append(f"{', '.join(CENTRE_PORTS)} are not in order {CENTRE_PITCH} apart")
    elif abs(sum(placed) / len(placed) - centre) > STRIP_TOLERANCE:
        failures.append("clock, reset and test control pins are not at the centre of the south edge")
    for chain in range(8):
        target = x0 + 0.22 * width if chain == 7 else x0 + (chain + 0.5) * width / 7
        for port in ("scan_in", "scan_out"):
            row = by_name.get(f"{port}[{chain}]")
            if row and abs(row["x"] - target) > STRIP_TOLERANCE:
                failures.append(f"pin {port}[{chain}] lies {row['x'] - target:.1f} um from its place")

    # Ingress ports 0, 2, 1, 3 from west to east, never interleaved
    spans = []
    for port in INGRESS_ORDER:
        xs = [r["x"] for r in signals if r["pin"].startswith(f"ing{port}_")]
        if not xs:
            failures.append(f"ingress port {port} has no pins")
            continue
        spans.append((port, min(xs), max(xs)))
    for (port_a, _, high_a), (port_b, low_b, _) in zip(spans, spans[1:]):
        if high_a >= low_b:
            failures.append(f"ingress port {port_b} is not east of port {port_a}")

    # Feedthrough bit k at one height on both sides, bits in order from the
    # south, all within the height of the feedthrough regions
    heights = {}
    for port in ("ftin_data", "ftout_data"):
        bits = {int(r["pin"][len(port) + 1:-1]): r["y"] for r in signals if r["pin"].startswith(port + "[")}
        heights[port] = bits
        ys = [bits[bit] for bit in sorted(bits)]
        if ys and max(ys) - min(ys) > FT_PIN_SPAN:
            failures.append(f"{port} pins spread over {max(ys) - min(ys):.1f} um, more than {FT_PIN_SPAN:.0f}")
        if any(b <= a for a, b in zip(ys, ys[1:])):
            failures.append(f"{port} pins are not in bit order from the south")
    for bit, y in sorted(heights["ftin_data"].items()):
        other = heights["ftout_data"].get(bit)
        if other is not None and abs(other - y) > 0.01:
            failures.append(f"feedthrough bit {bit} enters at {y:.2f} um and leaves at {other:.2f} um")
    print(f"pins: {len(signals)} signal pins and {len(rows) - len(signals)} supply rows, core width {width:.2f} um")
    return failures


def wanted_edge(name):
    if name.startswith("ing"):
        return "north"
    if name.startswith("ftin_"):
        return "west"
    if name.startswith("ftout_"):
        return "east"
    if name.startswith(("egr_", "csr_", "scan_")) or name in ("clk", "cfg_clk", "rst_n", "cfg_rst_n"):
        return "south"
    return None


# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------

def check_utilisation(synth_path, layout, target):
    sizes = read_sizes(kit_lefs())
    netlist = Netlist(synth_path, "vaa")
    cells = 0.0
    unknown = set()
    for master, _ in netlist.instances.values():
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13") or FILLER.match(master):
            continue
        cells += width * height
    failures = [f"cell {m} has no LEF size" for m in sorted(unknown)]
    x0, y0, x1, y1 = layout.core()
    core = (x1 - x0) * (y1 - y0)
    macros = 0.0
    placed = 0.0
    for master in layout.components.values():
        if master not in sizes:
            failures.append(f"layout cell {master} has no LEF size")
            continue
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macros += width * height
        elif not FILLER.match(master) and master != "sg13g2_antennanp":
            placed += width * height
    if core <= macros:
        return failures + ["the macros fill the core"]
    # The outline is sized for the layout's own standard cells, fill and
    # decap excluded; the synthesized cells are printed for reference
    utilisation = placed / (core - macros)
    print(f"utilisation: layout cells {placed / 1e6:.4f} mm2, core {core / 1e6:.4f} mm2, "
          f"macros {macros / 1e6:.4f} mm2, utilisation {100 * utilisation:.1f} % "
          f"(synthesized cells {100 * cells / (core - macros):.1f} %)")
    if abs(utilisation - target) > UTILISATION_TOLERANCE:
        failures.append(f"utilisation {100 * utilisation:.1f} % is not {100 * target:.0f} % "
                        f"within {100 * UTILISATION_TOLERANCE:.0f} points")
    return failures


# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

def check_clocks(report_path):
    header = ["clock", "group", "sinks", "min", "mean", "max", "skew"]
    groups = {}
    failures = []
    in_table = False
    for line in Path(report_path).read_text().splitlines():
        words = line.split()
        if words == header:
            in_table = True
            continue
        if not in_table:
            continue
        if not words or words[0] not in PERIODS_NS:
            break
        try:
            sinks = int(words[2])
            low, mean, high, skew = (float(v) for v in words[3:7])
        except (ValueError, IndexError):
            return [f"unparsed clock report line: {line}"]
        if len(words) != 7:
            return [f"unparsed clock report line: {line}"]
        groups[(words[0], words[1])] = (sinks, low, mean, high, skew)
    if not in_table:
        return [f"{report_path} has no skew table"]

    for clock, names in CLOCK_GROUPS.items():
        limit = SKEW_SHARE * PERIODS_NS[clock]
        for name in names:
            figures = groups.get((clock, name))
            if figures is None:
                failures.append(f"{clock} {name}: missing from the report")
                continue
            sinks, low, mean, high, skew = figures
            print(f"clocks: {clock:<8} {name:<17} {sinks:>6} sinks, insertion {low:.3f} to {high:.3f} ns, "
                  f"skew {skew:.3f} ns")
            if sinks <= 0 or low <= 0.0:
                failures.append(f"{clock} {name}: no tree ({sinks} sinks, insertion {low:.3f} ns)")
            if abs(high - low - skew) > 0.002:
                failures.append(f"{clock} {name}: skew {skew:.3f} ns is not max less min")
            if name == "registers" and skew > limit:
                failures.append(f"{clock} register skew {skew:.3f} ns exceeds {limit:.3f} ns")
    return failures


# ----------------------------------------------------------------------------
# Frozen outline, pins and placement
# ----------------------------------------------------------------------------

def where(place):
    if place is None:
        return "unplaced"
    return f"({place[0]:.3f}, {place[1]:.3f}) {place[2]}"


def points_text(points):
    return " ".join(f"({x:.3f}, {y:.3f})" for x, y in points)


def shapes_text(shapes):
    return ", ".join(f"{layer} {points_text(points)}" for _, layer, _, points in sorted(shapes))


def pin_differences(name, frozen_ports, ports):
    if len(ports) != len(frozen_ports):
        return [f"pin {name} has {len(ports)} ports, the frozen DEF {len(frozen_ports)}"]
    found = []
    for frozen_port, port in zip(frozen_ports, ports):
        frozen_layers = sorted({shape[1] for shape in frozen_port["shapes"]})
        layers = sorted({shape[1] for shape in port["shapes"]})
        if layers != frozen_layers:
            found.append(f"pin {name} is on {', '.join(layers) or 'no layer'}, "
                         f"frozen on {', '.join(frozen_layers) or 'no layer'}")
        elif sorted(port["shapes"]) != sorted(frozen_port["shapes"]):
            found.append(f"pin {name} shape is {shapes_text(port['shapes'])}, "
                         f"frozen {shapes_text(frozen_port['shapes'])}")
        if port["place"] != frozen_port["place"]:
            found.append(f"pin {name} is placed at {where(port['place'])}, "
                         f"frozen {where(frozen_port['place'])}")
    return found


def check_frozen(layout, frozen):
    failures = []
    if layout.outline != frozen.outline:
        failures.append(f"die area is {points_text(layout.outline)}, frozen {points_text(frozen.outline)}")

    # Signal pins both ways, supply pins left out
    signals = {name: pin for name, pin in frozen.ports.items() if pin["use"] not in SUPPLY_USES}
    for name, pin in sorted(signals.items()):
        other = layout.ports.get(name)
        if other is None:
            failures.append(f"pin {name} is missing")
        elif other["use"] in SUPPLY_USES:
            failures.append(f"pin {name} is a {other['use'].lower()} pin, frozen as a signal pin")
        else:
            failures += pin_differences(name, pin["ports"], other["ports"])
    for name, pin in sorted(layout.ports.items()):
        if pin["use"] not in SUPPLY_USES and name not in signals:
            failures.append(f"pin {name} is not a signal pin of the frozen DEF")

    # Macros and registers of the frozen DEF
    for name, cell in sorted(frozen.cells.items()):
        other = layout.cells.get(name)
        if other is None:
            failures.append(f"cell {name} is missing")
            continue
        if other["master"] != cell["master"]:
            failures.append(f"cell {name} is {other['master']}, frozen {cell['master']}")
        if other["place"] != cell["place"]:
            failures.append(f"cell {name} is placed at {where(other['place'])}, frozen {where(cell['place'])}")
    for name, cell in sorted(layout.cells.items()):
        if MACRO.match(cell["master"]) and name not in frozen.cells:
            failures.append(f"macro {name} is not in the frozen DEF")

    macros = sum(bool(MACRO.match(cell["master"])) for cell in frozen.cells.values())
    if not signals or not frozen.cells:
        failures.append(f"{frozen.path} holds {len(signals)} signal pins and {len(frozen.cells)} cells")
    print(f"frozen: die area, {len(signals)} signal pins, {macros} macros and "
          f"{len(frozen.cells) - macros} other cells compared with {frozen.path}")
    return failures


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_checks(args):
    results = {}

    def attempt(name, function, *inputs):
        for path in inputs:
            if path and not Path(path).is_file():
                results[name] = [f"input {path} is missing"]
                return
        try:
            results[name] = function()
        except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
            results[name] = [f"could not run: {error}"]

    layout = None
    if "feedthrough" in args.only:
        attempt("feedthrough", lambda: check_feedthrough(args.netlist, args.ft_width), args.netlist)
    if {"pins", "utilisation", "frozen"} & set(args.only):
        try:
            layout = Layout(args.def_file)
        except (OSError, ValueError, IndexError) as error:
            for name in {"pins", "utilisation", "frozen"} & set(args.only):
                results[name] = [f"layout unread: {error}"]
    if "pins" in args.only and layout:
        attempt("pins", lambda: check_pins(args.pins, layout, args.netlist if args.port_list else None),
                args.pins)
    if "utilisation" in args.only and layout:
        attempt("utilisation", lambda: check_utilisation(args.synth, layout, args.utilisation), args.synth)
    if "clocks" in args.only:
        attempt("clocks", lambda: check_clocks(args.clocks), args.clocks)
    if "frozen" in args.only and layout:
        if args.frozen:
            attempt("frozen", lambda: check_frozen(layout, Layout(args.frozen)), args.frozen)
        else:
            results["frozen"] = ["no frozen DEF given (--frozen)"]

    # Every frozen difference is listed, because each one must be undone
    failed = 0
    for name in args.only:
        failures = results.get(name, [f"{name} did not run"])
        shown = failures if name == "frozen" else failures[:25]
        for failure in shown:
            print(f"FAIL {name}: {failure}")
        if len(failures) > len(shown):
            print(f"FAIL {name}: ... {len(failures) - len(shown)} more")
        print(f"{name}: {'FAIL' if failures else 'PASS'}")
        failed += bool(failures)
    return failed


# Each bad case must fail its own check with the message given, and a case
# without a message must pass
SELF_TESTS = [
    ("feedthrough", ["--netlist", "targets_feedthrough.v", "--ft-width", "4"], "1 register stages"),
    ("feedthrough", ["--netlist", "targets_feedthrough.v", "--ft-width", "4"], "sg13g2_inv_1"),
    ("pins", ["--def", "targets_small.def", "--pins", "targets_pins.txt", "--no-port-list"],
     "ingress port 1 is not east of port 2"),
    ("pins", ["--def", "targets_small.def", "--pins", "targets_pins.txt", "--no-port-list"],
     "lies at"),
    ("pins", ["--def", "targets_small.def", "--pins", "targets_pins_feedthrough.txt", "--no-port-list"],
     "ftin_data pins are not in bit order from the south"),
    ("pins", ["--def", "targets_small.def", "--pins", "targets_pins_feedthrough.txt", "--no-port-list"],
     "feedthrough bit 1 enters at"),
    ("utilisation", ["--def", "targets_small.def", "--synth", "targets_feedthrough.v"], "utilisation"),
    ("clocks", ["--clocks", "targets_clocks.rpt"], "register skew"),
    ("clocks", ["--clocks", "targets_clocks.rpt"], "feedthrough_east: missing"),
    ("frozen", ["--def", "targets_frozen_macro.def", "--frozen", "targets_frozen.def"],
     "cell g_bank[10].u_bank.u_sram.u_macro is placed at"),
    ("frozen", ["--def", "targets_frozen_pin.def", "--frozen", "targets_frozen.def"],
     "pin ftin_data[0] is placed at"),
    ("frozen", ["--def", "targets_frozen_match.def", "--frozen", "targets_frozen.def"], None),
    ("frozen", ["--def", "targets_frozen_unread.def", "--frozen", "targets_frozen.def"],
     "unread PINS entry"),
    ("frozen", ["--def", "targets_frozen_other.def", "--frozen", "targets_frozen.def"], "die area is"),
    ("frozen", ["--def", "targets_frozen_other.def", "--frozen", "targets_frozen.def"],
     "pin ftout_data[0] is on Metal5, frozen on Metal3"),
    ("frozen", ["--def", "targets_frozen_other.def", "--frozen", "targets_frozen.def"],
     "pin ftin_data[1] is not a signal pin"),
    ("frozen", ["--def", "targets_frozen_other.def", "--frozen", "targets_frozen.def"],
     "cell u_feedthrough.u_stage1.q[1]$_DFF_P_ is missing"),
    ("frozen", ["--def", "targets_frozen_other.def", "--frozen", "targets_frozen.def"],
     "cell u_feedthrough.u_stage2.q[0]$_DFF_P_ is placed at (2628.960, 468.720) N, frozen"),
]


def self_test():
    import subprocess
    failed = 0
    for check, options, message in SELF_TESTS:
        command = [sys.executable, __file__, "--only", check]
        for option in options:
            command.append(str(CASES / option) if option.startswith("targets_") else option)
        run = subprocess.run(command, capture_output=True, text=True, timeout=300)
        lines = run.stdout.splitlines()
        if message is None:
            seen = run.returncode == 0 and f"{check}: PASS" in lines
            cases = " ".join(option for option in options if option.startswith("targets_"))
            print(f"self-test {check}: {'passed as expected' if seen else 'NOT PASSED'} ({cases})")
        else:
            seen = run.returncode == 1 and any(line.startswith(f"FAIL {check}:") and message in line
                                               for line in lines)
            print(f"self-test {check}: {'failed as expected' if seen else 'NOT CAUGHT'} ({message})")
        if not seen:
            for line in (lines + run.stderr.splitlines())[-10:]:
                print(f"    {line}")
        failed += not seen
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/vaa/final.v")
    parser.add_argument("--def", dest="def_file", default="build/vaa/final.def")
    parser.add_argument("--pins", default="build/vaa/final_pins.txt")
    parser.add_argument("--synth", default="build/synth/vaa.v")
    parser.add_argument("--clocks", default="build/layout/7_final_clocks.rpt")
    parser.add_argument("--utilisation", type=float, default=0.50)
    parser.add_argument("--ft-width", type=int, default=FT_WIDTH)
    parser.add_argument("--no-port-list", dest="port_list", action="store_false")
    parser.add_argument("--frozen", metavar="FROZEN_DEF")
    parser.add_argument("--only", help=f"comma-separated list of {', '.join(CHECKS)}")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if args.only is None:
        args.only = ["feedthrough", "pins", "utilisation", "clocks"] + (["frozen"] if args.frozen else [])
    else:
        args.only = args.only.split(",")
        unknown = sorted(set(args.only) - set(CHECKS))
        if unknown:
            parser.error(f"unknown check {', '.join(unknown)}, choose from {', '.join(CHECKS)}")
    return 1 if run_checks(args) else 0


if __name__ == "__main__":
    sys.exit(main())
