#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against the floorplan and scan plan
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SETUP = ROOT / "flow" / "vaa" / "setup.tcl"
CASES = ROOT / "tests" / "cases"

# Rows of banks north to south, and the side their pins must face
ROW_ORDER = [0, 2, 1, 3]
PIN_SIDE = {0: "south", 2: "north", 1: "south", 3: "north"}
CHANNEL_OF = {0: 2, 2: 0, 1: 3, 3: 1}
INGRESS_ORDER = [0, 2, 1, 3]

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VERTICAL_LAYERS = {"Metal2", "Metal4"}
HORIZONTAL_LAYERS = {"Metal3", "Metal5"}

SYNC_FIRST_STAGE = re.compile(r"(^|\.)stage1(\$|\[|$)")
BANK_NAME = re.compile(r"g_bank\[(\d+)\]\.")
CAL_NAME = re.compile(r"g_lane\[(\d+)\]\.u_cal\.")


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_setup(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        name, text = match.groups()
        if text.startswith("{") and text.endswith("}"):
            values[name] = text[1:-1].split()
            continue
        try:
            values[name] = float(text)
        except ValueError:
            values[name] = text
    return values


def kit_paths(settings):
    ref = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    lefs = [ref / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
    for macro in (settings["bank_macro"], settings["cal_macro"]):
        lefs.append(ref / "sg13g2_sram" / "lef" / f"{macro}.lef")
    return lefs


# ----------------------------------------------------------------------------
# LEF and DEF readers
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}
        self.signal_y = []


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        use = ""
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = words[1]
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                use = ""
                master.pins[pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                master.pins[pin] = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "RECT" and pin and use == "SIGNAL":
                master.signal_y.append((float(words[2]) + float(words[4])) / 2)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    return masters


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self):
        self.dbu = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.routed_layers = {}
        self.special_layers = set()


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    layout = Layout()
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in re.findall(r"-?\d+", line)]
                    layout.die = tuple(n / layout.dbu for n in numbers[:4])
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    layout.rows.append((x / layout.dbu, y / layout.dbu, count * step / layout.dbu))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(layout, section, body)
                section = None
            else:
                body.append(line.strip())
    return layout


def parse_section(layout, section, body):
    scale = layout.dbu
    for statement in statements(body):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        name = plain(words[1])
        if section == "COMPONENTS":
            master = words[2]
            status = None
            location = None
            orient = "N"
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    status = word
                    location = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
                    orient = words[index + 5]
            layout.components[name] = (master, status, location, orient)
        elif section == "PINS":
            pin = {"net": None, "layer": None, "location": None, "direction": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = plain(words[index + 1])
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[index + 1]
                elif word in ("PLACED", "FIXED") and pin["location"] is None:
                    pin["location"] = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
            layout.pins[name] = pin
        elif section == "NETS":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((plain(words[index + 1]), words[index + 2]))
                index += 4
            layout.nets[name] = connections
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
                layout.routed_layers.setdefault(layer, set()).add(name)
        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
                layout.special_layers.add(layer)


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def outline(master, location, orient):
    x, y = location
    if orient in ("N", "S", "FN", "FS"):
        return (x, y, x + master.width, y + master.height)
    return (x, y, x + master.height, y + master.width)


def pin_side(master, orient):
    """Edge of a placed macro that carries its signal pins."""
    if not master.signal_y:
        return None
    mean = sum(master.signal_y) / len(master.signal_y)
    low = mean < master.height / 2
    if orient in ("FS", "S"):
        low = not low
    return "south" if low else "north"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def on_grid(value, step=0.005):
    return abs(value / step - round(value / step)) < 1e-6


def core_box(layout):
    x0 = min(r[0] for r in layout.rows)
    y0 = min(r[1] for r in layout.rows)
    x1 = max(r[0] + r[2] for r in layout.rows)
    y1 = max(r[1] for r in layout.rows) + 3.78
    return (x0, y0, x1, y1)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Context:
    def __init__(self, layout, masters, settings):
        self.layout = layout
        self.masters = masters
        self.settings = settings
        self.macros = {}
        for name, (master, status, location, orient) in layout.components.items():
            lef = masters.get(master)
            if lef and lef.kind == "BLOCK":
                self.macros[name] = (lef, status, location, orient)


def check_utilisation(context):
    layout, masters, settings = context.layout, context.masters, context.settings
    failures = []
    core = core_box(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(lef.width * lef.height for lef, _, _, _ in context.macros.values())
    free = core_area - macro_area
    cells = 0.0
    for master, _, _, _ in layout.components.values():
        lef = masters.get(master)
        if lef is None or lef.kind == "BLOCK" or "fill" in master or "decap" in master:
            continue
        cells += lef.width * lef.height
    designed = settings["cell_area_um2"] / free
    placed = cells / free
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    print(f"utilisation: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"macros {macro_area / 1e6:.3f} mm2, designed {100 * designed:.1f} %, placed {100 * placed:.1f} %")
    if abs(designed - settings["utilisation"]) > 0.02:
        failures.append(f"designed utilisation {100 * designed:.1f} % is not {100 * settings['utilisation']:.0f} %")
    if not 0.40 <= placed <= 0.72:
        failures.append(f"placed utilisation {100 * placed:.1f} % is outside 40 to 72 %")
    if not 1.8 <= ratio <= 2.2:
        failures.append(f"core aspect {ratio:.2f} is not about 2:1")
    return failures


def check_macros(context):
    layout, settings = context.layout, context.settings
    failures = []
    die = layout.die
    banks = {}
    cals = {}
    for name, entry in context.macros.items():
        lef, status, location, orient = entry
        if status not in ("FIXED", "FIRM"):
            failures.append(f"{name} is not fixed")
            continue
        box = outline(lef, location, orient)
        if not all(on_grid(v) for v in box):
            failures.append(f"{name} is off the manufacturing grid")
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            failures.append(f"{name} lies outside the die")
        bank = BANK_NAME.search(name)
        cal = CAL_NAME.search(name)
        if bank and lef.name == settings["bank_macro"]:
            banks[int(bank.group(1))] = (name, lef, box, orient)
        elif cal and lef.name == settings["cal_macro"]:
            cals[int(cal.group(1))] = (name, lef, box, orient)
        else:
            failures.append(f"{name} is a macro outside the plan")

    names = list(context.macros)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a = context.macros[names[first]]
            b = context.macros[names[second]]
            if overlaps(outline(a[0], a[2], a[3]), outline(b[0], b[2], b[3])):
                failures.append(f"{names[first]} overlaps {names[second]}")

    if sorted(banks) != list(range(12)):
        failures.append(f"found banks {sorted(banks)}, expected 0 to 11")
        return failures
    if sorted(cals) != [0, 1]:
        failures.append(f"found calibration memories {sorted(cals)}, expected 0 and 1")
        return failures

    # One row per device, north to south 0, 2, 1, 3, columns by slot
    row_y = {}
    for device in range(4):
        members = [banks[3 * device + slot] for slot in range(3)]
        bottoms = {round(m[2][1], 3) for m in members}
        if len(bottoms) != 1:
            failures.append(f"banks of device {device} are not in one row")
        row_y[device] = min(m[2][1] for m in members)
        xs = [m[2][0] for m in members]
        if xs != sorted(xs):
            failures.append(f"banks of device {device} are not in slot order west to east")
        for name, lef, box, orient in members:
            side = pin_side(lef, orient)
            if side != PIN_SIDE[device]:
                failures.append(f"{name} ({orient}) has its pins facing {side}, not {PIN_SIDE[device]}")
    order = sorted(row_y, key=lambda d: -row_y[d])
    if order != ROW_ORDER:
        failures.append(f"rows north to south are devices {order}, expected {ROW_ORDER}")

    # Facing rows share a channel of at least twice the halo
    for device, partner in CHANNEL_OF.items():
        if PIN_SIDE[device] != "south":
            continue
        upper = banks[3 * device][2]
        lower = banks[3 * partner][2]
        gap = upper[1] - lower[3]
        if gap < 2 * settings["macro_halo"]:
            failures.append(f"channel between devices {device} and {partner} is {gap:.1f} um")

    # Calibration memories in the north corners, pins down
    core = core_box(layout) if layout.rows else die
    for lane, corner in ((0, "west"), (1, "east")):
        name, lef, box, orient = cals[lane]
        if pin_side(lef, orient) != "south":
            failures.append(f"{name} has its pins facing north")
        near_x = box[0] - core[0] if corner == "west" else core[2] - box[2]
        if near_x > 1.0 or core[3] - box[3] > 4.0:
            failures.append(f"{name} is not in the north-{corner} corner")
    return failures


def check_keepouts(context):
    layout, masters, settings = context.layout, context.masters, context.settings
    halo = settings["macro_halo"]
    zones = []
    for name, (lef, _, location, orient) in context.macros.items():
        box = outline(lef, location, orient)
        zones.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    failures = []
    for name, (master, status, location, orient) in layout.components.items():
        lef = masters.get(master)
        if lef is None or lef.kind == "BLOCK" or location is None:
            continue
        box = outline(lef, location, orient)
        for macro, zone in zones:
            if overlaps(box, zone):
                failures.append(f"{name} lies within {halo} um of {macro}")
                break
    short = [r for r in layout.rows if r[2] < settings["row_min_width"] - 1e-6]
    if short:
        failures.append(f"{len(short)} row pieces shorter than {settings['row_min_width']} um")
    return failures[:20] + ([f"... {len(failures) - 20} more"] if len(failures) > 20 else [])


def edge_of(layout, location):
    x, y = location
    x0, y0, x1, y1 = layout.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def wanted_edge(name):
    if name.startswith("ing"):
        return "north"
    if name.startswith("ftin_"):
        return "west"
    if name.startswith("ftout_"):
        return "east"
    if name.startswith(("egr_", "csr_", "scan_", "clk", "cfg_clk", "rst_n", "cfg_rst_n")):
        return "south"
    return None


def check_pins(context):
    layout = context.layout
    failures = []
    ingress = {port: [] for port in range(4)}
    for name, pin in layout.pins.items():
        if name in ("VDD", "VSS"):
            if pin["layer"] != "TopMetal1":
                failures.append(f"supply pin {name} is on {pin['layer']}")
            continue
        if pin["location"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        edge = edge_of(layout, pin["location"])
        want = wanted_edge(name)
        if want is None:
            failures.append(f"pin {name} belongs to no interface")
        elif edge != want:
            failures.append(f"pin {name} is on the {edge} edge, not {want}")
        layers = VERTICAL_LAYERS if edge in ("north", "south") else HORIZONTAL_LAYERS
        if pin["layer"] not in layers:
            failures.append(f"pin {name} on the {edge} edge is on {pin['layer']}")
        match = re.match(r"ing(\d)_", name)
        if match:
            ingress[int(match.group(1))].append(pin["location"][0])

    # Ingress ports 0, 2, 1, 3 west to east, between the calibration memories
    spans = [(min(ingress[p]), max(ingress[p])) for p in INGRESS_ORDER if ingress[p]]
    if len(spans) == 4:
        for (lo_a, hi_a), (lo_b, hi_b), port in zip(spans, spans[1:], INGRESS_ORDER[1:]):
            if hi_a >= lo_b:
                failures.append(f"ingress port {port} is not east of the port before it")
        cal_boxes = [outline(lef, loc, orient) for name, (lef, _, loc, orient) in context.macros.items()
                     if CAL_NAME.search(name)]
        if len(cal_boxes) == 2:
            west = min(b[2] for b in cal_boxes)
            east = max(b[0] for b in cal_boxes)
            if spans[0][0] < west or spans[-1][1] > east:
                failures.append("ingress pins reach over the calibration memories")
    else:
        failures.append("ingress pins of some port are missing")
    return failures


def check_layers(context):
    layout, settings = context.layout, context.settings
    failures = []
    if settings["max_signal_layer"] != "Metal5":
        failures.append(f"flow routes signals up to {settings['max_signal_layer']}")
    for key in ("pin_layers_ns", "pin_layers_we"):
        for layer in settings[key]:
            if layer not in SIGNAL_LAYERS[1:]:
                failures.append(f"{key} names {layer}")
    for layer, nets in layout.routed_layers.items():
        if layer not in SIGNAL_LAYERS:
            failures.append(f"{len(nets)} signal nets are routed on {layer}, such as {sorted(nets)[0]}")
    if "TopMetal2" in layout.special_layers:
        failures.append("the grid uses TopMetal2, which belongs to the chip")
    for name, pin in layout.pins.items():
        if name not in ("VDD", "VSS") and pin["layer"] not in SIGNAL_LAYERS[1:]:
            failures.append(f"pin {name} is on {pin['layer']}")
    return failures


def check_scan(context):
    layout, masters, settings = context.layout, context.masters, context.settings
    failures = []

    # Connectivity: pin of an instance to its net
    net_of = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def driver(net):
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN":
                if layout.pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
                continue
            lef = masters.get(layout.components.get(inst, ("",))[0])
            if lef and lef.pins.get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def single_input(inst):
        lef = masters[layout.components[inst][0]]
        inputs = [p for p, d in lef.pins.items() if d == "INPUT" and (inst, p) in net_of]
        return inputs[0] if len(inputs) == 1 else None

    def clock_root(inst):
        pin = "CLK"
        for _ in range(40):
            source = driver(net_of.get((inst, pin)))
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            inst = source[0]
            lef = masters[layout.components[inst][0]]
            pin = "CLK" if "CLK" in lef.pins else single_input(inst)
            if pin is None:
                return None
        return None

    flops = {name for name, (master, _, _, _) in layout.components.items()
             if re.match(r"sg13g2_s?dfrbp", master) or re.match(r"sg13g2_s?dfbbp", master)}
    plain_flops = sorted(n for n in flops if not layout.components[n][0].startswith("sg13g2_sd"))
    if plain_flops:
        failures.append(f"{len(plain_flops)} flip-flops have no scan input, such as {plain_flops[0]}")

    # Scan inputs and output ports behind a net, through buffers and inverters
    def reach(net):
        targets = []
        ports = set()
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in layout.nets.get(current, []):
                if inst == "PIN":
                    ports.add(pin)
                elif inst in flops:
                    if pin == "SCD":
                        targets.append(inst)
                elif single_input(inst) == pin:
                    lef = masters[layout.components[inst][0]]
                    for output in (p for p, d in lef.pins.items() if d == "OUTPUT"):
                        if (inst, output) in net_of:
                            stack.append(net_of[(inst, output)])
        return targets, ports

    # Follow each chain from its input through buffers and flops
    seen = set()
    chains = 0
    for index in range(int(settings["scan_chains"])):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        if start not in layout.pins or end not in layout.pins:
            failures.append(f"chain {index} has no ports")
            continue
        net = layout.pins[start]["net"]
        order = []
        domains = set()
        reaches = False
        while net is not None:
            targets, ports = reach(net)
            if not targets:
                reaches = end in ports
                break
            if len(targets) > 1:
                failures.append(f"chain {index} forks after {order[-1] if order else start}")
                break
            inst = targets[0]
            if inst in seen:
                failures.append(f"chain {index} passes {inst} twice")
                break
            seen.add(inst)
            order.append(inst)
            domains.add(clock_root(inst))
            net = net_of.get((inst, "Q")) or net_of.get((inst, "Q_N"))
        if not order or not reaches:
            failures.append(f"chain {index} does not run from {start} to {end}")
            continue
        chains += 1
        want = "cfg_clk" if index >= settings["scan_chains_clk"] else "clk"
        if domains != {want}:
            failures.append(f"chain {index} is clocked by {sorted(map(str, domains))}, not {want}")
        if SYNC_FIRST_STAGE.search(order[-1]):
            failures.append(f"chain {index} ends on the synchroniser stage {order[-1]}")
        print(f"scan: chain {index}, {len(order)} flops on {want}, last {order[-1]}")
    # Spare flip-flops stay off the chains, with scan and data inputs tied low.
    # One that a metal change has put to use drives a net from Q, and only its
    # scan inputs stay tied.
    prefix = settings.get("spare_prefix")
    spares = {name for name in flops if prefix and name.startswith(prefix)}
    for inst in sorted(spares & seen):
        failures.append(f"spare flip-flop {inst} is on a chain")
    used = {inst for inst in spares if (inst, "Q") in net_of}
    for inst in sorted(spares):
        for pin in ("SCD", "SCE") if inst in used else ("D", "SCD", "SCE"):
            source = driver(net_of.get((inst, pin)))
            if source is None or source[0] == "PIN" or layout.components[source[0]][0] != "sg13g2_tielo":
                failures.append(f"spare flip-flop {inst} has {pin} on {net_of.get((inst, pin))}, not a tie-low cell")
    if spares:
        print(f"scan: {len(spares)} spare flip-flops checked, {len(used)} in use outside the chains")
    missing = flops - seen - spares
    if missing:
        failures.append(f"{len(missing)} flip-flops are on no chain, such as {sorted(missing)[0]}")
    if chains != settings["scan_chains"]:
        failures.append(f"{chains} chains traced, expected {int(settings['scan_chains'])}")
    return failures


CHECKS = {
    "utilisation": check_utilisation,
    "macros": check_macros,
    "keepouts": check_keepouts,
    "pins": check_pins,
    "layers": check_layers,
    "scan": check_scan,
}


def run(def_path, only, settings_path=SETUP):
    settings = read_setup(settings_path)
    masters = read_lef(kit_paths(settings))
    layout = read_def(def_path)
    context = Context(layout, masters, settings)
    failed = 0
    for name in only or CHECKS:
        failures = CHECKS[name](context)
        verdict = "FAIL" if failures else "pass"
        print(f"{verdict}: {name}")
        for failure in failures:
            print(f"    {failure}")
        failed += bool(failures)
    return failed


# ----------------------------------------------------------------------------
# Self-test on the cases under tests/cases
# ----------------------------------------------------------------------------

SELF_TESTS = [
    ("floorplan_macros.def", ["macros"], 0),
    ("floorplan_flipped_bank.def", ["macros"], 1),
]


def self_test():
    passed = 0
    failed = 0
    for case, only, expected in SELF_TESTS:
        print(f"--- {case}, expecting {'failure' if expected else 'pass'}")
        result = run(CASES / case, only)
        if (result > 0) == bool(expected):
            passed += 1
        else:
            failed += 1
            print(f"self-test miss: {case}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--only", action="append", choices=sorted(CHECKS))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.def_file:
        parser.error("give a DEF file or --self-test")
    failed = run(args.def_file, args.only)
    print(f"{len(args.only or CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
