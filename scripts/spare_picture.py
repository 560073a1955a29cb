#!/usr/bin/env python3
# ============================================================================
# spare_picture.py : PNG of a DEF with the spare clusters marked
# ============================================================================

import argparse
import os
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_table import MACRO_CELLS, default_lefs, matches, read_def_components, read_def_driven, read_lef_sizes  # noqa: E402
from def_splice import section  # noqa: E402
from metal_record import def_via_layers, read_lef_layers, routing  # noqa: E402

BACKGROUND = (255, 255, 255)
CELL = (200, 200, 200)
MACRO = (40, 110, 40)
REGION = (60, 90, 200)
SPARE = (220, 30, 30)
USED = (20, 20, 200)
CHANGED_NET = (230, 120, 0)


def sram_lefs():
    folder = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    return sorted(folder.glob("RM_IHPSG13_*.lef"))


def read_die_and_regions(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = [int(value) / scale for value in die.groups()]
    regions = []
    section = re.search(r"^\s*REGIONS\s+\d+\s*;(.*?)^\s*END\s+REGIONS", text, re.S | re.M)
    if section:
        box = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
        for found in box.finditer(section.group(1)):
            regions.append([int(value) / scale for value in found.groups()])
    return die, regions


class Canvas:
    def __init__(self, die, width):
        self.x0, self.y0, x1, y1 = die
        self.scale = width / (x1 - self.x0)
        self.width = width
        self.height = max(1, int(round((y1 - self.y0) * self.scale)))
        self.pixels = [bytearray(BACKGROUND * self.width) for _ in range(self.height)]

    def column(self, x):
        return min(self.width - 1, max(0, int((x - self.x0) * self.scale)))

    def row(self, y):
        return min(self.height - 1, max(0, self.height - 1 - int((y - self.y0) * self.scale)))

    def fill(self, x0, y0, x1, y1, colour):
        left, right = self.column(x0), self.column(x1)
        top, bottom = self.row(y1), self.row(y0)
        for row in range(top, bottom + 1):
            self.pixels[row][3 * left:3 * (right + 1)] = bytes(colour) * (right - left + 1)

    def outline(self, x0, y0, x1, y1, colour, thickness=2):
        step = thickness / self.scale
        self.fill(x0, y0, x1, y0 + step, colour)
        self.fill(x0, y1 - step, x1, y1, colour)
        self.fill(x0, y0, x0 + step, y1, colour)
        self.fill(x1 - step, y0, x1, y1, colour)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(line) for line in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="PNG of a DEF with the spare clusters marked")
    parser.add_argument("def_file", nargs="?", default=os.environ.get("LAYOUT_DEF"))
    parser.add_argument("png", nargs="?", default=os.environ.get("LAYOUT_PNG"))
    parser.add_argument("--lef", action="append", help="cell or macro LEF, repeatable (default: platform cells and kit SRAMs)")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--width", type=int, default=int(os.environ.get("LAYOUT_PNG_WIDTH", "1600")))
    parser.add_argument("--mark", type=float, default=16.0, help="side of a cluster's square, um")
    parser.add_argument("--nets", help="file of changed nets, one a line, whose wires are drawn")
    parser.add_argument("--tech-lef", help="technology LEF, for the vias of the changed nets")
    options = parser.parse_args()
    if not options.def_file or not options.png:
        parser.error("a DEF and a PNG path are needed")

    sizes = read_lef_sizes(options.lef or default_lefs() + sram_lefs())
    die, regions = read_die_and_regions(options.def_file)
    canvas = Canvas(die, options.width)

    # Standard cells first, then macros, regions and spares on top
    macros = []
    clusters = {}
    cluster_name = re.compile(re.escape(options.prefix) + r"(c\d+)_")
    for name, master, x, y, orient in read_def_components(options.def_file):
        if master not in sizes:
            if matches(master, MACRO_CELLS):
                raise SystemExit(f"no LEF size for macro {master}")
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if matches(master, MACRO_CELLS):
            macros.append((x, y, x + width, y + height))
            continue
        found = cluster_name.match(name)
        if found:
            clusters.setdefault(found.group(1), []).append((x + width / 2.0, y + height / 2.0))
        else:
            canvas.fill(x, y, x + width, y + height, CELL)

    for box in macros:
        canvas.outline(*box, MACRO, thickness=3)
    for box in regions:
        canvas.outline(*box, REGION, thickness=1)
    half = options.mark / 2.0
    for centres in clusters.values():
        x = sum(point[0] for point in centres) / len(centres)
        y = sum(point[1] for point in centres) / len(centres)
        canvas.fill(x - half, y - half, x + half, y + half, SPARE)

    # A metal change: its wires, and the spare cells that it uses
    wires = 0
    used = []
    if options.nets:
        if not options.tech_lef:
            parser.error("--nets needs --tech-lef")
        lines = Path(options.def_file).read_text().splitlines(keepends=True)
        scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", "".join(lines[:200])).group(1))
        vias = {**read_lef_layers([options.tech_lef])[1], **def_via_layers(lines)}
        nets = section(lines, "NETS")[2]
        step = 1.5 / canvas.scale
        for name in Path(options.nets).read_text().split():
            if name not in nets:
                raise SystemExit(f"changed net {name} is not in {options.def_file}")
            shapes, _ = routing(nets[name], vias)
            for layer_shapes in shapes.values():
                for kind, first, second in layer_shapes:
                    if kind != "wire":
                        continue
                    x0, x1 = sorted((first[0] / scale, second[0] / scale))
                    y0, y1 = sorted((first[1] / scale, second[1] / scale))
                    canvas.fill(x0 - step, y0 - step, x1 + step, y1 + step, CHANGED_NET)
                    wires += 1
        driven = read_def_driven(options.def_file)
        for name, master, x, y, orient in read_def_components(options.def_file):
            if name in driven and cluster_name.match(name) and master in sizes:
                width, height = sizes[master]
                used.append((x + width / 2.0, y + height / 2.0))
        for x, y in used:
            canvas.outline(x - half * 1.5, y - half * 1.5, x + half * 1.5, y + half * 1.5, USED, thickness=3)

    canvas.write(options.png)
    print(f"spare picture: {len(clusters)} clusters, {len(macros)} macros, {len(regions)} region boxes, "
          f"{len(used)} spares used, {wires} wire segments of changed nets, {canvas.width} x {canvas.height} px")
    return 0 if clusters else 1


if __name__ == "__main__":
    sys.exit(main())
