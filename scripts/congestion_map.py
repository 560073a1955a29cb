#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : global-route overflow by floorplan region, as a map
# ============================================================================

import argparse
import os
import re
import struct
import sys
import tempfile
import zlib
from collections import Counter, defaultdict
from pathlib import Path

SRAM_PREFIX = "RM_IHPSG13"
STRIP_WIDTH = 20.0
DENSITY_BIN = 20.0
CHANNEL_NAMES = {3: ["channel A", "middle band", "channel B"]}

# Cells that the repair adds, by instance name or master
REPAIR_NAMES = ("hold", "rebuffer", "split", "fanout", "load_slew", "remap", "clone")
DELAY_MASTERS = ("sg13g2_dlygate",)
TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")


# ----------------------------------------------------------------------------
# Congestion report
# ----------------------------------------------------------------------------

ENTRY = re.compile(
    r"violation type: (\w+) congestion\s*\n"
    r"\s*srcs:(.*?)\n"
    r"\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
    r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)(?: on Layer (\S+))?")


class Overflow:
    def __init__(self, direction, nets, capacity, usage, excess, box, layer):
        self.direction = direction
        self.nets = nets
        self.capacity = capacity
        self.usage = usage
        self.excess = excess
        self.box = box
        self.layer = layer

    @property
    def centre(self):
        return ((self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2)


def read_report(path):
    text = Path(path).read_text()
    entries = []
    for match in ENTRY.finditer(text):
        direction = "H" if match.group(1).lower().startswith("h") else "V"
        nets = [name[4:] if name.startswith("net:") else name for name in match.group(2).split()]
        box = tuple(float(match.group(index)) for index in range(6, 10))
        layer = match.group(10) if match.group(10) not in (None, "-") else None
        entries.append(Overflow(direction, nets, int(match.group(3)), int(match.group(4)),
                                int(match.group(5)), box, layer))
    if text.count("violation type:") != len(entries):
        sys.exit(f"{path}: {text.count('violation type:')} entries, {len(entries)} read")
    return entries


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.outputs = set()
        self.pins = []


def read_lef(paths, masters=None):
    masters = {} if masters is None else masters
    for path in paths:
        master = None
        pin = None
        direction = None
        layer = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin, direction = words[1], None
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
                if direction == "OUTPUT":
                    master.outputs.add(pin)
            elif words[0] == "USE" and pin and words[1] != "SIGNAL":
                direction = "SUPPLY"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin and direction != "SUPPLY":
                master.pins.append((pin, layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    return masters


def default_lefs(masters_used):
    paths = []
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if flow_home:
        paths.append(Path(flow_home) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
    if pdk_root:
        for name in sorted(masters_used):
            if name.startswith(SRAM_PREFIX):
                paths.append(Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef" / f"{name}.lef")
    return [path for path in paths if path.exists()]


class Component:
    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.box = None


class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.nets = {}


def def_sections(path):
    section = None
    lines = []
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section, lines = words[0], []
                else:
                    yield "HEAD", line
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                yield section, "".join(lines)
                section = None
            else:
                lines.append(line)


def read_def(path, with_nets=False):
    layout = Layout()
    placement = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for section, text in def_sections(path):
        if section == "HEAD":
            if text.startswith("UNITS"):
                layout.units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) / layout.units for value in re.findall(r"-?\d+", text)]
                layout.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif section == "COMPONENTS":
            for record in text.split(";"):
                words = record.split()
                if len(words) < 3 or words[0] != "-":
                    continue
                match = placement.search(record)
                if match:
                    x, y = int(match.group(1)) / layout.units, int(match.group(2)) / layout.units
                    layout.components[words[1]] = Component(words[1], words[2], x, y, match.group(3))
        elif section == "NETS" and with_nets:
            for record in text.split(";"):
                words = record.split(None, 2)
                if len(words) < 2 or words[0] != "-":
                    continue
                layout.nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", record)
    if layout.die is None:
        sys.exit(f"{path}: no DIEAREA")
    return layout


def place_boxes(layout, masters):
    missing = set()
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None or master.width is None:
            missing.add(component.master)
            continue
        width, height = master.width, master.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        component.box = (component.x, component.y, component.x + width, component.y + height)
    return missing


# ----------------------------------------------------------------------------
# Floorplan regions
# ----------------------------------------------------------------------------

def pin_edge(orient):
    # Every signal pin of the kit's SRAMs lies on the bottom edge of the LEF view
    return "south" if orient in ("N", "FN") else "north"


class Floorplan:
    def __init__(self, layout):
        self.die = layout.die
        self.macros = [c for c in layout.components.values() if c.master.startswith(SRAM_PREFIX)]
        if not self.macros or any(m.box is None for m in self.macros):
            sys.exit("floorplan: no SRAM placements with known sizes in the DEF")
        bank_master = Counter(m.master for m in self.macros).most_common(1)[0][0]
        banks = [m for m in self.macros if m.master == bank_master]
        self.rows = sorted({(m.box[1], m.box[3]) for m in banks}, reverse=True)
        self.columns = sorted({(m.box[0], m.box[2]) for m in banks})
        self.top = self.rows[0][1]
        self.bottom = self.rows[-1][0]
        self.west = self.columns[0][0]
        self.east = self.columns[-1][1]

        names = CHANNEL_NAMES.get(len(self.rows) - 1,
                                  [f"channel {index + 1}" for index in range(len(self.rows) - 1)])
        self.channels = [(names[index], self.rows[index + 1][1], self.rows[index][0])
                         for index in range(len(self.rows) - 1)]
        self.gaps = [(f"column gap {index + 1}", self.columns[index][1], self.columns[index + 1][0])
                     for index in range(len(self.columns) - 1)]

        # Pin-edge strips
        self.strips = []
        for macro in self.macros:
            x0, y0, x1, y1 = macro.box
            row = next((index for index, (bottom, _) in enumerate(self.rows)
                        if abs(bottom - y0) < 1e-3 and macro.master == bank_master), None)
            name = f"pin edge, row {row + 1}" if row is not None else "pin edge, other SRAMs"
            if pin_edge(macro.orient) == "south":
                self.strips.append((name, x0, y0 - STRIP_WIDTH, x1, y0))
            else:
                self.strips.append((name, x0, y1, x1, y1 + STRIP_WIDTH))

        self.order = ["north band"]
        for index, (channel, _, _) in enumerate(self.channels):
            self.order.append(f"pin edge, row {index + 1}")
            self.order.append(channel)
            self.order += [f"mouth, {channel}, gap {gap + 1}" for gap in range(len(self.gaps))]
        self.order.append(f"pin edge, row {len(self.rows)}")
        self.order += [gap[0] for gap in self.gaps]
        self.order += ["west margin", "east margin", "south band", "pin edge, other SRAMs", "over SRAMs"]

    def region(self, x, y):
        for macro in self.macros:
            x0, y0, x1, y1 = macro.box
            if x0 <= x < x1 and y0 <= y < y1:
                return "over SRAMs"
        for name, x0, y0, x1, y1 in self.strips:
            if x0 <= x < x1 and y0 <= y < y1:
                return name
        if y >= self.top:
            return "north band"
        if y < self.bottom:
            return "south band"
        if x < self.west:
            return "west margin"
        if x >= self.east:
            return "east margin"
        gap = next((index for index, (_, x0, x1) in enumerate(self.gaps) if x0 <= x < x1), None)
        for channel, y0, y1 in self.channels:
            if y0 <= y < y1:
                return channel if gap is None else f"mouth, {channel}, gap {gap + 1}"
        if gap is not None:
            return self.gaps[gap][0]
        return "over SRAMs"

    def areas(self, step=4.0):
        areas = Counter()
        x0, y0, x1, y1 = self.die
        y = y0 + step / 2
        while y < y1:
            x = x0 + step / 2
            while x < x1:
                areas[self.region(x, y)] += step * step
                x += step
            y += step
        return areas


# ----------------------------------------------------------------------------
# Overflow table
# ----------------------------------------------------------------------------

def tabulate(entries, floorplan, cell_area=None):
    table = defaultdict(Counter)
    for entry in entries:
        region = floorplan.region(*entry.centre)
        table[region][entry.direction + " gcells"] += 1
        table[region][entry.direction + " tracks"] += entry.excess
        if entry.layer:
            table[region][f"{entry.layer} tracks"] += entry.excess
    if cell_area is not None:
        for region, area in cell_area.items():
            table[region]["cell area"] = area
    return table


def cell_areas(layout, floorplan):
    areas = Counter()
    for component in layout.components.values():
        if component.box is None or component.master.startswith(SRAM_PREFIX):
            continue
        x0, y0, x1, y1 = component.box
        areas[floorplan.region((x0 + x1) / 2, (y0 + y1) / 2)] += (x1 - x0) * (y1 - y0)
    return areas


def print_table(table, floorplan, title, region_areas=None):
    total = Counter()
    for counts in table.values():
        total.update({key: value for key, value in counts.items() if key != "cell area"})
    all_tracks = total["H tracks"] + total["V tracks"]
    print(title)
    header = f"{'Region':34s} {'H gcells':>8s} {'H tracks':>8s} {'V gcells':>8s} {'V tracks':>8s} {'Tracks':>7s} {'Share':>6s}"
    if region_areas:
        header += f" {'Cells %':>7s}"
    print(header)
    print("-" * len(header))
    for region in floorplan.order + sorted(set(table) - set(floorplan.order)):
        counts = table.get(region, Counter())
        tracks = counts["H tracks"] + counts["V tracks"]
        if not tracks and not (region_areas and region_areas.get(region)):
            continue
        share = 100.0 * tracks / all_tracks if all_tracks else 0.0
        line = (f"{region:34s} {counts['H gcells']:8d} {counts['H tracks']:8d} "
                f"{counts['V gcells']:8d} {counts['V tracks']:8d} {tracks:7d} {share:5.1f}%")
        if region_areas:
            area = region_areas.get(region, 0.0)
            density = 100.0 * counts["cell area"] / area if area else 0.0
            line += f" {density:7.1f}"
        print(line)
    print("-" * len(header))
    print(f"{'Total':34s} {total['H gcells']:8d} {total['H tracks']:8d} "
          f"{total['V gcells']:8d} {total['V tracks']:8d} {all_tracks:7d} 100.0%")
    layers = sorted(key for key in total if key.startswith("Metal"))
    if layers:
        print("By layer: " + ", ".join(f"{key.split()[0]} {total[key]}" for key in layers))
    else:
        print("By layer: the report gives no layer")
    return total


# ----------------------------------------------------------------------------
# Net classes
# ----------------------------------------------------------------------------

HIERARCHY = [
    ("u_feedthrough.", "feedthrough"),
    ("ft_hop", "feedthrough"),
    ("g_bank", "bank logic"),
    ("g_lane", "lane logic"),
    ("u_tracker", "tracker"),
    ("u_egress", "egress"),
    ("g_ingress", "ingress"),
    ("u_csr", "register port"),
    ("u_drift", "drift"),
]


class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.driver = {}
        self.inputs = defaultdict(list)
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                component = layout.components.get(instance)
                if instance == "PIN" or component is None:
                    continue
                master = masters.get(component.master)
                if master and pin in master.outputs:
                    self.driver[net] = (instance, component.master)
                else:
                    self.inputs[instance].append(net)
        self.cache = {}

    def added_by_repair(self, net):
        instance, master = self.driver.get(net, ("", ""))
        return instance.startswith(REPAIR_NAMES) or master.startswith(DELAY_MASTERS)

    def hold_driver(self, net):
        instance, master = self.driver.get(net, ("", ""))
        return instance.startswith("hold") or master.startswith(DELAY_MASTERS)

    def function(self, net, depth=0):
        if net in self.cache:
            return self.cache[net]
        plain = net.replace("\\", "")
        instance, master = self.driver.get(net, ("", ""))
        connections = self.layout.nets.get(net, [])
        kind = None
        if plain.startswith("clknet") or instance.startswith("clkbuf") or plain in ("clk", "cfg_clk"):
            kind = "clock"
        elif plain.startswith("scan") or instance.startswith("scan"):
            kind = "scan"
        elif master.startswith(TIE_MASTERS):
            kind = "tie"
        elif "bank_sel" in plain or "bank_rd_en" in plain:
            kind = "bank select"
        if kind is None:
            for other, pin in connections:
                component = self.layout.components.get(other)
                if component and component.master.startswith(SRAM_PREFIX):
                    if ".u_cal." in other:
                        kind = "calibration SRAM pins"
                    elif pin.startswith("A_"):
                        kind = "bank writes (A port)"
                    elif pin.startswith("B_"):
                        kind = "bank reads (B port)"
                    break
        if kind is None:
            kind = self.by_hierarchy(plain)
        if kind is None:
            kind = self.by_hierarchy(instance.replace("\\", ""))
        if kind is None and depth < 12 and instance and self.masters.get(master) \
                and len(self.inputs.get(instance, [])) == 1:
            kind = self.function(self.inputs[instance][0], depth + 1)
        if kind is None:
            kind = self.by_neighbours([other for other, _ in connections])
        if kind is None:
            # Nets of unnamed gates take the vote of the named cells one net further on
            further = [other for instance_name, _ in connections
                       for net_name in self.inputs.get(instance_name, [])
                       for other, _ in self.layout.nets.get(net_name, [])]
            kind = self.by_neighbours(further) or "unnamed logic"
        self.cache[net] = kind
        return kind

    def by_neighbours(self, instances):
        names = Counter(filter(None, (self.by_hierarchy(name.replace("\\", "")) for name in instances)))
        return names.most_common(1)[0][0] if names else None

    @staticmethod
    def by_hierarchy(name):
        for prefix, kind in HIERARCHY:
            if name.startswith(prefix):
                return kind
        return None


def print_net_classes(entries, floorplan, netlist, limit):
    passes = defaultdict(Counter)
    drivers = defaultdict(Counter)
    totals = Counter()
    for entry in entries:
        region = floorplan.region(*entry.centre)
        for net in entry.nets:
            passes[region][netlist.function(net)] += 1
            instance, _ = netlist.driver.get(net, ("", ""))
            if netlist.hold_driver(net):
                drivers[region]["hold"] += 1
            elif instance.startswith("rebuffer"):
                drivers[region]["rebuffer"] += 1
            elif netlist.added_by_repair(net):
                drivers[region]["other repair"] += 1
            totals[region] += 1
    print("Nets through overflowing gcells, share of net passes by function")
    for region in sorted(totals, key=lambda name: -totals[name])[:limit]:
        total = totals[region]
        kinds = ", ".join(f"{kind} {100.0 * count / total:.0f}%" for kind, count in passes[region].most_common(7))
        added = ", ".join(f"{kind} {100.0 * drivers[region][kind] / total:.0f}%"
                          for kind in ("rebuffer", "hold", "other repair"))
        print(f"  {region}, {total} passes: {kinds}")
        print(f"  {'':{len(region)}s}  driven by repair cells: {added}")


# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------

GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", "A": "010101111101101", "B": "110101110101110",
    "C": "011100100100011", "D": "110101101101110", "E": "111100110100111", "F": "111100110100100",
    "G": "011100101101011", "H": "101101111101101", "I": "111010010010111", "J": "001001001101010",
    "K": "101101110101101", "L": "100100100100111", "M": "101111111101101", "N": "110101101101101",
    "O": "010101101101010", "P": "110101110100100", "Q": "010101101110011", "R": "110101110101101",
    "S": "011100010001110", "T": "111010010010010", "U": "101101101101111", "V": "101101101101010",
    "W": "101101111111101", "X": "101101010101101", "Y": "101101010010010", "Z": "111001010100111",
    "-": "000000111000000", ".": "000000000000010", ",": "000000000010100", ":": "000010000010000",
    "/": "001001010100100", "(": "010100100100010", ")": "010001001001010", "%": "101001010100101",
    "+": "000010111010000", "=": "000111000111000", "_": "000000000000111", "[": "110100100100110",
    "]": "011001001001011", " ": "000000000000000",
}

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
MACRO_FILL = (214, 226, 240)
MACRO_EDGE = (40, 60, 110)
REGION_EDGE = (150, 150, 150)
HORIZONTAL = [(255, 200, 170), (250, 150, 100), (235, 90, 40), (200, 40, 10), (130, 0, 0)]
VERTICAL = [(190, 210, 255), (130, 160, 250), (70, 110, 235), (30, 60, 190), (10, 20, 120)]
CELL_COLOURS = {
    "feedthrough": (0, 150, 60),
    "hold": (240, 140, 0),
    "repair": (150, 60, 190),
    "other": (120, 120, 120),
}


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(WHITE * (width * height))
        self.clip = (0, 0, width, height)

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(self.clip[0], int(x0)), min(self.clip[2], int(x1))
        y0, y1 = max(self.clip[1], int(y0)), min(self.clip[3], int(y1))
        if x0 >= x1 or y0 >= y1:
            return
        run = bytes(colour) * (x1 - x0)
        for row in range(y0, y1):
            start = (row * self.width + x0) * 3
            self.pixels[start:start + len(run)] = run

    def outline(self, x0, y0, x1, y1, colour, width=1):
        self.fill(x0, y0, x1, y0 + width, colour)
        self.fill(x0, y1 - width, x1, y1, colour)
        self.fill(x0, y0, x0 + width, y1, colour)
        self.fill(x1 - width, y0, x1, y1, colour)

    def text(self, x, y, string, colour=BLACK, size=2):
        for character in string.upper():
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for index, bit in enumerate(glyph):
                if bit == "1":
                    column, row = index % 3, index // 3
                    self.fill(x + column * size, y + row * size, x + (column + 1) * size,
                              y + (row + 1) * size, colour)
            x += 4 * size

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[row * self.width * 3:(row + 1) * self.width * 3])
                       for row in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def ramp(colours, excess):
    return colours[min(excess, len(colours)) - 1]


def cell_kind(component):
    name = component.name
    if name.startswith(("ft_hop", "u_feedthrough.")):
        return "feedthrough"
    if name.startswith("hold") or component.master.startswith(DELAY_MASTERS):
        return "hold"
    if name.startswith(REPAIR_NAMES):
        return "repair"
    return "other"


def draw_panel(canvas, top, window, scale, layout, floorplan, entries, direction, density, zoom):
    wx0, wy0, wx1, wy1 = window
    height = (wy1 - wy0) * scale

    def px(x):
        return (x - wx0) * scale

    def py(y):
        return top + height - (y - wy0) * scale

    canvas.clip = (0, int(top), canvas.width, int(top + height) + 1)

    # Density layer
    if density:
        for (column, row), area in density.items():
            shade = int(255 - 110 * min(1.0, area / (DENSITY_BIN * DENSITY_BIN)))
            x0, y0 = column * DENSITY_BIN, row * DENSITY_BIN
            canvas.fill(px(x0), py(y0 + DENSITY_BIN), px(x0 + DENSITY_BIN), py(y0), (shade,) * 3)

    # Overflow
    colours = HORIZONTAL if direction == "H" else VERTICAL
    for entry in entries:
        if entry.direction != direction:
            continue
        x0, y0, x1, y1 = entry.box
        canvas.fill(px(x0), py(y1), px(x1), py(y0), ramp(colours, entry.excess))

    # Cells of the zoom
    if zoom:
        for component in layout.components.values():
            box = component.box
            if box is None or component.master.startswith(SRAM_PREFIX):
                continue
            if box[2] < wx0 or box[0] > wx1 or box[3] < wy0 or box[1] > wy1:
                continue
            canvas.outline(px(box[0]), py(box[3]), px(box[2]) + 1, py(box[1]) + 1,
                           CELL_COLOURS[cell_kind(component)])
        for entry in entries:
            if entry.direction == direction:
                canvas.text(px(entry.box[0]) + 3, py(entry.box[3]) + 3, str(entry.excess), WHITE, 2)

    # Region edges and macros
    for _, x0, x1 in floorplan.gaps:
        for x in (x0, x1):
            canvas.fill(px(x), py(floorplan.top), px(x) + 1, py(floorplan.bottom), REGION_EDGE)
    for _, y0, y1 in floorplan.channels:
        for y in (y0, y1):
            canvas.fill(px(floorplan.west), py(y), px(floorplan.east), py(y) + 1, REGION_EDGE)
    for macro in floorplan.macros:
        x0, y0, x1, y1 = macro.box
        if not zoom:
            canvas.fill(px(x0), py(y1), px(x1), py(y0), MACRO_FILL)
        canvas.outline(px(x0), py(y1), px(x1), py(y0), MACRO_EDGE, 2)
        edge_y = y0 if pin_edge(macro.orient) == "south" else y1
        canvas.fill(px(x0), py(edge_y) - 2, px(x1), py(edge_y) + 2, MACRO_EDGE)
    canvas.outline(px(floorplan.die[0]), py(floorplan.die[3]), px(floorplan.die[2]), py(floorplan.die[1]), BLACK)
    canvas.clip = (0, 0, canvas.width, canvas.height)


def draw_map(path, layout, floorplan, entries, title, window=None, scale=None):
    zoom = window is not None
    window = window or floorplan.die
    scale = scale or (4.0 if zoom else 0.5)
    width = int((window[2] - window[0]) * scale) + 1
    panel = int((window[3] - window[1]) * scale) + 1
    banner = 26
    legend = 30
    canvas = Canvas(width, 2 * (panel + banner) + legend)

    density = Counter()
    for component in layout.components.values():
        box = component.box
        if box is None or component.master.startswith(SRAM_PREFIX):
            continue
        key = (int(((box[0] + box[2]) / 2) // DENSITY_BIN), int(((box[1] + box[3]) / 2) // DENSITY_BIN))
        density[key] += (box[2] - box[0]) * (box[3] - box[1])

    for index, direction in enumerate("HV"):
        top = index * (panel + banner)
        chosen = [entry for entry in entries if entry.direction == direction
                  and window[0] <= entry.centre[0] < window[2] and window[1] <= entry.centre[1] < window[3]]
        label = "horizontal" if direction == "H" else "vertical"
        canvas.text(6, top + 6, f"{title}: {label} overflow, {len(chosen)} gcells, "
                                f"{sum(entry.excess for entry in chosen)} tracks", BLACK, 3)
        draw_panel(canvas, top + banner, window, scale, layout, floorplan, entries, direction, density, zoom)

    # Legend
    y = 2 * (panel + banner) + 6
    x = 6
    canvas.text(x, y + 4, "tracks over", BLACK, 2)
    x += 100
    for index in range(5):
        canvas.fill(x, y, x + 16, y + 16, HORIZONTAL[index])
        canvas.fill(x + 18, y, x + 34, y + 16, VERTICAL[index])
        canvas.text(x + 38, y + 4, f"{index + 1}{'+' if index == 4 else ''}", BLACK, 2)
        x += 66
    canvas.text(x + 10, y + 4, "grey: cell area per 20 um bin", BLACK, 2)
    x += 270
    if zoom:
        for kind, colour in CELL_COLOURS.items():
            canvas.outline(x, y, x + 16, y + 16, colour, 2)
            canvas.text(x + 20, y + 4, kind, BLACK, 2)
            x += 40 + 8 * len(kind)
    canvas.save(path)


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def load(report_path, def_path, lef_paths, with_nets=False):
    entries = read_report(report_path)
    layout = read_def(def_path, with_nets)
    used = {component.master for component in layout.components.values()}
    masters = read_lef(lef_paths or default_lefs(used))
    missing = place_boxes(layout, masters)
    if any(name.startswith(SRAM_PREFIX) for name in missing):
        sys.exit(f"no LEF size for {sorted(name for name in missing if name.startswith(SRAM_PREFIX))}")
    if missing:
        print(f"note: {len(missing)} masters without LEF size, left out of the density "
              f"({', '.join(sorted(missing)[:4])})")
    return entries, layout, masters


def run(args):
    entries, layout, masters = load(args.report, args.def_file, args.lef, args.nets)
    floorplan = Floorplan(layout)
    region_areas = floorplan.areas()
    table = tabulate(entries, floorplan, cell_areas(layout, floorplan))
    print_table(table, floorplan, f"Overflow by region: {args.report}", region_areas)
    if args.nets:
        print_net_classes(entries, floorplan, Netlist(layout, masters), args.nets)
    title = args.title or Path(args.report).stem
    if args.png:
        draw_map(args.png, layout, floorplan, entries, title)
        print(f"wrote {args.png}")
    if args.window:
        zoom_path = args.zoom_png or Path(args.png or "congestion_map.png").with_suffix(".zoom.png")
        draw_map(zoom_path, layout, floorplan, entries, title, tuple(args.window), args.scale)
        print(f"wrote {zoom_path}")
    return 0


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

SELF_TEST_LEF = """MACRO RM_IHPSG13_TEST
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN A_DIN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 10 0 10.26 0.26 ;
    END
  END A_DIN
END RM_IHPSG13_TEST
MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END X
END sg13g2_buf_1
"""

def self_test_files(folder):
    rows = [(400, "N"), (300, "FS"), (180, "N"), (80, "FS")]
    components = []
    for row, (y, orient) in enumerate(rows):
        for column, x in enumerate((50, 200)):
            components.append(f"- b{row}{column} RM_IHPSG13_TEST + FIXED ( {x * 1000} {y * 1000} ) {orient} ;")
    components.append("- hold1 sg13g2_buf_1 + PLACED ( 170000 250000 ) N ;")
    (folder / "test.lef").write_text(SELF_TEST_LEF)
    (folder / "test.def").write_text(
        "VERSION 5.8 ;\nDESIGN test ;\nUNITS DISTANCE MICRONS 1000 ;\n"
        "DIEAREA ( 0 0 ) ( 350000 500000 ) ;\n"
        f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n"
        "NETS 1 ;\n- n1 ( hold1 X ) ( b00 A_DIN ) ;\nEND NETS\nEND DESIGN\n")

    # Rows span y 400-450, 300-350, 180-230, 80-130; columns x 50-150, 200-300
    cases = [
        ("H", 3, 20, 470),     # north band
        ("H", 2, 100, 390),    # pin edge, row 1
        ("V", 1, 100, 375),    # channel A
        ("V", 4, 170, 370),    # mouth, channel A, gap 1
        ("H", 5, 100, 260),    # middle band
        ("V", 2, 170, 240),    # mouth, middle band, gap 1
        ("H", 1, 170, 320),    # column gap 1
        ("V", 6, 20, 200),     # west margin
        ("H", 2, 320, 200),    # east margin
        ("H", 7, 100, 40),     # south band
        ("V", 3, 100, 140),    # pin edge, row 4
        ("H", 1, 100, 420),    # over SRAMs
    ]
    lines = []
    for direction, excess, x, y in cases:
        kind = "Horizontal" if direction == "H" else "Vertical"
        lines += [f"violation type: {kind} congestion",
                  "\tsrcs: net:n1 net:u_feedthrough.u_stage1.q\\[3\\]",
                  f"\tcomment: capacity:10 usage:{10 + excess} congestion:{excess}",
                  f"\tbbox = ({x - 3.6:.4f}, {y - 3.6:.4f}) - ({x + 3.6:.4f}, {y + 3.6:.4f}) on Layer -"]
    (folder / "test.rpt").write_text("\n".join(lines) + "\n")
    return {
        "north band": ("H", 1, 3), "pin edge, row 1": ("H", 1, 2), "channel A": ("V", 1, 1),
        "mouth, channel A, gap 1": ("V", 1, 4), "middle band": ("H", 1, 5),
        "mouth, middle band, gap 1": ("V", 1, 2), "column gap 1": ("H", 1, 1),
        "west margin": ("V", 1, 6), "east margin": ("H", 1, 2), "south band": ("H", 1, 7),
        "pin edge, row 4": ("V", 1, 3), "over SRAMs": ("H", 1, 1),
    }


def self_check(folder, expected):
    entries, layout, masters = load(folder / "test.rpt", folder / "test.def", [folder / "test.lef"], True)
    floorplan = Floorplan(layout)
    table = tabulate(entries, floorplan)
    total = print_table(table, floorplan, "Self-test table")
    misses = []
    for region, (direction, gcells, tracks) in expected.items():
        counts = table.get(region, Counter())
        seen = (counts[f"{direction} gcells"], counts[f"{direction} tracks"])
        if seen != (gcells, tracks):
            misses.append(f"{region}: {direction} {seen[0]} gcells {seen[1]} tracks, expected {gcells} and {tracks}")
    if total["H tracks"] + total["V tracks"] != sum(value[2] for value in expected.values()):
        misses.append("total tracks differ from the cases")
    netlist = Netlist(layout, masters)
    if netlist.function("n1") != "bank writes (A port)" or not netlist.hold_driver("n1"):
        misses.append(f"net n1 read as {netlist.function('n1')}")
    draw_map(folder / "test.png", layout, floorplan, entries, "self-test")
    draw_map(folder / "test_zoom.png", layout, floorplan, entries, "self-test", (150, 220, 220, 280), 4.0)
    if (folder / "test.png").read_bytes()[:8] != b"\x89PNG\r\n\x1a\n":
        misses.append("map is not a PNG")
    return misses


def wrong_table(expected):
    wrong = dict(expected)
    wrong["middle band"] = ("H", 1, 6)
    return wrong


def self_test(only_wrong=False):
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        expected = self_test_files(folder)

        # The wrong table alone, which must end in a failure
        if only_wrong:
            misses = self_check(folder, wrong_table(expected))
            for miss in misses:
                print(f"self-test miss: {miss}")
            print(f"self-test on a wrong expectation: {'FAIL' if misses else 'pass'}")
            return 1 if misses else 0

        misses = self_check(folder, expected)
        for miss in misses:
            print(f"self-test miss: {miss}")
        print(f"self-test on the expected table: {'pass' if not misses else 'FAIL'}")

        # A wrong table must be caught too, or the check proves nothing
        caught = self_check(folder, wrong_table(expected))
        for miss in caught:
            print(f"self-test miss, as intended: {miss}")
        print(f"self-test on a wrong expectation: {'caught' if caught else 'NOT CAUGHT'}")
    return 0 if not misses and caught else 1


def main():
    parser = argparse.ArgumentParser(description="Global-route overflow by floorplan region, as a PNG map")
    parser.add_argument("report", nargs="?", help="congestion report of global_route")
    parser.add_argument("def_file", nargs="?", help="DEF of the same stage")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the masters' sizes")
    parser.add_argument("--png", help="map of the whole block")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--zoom-png", help="map of the window")
    parser.add_argument("--scale", type=float, help="pixels per um of the window")
    parser.add_argument("--title")
    parser.add_argument("--nets", type=int, default=0, metavar="REGIONS",
                        help="net functions in the worst regions")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--self-test-wrong", action="store_true",
                        help="self-test against a wrong table, which must fail")
    args = parser.parse_args()
    if args.self_test or args.self_test_wrong:
        return self_test(args.self_test_wrong)
    if not args.report or not args.def_file:
        parser.error("give a report and a DEF, or --self-test")
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
