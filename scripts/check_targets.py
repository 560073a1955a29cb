#!/usr/bin/env python3
# ============================================================================
# check_targets.py : feedthrough, pins, utilisation and clock tree targets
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

BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
FILLER = re.compile(r"^sg13g2_(fill|decap)_\d+$")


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


class Layout:
    def __init__(self, path):
        self.scale = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        section = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(v) / self.scale for v in re.findall(r"-?\d+", line)]
                self.die = tuple(numbers[:4])
            elif words[0] == "ROW":
                x, y = float(words[3]) / self.scale, float(words[4]) / self.scale
                count, step = int(words[7]), float(words[11]) / self.scale
                self.rows.append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                self.components[words[1].replace("\\", "")] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"layer": None, "box": None, "at": None, "use": "SIGNAL"}
                    self.pins[words[1].replace("\\", "")] = pin
                    if "USE" in words:
                        pin["use"] = words[words.index("USE") + 1]
                elif words[:2] == ["+", "LAYER"] and pin and pin["layer"] is None:
                    numbers = [float(v) / self.scale for v in re.findall(r"-?\d+", " ".join(words[3:]))]
                    pin["layer"] = words[2]
                    pin["box"] = numbers[:4]
                elif words[0] == "+" and words[1] in ("PLACED", "FIXED") and pin:
                    pin["at"] = (float(words[3]) / self.scale, float(words[4]) / self.scale)
        if self.die is None or not self.rows:
            raise ValueError(f"{path} has no die area or no rows")

    def core(self):
        x0 = min(r[0] for r in self.rows)
        x1 = max(r[2] for r in self.rows)
        y0 = min(r[1] for r in self.rows)
        y1 = max(r[1] for r in self.rows)
        height = self.rows[0][1] - self.die[1]
        return (x0, y0, x1, y1 + height)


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

    # Feedthrough bits within one span on each side
    for port in ("ftin_data", "ftout_data"):
        ys = [r["y"] for r in signals if r["pin"].startswith(port + "[")]
        if ys and max(ys) - min(ys) > 240.0:
            failures.append(f"{port} pins spread over {max(ys) - min(ys):.1f} um, more than 240")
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
    if {"pins", "utilisation"} & set(args.only):
        try:
            layout = Layout(args.def_file)
        except (OSError, ValueError, IndexError) as error:
            for name in {"pins", "utilisation"} & set(args.only):
                results[name] = [f"layout unread: {error}"]
    if "pins" in args.only and layout:
        attempt("pins", lambda: check_pins(args.pins, layout, args.netlist if args.port_list else None),
                args.pins)
    if "utilisation" in args.only and layout:
        attempt("utilisation", lambda: check_utilisation(args.synth, layout, args.utilisation), args.synth)
    if "clocks" in args.only:
        attempt("clocks", lambda: check_clocks(args.clocks), args.clocks)

    failed = 0
    for name in args.only:
        failures = results.get(name, [f"{name} did not run"])
        for failure in failures[:25]:
            print(f"FAIL {name}: {failure}")
        if len(failures) > 25:
            print(f"FAIL {name}: ... {len(failures) - 25} more")
        print(f"{name}: {'FAIL' if failures else 'PASS'}")
        failed += bool(failures)
    return failed


# Each bad case must fail its own check with the message given
SELF_TESTS = [
    ("feedthrough", ["--netlist", "targets_feedthrough.v", "--ft-width", "4"], "1 register stages"),
    ("feedthrough", ["--netlist", "targets_feedthrough.v", "--ft-width", "4"], "sg13g2_inv_1"),
    ("pins", ["--def", "targets_small.def", "--pins", "targets_pins.txt", "--no-port-list"],
     "ingress port 1 is not east of port 2"),
    ("pins", ["--def", "targets_small.def", "--pins", "targets_pins.txt", "--no-port-list"],
     "lies at"),
    ("utilisation", ["--def", "targets_small.def", "--synth", "targets_feedthrough.v"], "utilisation"),
    ("clocks", ["--clocks", "targets_clocks.rpt"], "register skew"),
    ("clocks", ["--clocks", "targets_clocks.rpt"], "feedthrough_east: missing"),
]


def self_test():
    import subprocess
    failed = 0
    for check, options, message in SELF_TESTS:
        command = [sys.executable, __file__, "--only", check]
        for option in options:
            command.append(str(CASES / option) if option.startswith("targets_") else option)
        run = subprocess.run(command, capture_output=True, text=True, timeout=300)
        seen = run.returncode == 1 and any(line.startswith(f"FAIL {check}:") and message in line
                                           for line in run.stdout.splitlines())
        print(f"self-test {check}: {'failed as expected' if seen else 'NOT CAUGHT'} ({message})")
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
    parser.add_argument("--only", default="feedthrough,pins,utilisation,clocks")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    args.only = args.only.split(",")
    return 1 if run_checks(args) else 0


if __name__ == "__main__":
    sys.exit(main())
