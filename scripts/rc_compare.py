#!/usr/bin/env python3
# ============================================================================
# rc_compare.py : extraction rules compared with the layer stack
# ============================================================================

"""Extraction rules files compared.

variants   writes the probe files unit_fr and unit_cc, which tell how the
           extractor reads the coupling and fringe columns, and a copy of
           each named rules file with its coupling column halved
report     compares the rules files' tables with first-order values of the
           kit's layer stack and with the magic technology's sidewall
           coupling, fits resistance and capacitance per um of each layer to
           the extractions of flow/lib/rc_compare.tcl, and lists example
           nets and the worst setup slack of each extraction
self-test  checks that bad input stops the script

Any line that is not understood, and any missing input, ends the script
with exit code 1.
"""

import argparse
import re
import sys
import tempfile
from pathlib import Path

EPS0 = 8.854e-3  # fF/um

# Conductors of the layer stack by the rules files' layer number, and the
# routing layers of the technology LEF under the same numbers
RULES_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Values written into the probe files, in the files' units (pF/um)
UNIT_VALUE = 1e-4
UNIT_TINY = 1e-7


class InputError(Exception):
    pass


def fail(path, number, text, line):
    raise InputError(f"{path}:{number}: {text}: {line.strip()!r}")


def read_lines(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    return path.read_text().splitlines()


def number(text, path, index, line):
    try:
        return float(text)
    except ValueError:
        fail(path, index, "not a number", line)


def label_and_path(text):
    if "=" not in text:
        raise InputError(f"{text}: give LABEL=PATH")
    label, path = text.split("=", 1)
    if not re.fullmatch(r"[A-Za-z0-9_]+", label):
        raise InputError(f"{text}: label of letters, digits and _ only")
    return label, path


# ----------------------------------------------------------------------------
# Rules files
# ----------------------------------------------------------------------------

# Tables are keyed by (layer, kind, over, under). A row of RESOVER is two
# neighbour distances, an unused column and resistance; of the other kinds
# distance, coupling to one neighbour, fringe of one side and resistance of
# one side. Capacitance is in pF/um, resistance in kOhm/um.

RULES_HEADERS = [
    r"Extraction Rules for OpenRCX",
    r"DIAGMODEL (ON|OFF)",
    r"LayerCount \d+",
    r"DensityRate [\d.\s]+",
    r"DensityModel \d+",
    r"END DensityModel \d+",
    r"Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)",
    r"WIDTH Table \d+ entries:[\d.\s]*",
]
TABLE_NAME = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)(?: UNDER (\d+))?$")
DIST = re.compile(r"DIST count (\d+) width ([\d.eE+-]+)$")


def rules_lines(path):
    """Each line of a rules file with its table and, for rows, its values."""
    lines = read_lines(path)
    table = None
    expected = 0
    rows = 0
    for index, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            yield line, None, None
            continue
        match = TABLE_NAME.match(text)
        if match:
            layer, kind, first, second = match.groups()
            if kind == "OVER" and second is not None:
                key = (int(layer), "OVERUNDER", int(first), int(second))
            elif kind in ("RESOVER", "OVER"):
                key = (int(layer), kind, int(first), None)
            else:
                key = (int(layer), kind, None, int(first))
            table = key
            yield line, None, None
            continue
        match = DIST.match(text)
        if match:
            if table is None:
                fail(path, index, "distance table outside a table", line)
            expected = int(match.group(1))
            rows = 0
            yield line, table, "start"
            continue
        if text == "END DIST":
            if rows != expected:
                fail(path, index, f"{rows} rows where the table counts {expected}", line)
            yield line, table, "end"
            table = None
            continue
        if any(re.fullmatch(pattern, text) for pattern in RULES_HEADERS):
            yield line, None, None
            continue
        fields = text.split()
        if table is None or len(fields) != 4:
            fail(path, index, "line not understood", line)
        values = [number(field, path, index, line) for field in fields]
        rows += 1
        yield line, table, values
    if table is not None:
        raise InputError(f"{path}: ends inside a table")


class Table(list):
    """Rows of a distance table, and the wire width it was made for."""

    def __init__(self, width):
        super().__init__()
        self.width = width


def read_rules(path):
    tables = {}
    for line, table, values in rules_lines(path):
        if values == "start":
            tables[table] = Table(float(DIST.match(line.strip()).group(2)))
        elif isinstance(values, list):
            tables[table].append(values)
    if not tables:
        raise InputError(f"{path}: no tables")
    return tables


def write_variant(source, target, change):
    """A copy of a rules file whose rows pass through change(kind, row)."""
    out = []
    for line, table, values in rules_lines(source):
        if isinstance(values, list):
            values = change(table[1], values)
            line = " ".join(f"{value:g}" for value in values)
        out.append(line)
    Path(target).write_text("\n".join(out) + "\n")


def unit_fringe(kind, row):
    if kind == "RESOVER":
        return row
    if kind == "DIAGUNDER":
        return [row[0], 0.0, 0.0, row[3]]
    return [row[0], 0.0, UNIT_VALUE, row[3]]


def unit_coupling(kind, row):
    # The extractor refuses tables without any fringe, so a trace remains
    if kind == "RESOVER":
        return row
    if kind == "DIAGUNDER":
        return [row[0], 0.0, 0.0, row[3]]
    return [row[0], UNIT_VALUE, UNIT_TINY, row[3]]


def halved_coupling(kind, row):
    if kind in ("RESOVER", "DIAGUNDER"):
        return row
    return [row[0], row[1] / 2, row[2], row[3]]


# ----------------------------------------------------------------------------
# Layer stack and first-order values
# ----------------------------------------------------------------------------

ITF_LAYER = re.compile(r"(DIELECTRIC|CONDUCTOR)\s+(\S+)\s*\{([^}]*)\}$")
ITF_OTHER = re.compile(r"(TECHNOLOGY\s*=.*|VIA\s+\S+\s*\{[^}]*\})$")


def read_itf(path):
    """Conductors with their bottom height, thickness and the permittivity
    around them. A conductor sits on the dielectric below it and is
    embedded in the one above, so only dielectrics add height."""
    stack = []
    for index, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if not text or text.startswith("$"):
            continue
        match = ITF_LAYER.match(text)
        if not match:
            if ITF_OTHER.match(text):
                continue
            fail(path, index, "line not understood", line)
        kind, name, body = match.groups()
        values = {}
        for item in body.split():
            if "=" not in item:
                fail(path, index, "setting not understood", line)
            key, value = item.split("=", 1)
            values[key] = value if key == "LAYER_TYPE" else number(value, path, index, line)
        stack.append((kind, name, values))
    conductors = {}
    height = 0.0
    for kind, name, values in reversed(stack):
        if kind == "DIELECTRIC":
            height += values["THICKNESS"]
            for conductor in conductors.values():
                if conductor["er"] is None:
                    conductor["er"] = values["ER"]
        else:
            conductors[name] = {
                "bottom": height,
                "thickness": values["THICKNESS"],
                "wmin": values.get("WMIN"),
                "smin": values.get("SMIN"),
                "rpsq": values.get("RPSQ"),
                "er": None,
            }
    for layer in RULES_LAYERS:
        if layer not in conductors:
            raise InputError(f"{path}: no conductor {layer}")
    return conductors


def plane_below(conductors, number_):
    """Distance from a layer's bottom to the top of the layer below it, or
    to the substrate for the first metal."""
    layer = conductors[RULES_LAYERS[number_ - 1]]
    if number_ == 1:
        return layer["bottom"]
    lower = conductors[RULES_LAYERS[number_ - 2]]
    return layer["bottom"] - lower["bottom"] - lower["thickness"]


def sakurai(width, thickness, height, spacing, er):
    """Sakurai and Tamaru (1983), a line over a plane: ground capacitance
    of a single line, and coupling to one neighbour, in fF/um."""
    eps = EPS0 * er
    w, t, s = width / height, thickness / height, spacing / height
    ground = eps * (1.15 * w + 2.80 * t ** 0.222)
    coupling = eps * (0.03 * w + 0.83 * t - 0.07 * t ** 0.222) * s ** -1.34
    return ground, coupling


# ----------------------------------------------------------------------------
# Magic's own sidewall coupling
# ----------------------------------------------------------------------------

SIDEWALL = re.compile(r"defaultsidewall\s+allm(\d)\s+metal\d\s+([\d.]+)\s+(-?[\d.]+)")


def read_sidewalls(path, variant):
    """defaultsidewall of each metal in the block of the given variant,
    'nominal' for (): coupling cap / (s + offset) in aF/um, s in um."""
    wanted = "()" if variant == "nominal" else f"({variant})"
    inside = False
    found = {}
    for line in read_lines(path):
        text = line.strip()
        if text.startswith("variants"):
            inside = wanted in re.findall(r"\([^)]*\)", text)
            continue
        match = SIDEWALL.match(text)
        if inside and match:
            found.setdefault(int(match.group(1)), (float(match.group(2)), float(match.group(3))))
    if not found:
        raise InputError(f"{path}: no sidewall coupling for variant {variant}")
    return found


# ----------------------------------------------------------------------------
# Results of rc_compare.tcl
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def read_wires(path):
    """Wire length (um) by layer and vias by cut layer of each net."""
    nets = {}
    for index, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0]:
            fail(path, index, "not three fields parted by tabs", line)
        lengths, vias = {}, {}
        for text, target, convert in ((fields[1], lengths, float), (fields[2], vias, int)):
            if text == "-":
                continue
            for item in text.split():
                match = re.fullmatch(r"(\w+)=([\d.]+)", item)
                if not match:
                    fail(path, index, "item not understood", line)
                try:
                    target[match.group(1)] = convert(match.group(2))
                except ValueError:
                    fail(path, index, "count not understood", line)
        nets[plain(fields[0])] = (lengths, vias)
    if not nets:
        raise InputError(f"{path}: no nets")
    return nets


def read_spef(path):
    """Total, ground and coupling capacitance (fF) and the sum of the
    resistors (Ohm) of each net."""
    names = {}
    nets = {}
    section = None
    net = None
    c_scale = r_scale = None
    for index, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if not text:
            continue
        fields = text.split()
        if text.startswith("*"):
            keyword = fields[0]
            if keyword == "*C_UNIT":
                c_scale = {"PF": 1e3, "FF": 1.0}.get(fields[2].upper()) if len(fields) == 3 else None
                if c_scale is None:
                    fail(path, index, "capacitance unit not understood", line)
                c_scale *= number(fields[1], path, index, line)
            elif keyword == "*R_UNIT":
                r_scale = {"OHM": 1.0, "KOHM": 1e3}.get(fields[2].upper()) if len(fields) == 3 else None
                if r_scale is None:
                    fail(path, index, "resistance unit not understood", line)
                r_scale *= number(fields[1], path, index, line)
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*CONN":
                section = "conn"
            elif keyword == "*D_NET":
                if len(fields) != 3 or c_scale is None:
                    fail(path, index, "net header not understood", line)
                net = plain(names.get(fields[1], fields[1]))
                nets[net] = [number(fields[2], path, index, line) * c_scale, 0.0, 0.0, 0.0]
                section = None
            elif keyword == "*CAP":
                section = "cap"
            elif keyword == "*RES":
                section = "res"
            elif keyword == "*END":
                net = None
                section = None
            elif section == "names" and re.fullmatch(r"\*\d+", keyword):
                if len(fields) != 2:
                    fail(path, index, "name map line not understood", line)
                names[keyword] = fields[1]
            elif section == "conn" and keyword in ("*I", "*P"):
                continue
            elif section == "ports" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                continue
            elif re.fullmatch(r"\*[A-Z_]+", keyword) and net is None:
                section = None
            else:
                fail(path, index, "line not understood", line)
            continue
        if section == "ports" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
            continue
        if net is None or section not in ("cap", "res") or not fields[0].isdigit():
            fail(path, index, "line not understood", line)
        if section == "cap" and len(fields) == 3:
            nets[net][1] += number(fields[2], path, index, line) * c_scale
        elif section == "cap" and len(fields) == 4:
            nets[net][2] += number(fields[3], path, index, line) * c_scale
        elif section == "res" and len(fields) == 4:
            if r_scale is None:
                fail(path, index, "resistance before its unit", line)
            nets[net][3] += number(fields[3], path, index, line) * r_scale
        else:
            fail(path, index, "line not understood", line)
    if not nets:
        raise InputError(f"{path}: no nets")
    return nets


def read_slack(path):
    slack = {}
    for index, line in enumerate(read_lines(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3:
            fail(path, index, "not label and two slacks", line)
        slack[fields[0]] = (number(fields[1], path, index, line), number(fields[2], path, index, line))
    return slack


def read_layers(path):
    layers = {}
    for index, line in enumerate(read_lines(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            fail(path, index, "not six fields", line)
        layers[fields[0]] = [number(field, path, index, line) for field in fields[2:]]
    return layers


# ----------------------------------------------------------------------------
# Least squares
# ----------------------------------------------------------------------------

def solve(matrix, vector):
    """Gaussian elimination with partial pivoting; a singular system is an
    input error."""
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        if abs(rows[pivot][column]) < 1e-12:
            raise InputError("fit: the wires do not tell the layers apart")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(column + 1, size):
            factor = rows[r][column] / rows[column][column]
            for c in range(column, size + 1):
                rows[r][c] -= factor * rows[column][c]
    result = [0.0] * size
    for r in range(size - 1, -1, -1):
        result[r] = (rows[r][size] - sum(rows[r][c] * result[c] for c in range(r + 1, size))) / rows[r][r]
    return result


class Fit:
    """Per-net values as a sum over the layers' lengths and the vias."""

    def __init__(self, wires, min_layer_um=100.0):
        totals = {}
        cuts = {}
        for lengths, vias in wires.values():
            for layer, length in lengths.items():
                totals[layer] = totals.get(layer, 0.0) + length
            for cut, count in vias.items():
                cuts[cut] = cuts.get(cut, 0) + count
        self.layers = sorted(layer for layer, total in totals.items() if total >= min_layer_um)
        self.cuts = sorted(cut for cut, count in cuts.items() if count >= 100)
        self.totals = totals
        self.columns = self.layers + self.cuts
        self.nets = []
        self.rows = []
        for name, (lengths, vias) in wires.items():
            if sum(lengths.values()) < 1.0 or any(layer not in self.layers for layer in lengths):
                continue
            if any(cut not in self.cuts for cut in vias):
                continue
            self.nets.append(name)
            self.rows.append([lengths.get(layer, 0.0) for layer in self.layers] +
                             [float(vias.get(cut, 0)) for cut in self.cuts])
        size = len(self.columns)
        self.normal = [[0.0] * size for _ in range(size)]
        for row in self.rows:
            for i, a in enumerate(row):
                if a:
                    line = self.normal[i]
                    for j, b in enumerate(row):
                        line[j] += a * b

    def coefficients(self, values):
        """values: net -> number; nets missing from values are an error."""
        size = len(self.columns)
        vector = [0.0] * size
        missing = 0
        for name, row in zip(self.nets, self.rows):
            if name not in values:
                missing += 1
                continue
            y = values[name]
            for i, a in enumerate(row):
                if a:
                    vector[i] += a * y
        if missing > len(self.nets) // 100:
            raise InputError(f"fit: {missing} of {len(self.nets)} nets missing from the extraction")
        return dict(zip(self.columns, solve(self.normal, vector)))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table_rows(tables, number_, kind="OVER"):
    rows = tables.get((number_, kind, number_ - 1, None))
    if not rows:
        raise InputError(f"rules: no table Metal {number_} {kind} {number_ - 1}")
    return rows


def resistance_per_um(tables, number_):
    rows = tables.get((number_, "RESOVER", 0, None))
    if not rows:
        raise InputError(f"rules: no table Metal {number_} RESOVER 0")
    return rows[0][3] * 1e3


def print_table(title, header, rows, note=None):
    print()
    print(title)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    if note:
        print("  " + note)


def f(value, digits=3):
    return f"{value:.{digits}f}"


def report_tables(rules, tables):
    for label in rules:
        rows = []
        for number_, layer in enumerate(RULES_LAYERS, 1):
            table = table_rows(tables[label], number_)
            near, far = table[0], table[-1]
            rows.append([layer, f(table.width, 2), f(resistance_per_um(tables[label], number_)), f(near[0], 2),
                         f(near[1] * 1e3, 4), f(near[2] * 1e3, 4), f(2 * (near[1] + near[2]) * 1e3),
                         f(far[0], 2), f(2 * (far[1] + far[2]) * 1e3)])
        print_table(f"Tables of {label}: R of a wire of the table's width, and the wire OVER the layer "
                    "below at the first and last distance",
                    ["layer", "w", "R", "s_min", "cc/side", "fr/side", "C two nb", "s_far", "C alone"], rows,
                    "C two nb = 2 x (cc + fr): a wire with a neighbour on each side at s_min; "
                    "C alone = 2 x (cc + fr) at the last distance.")


def report_first_order(rules, tables, reference, conductors):
    rows = []
    for number_, layer in enumerate(RULES_LAYERS, 1):
        stack = conductors[layer]
        table = table_rows(tables[reference], number_)
        width, spacing = table.width, table[0][0]
        height = plane_below(conductors, number_)
        ground, coupling = sakurai(width, stack["thickness"], height, spacing, stack["er"])
        alone = ground
        dense = ground + 2 * coupling
        row = [layer, f(stack["rpsq"] / width), f(width, 2), f(stack["thickness"], 2), f(height, 2),
               f(spacing, 2), f(coupling, 4), f(dense), f(alone)]
        for label in rules:
            table = table_rows(tables[label], number_)
            row.append(f(resistance_per_um(tables[label], number_) / (stack["rpsq"] / width), 2))
            row.append(f(2 * (table[0][1] + table[0][2]) * 1e3 / dense, 2))
            row.append(f(2 * (table[-1][1] + table[-1][2]) * 1e3 / alone, 2))
        rows.append(row)
    header = ["layer", "R", "w", "t", "h", "s", "cc/nb", "C two nb", "C alone"]
    for label in rules:
        header += [f"{label}:R", "two nb", "alone"]
    print_table("First order from the layer stack (R = RPSQ / w; C after Sakurai and Tamaru 1983, "
                "a line at height h over the plane of the layer below), and each file's tables over it",
                header, rows,
                "cc/nb = eps (0.03 w/h + 0.83 t/h - 0.07 (t/h)^0.222) (s/h)^-1.34; "
                "C alone = eps (1.15 w/h + 2.80 (t/h)^0.222); C two nb = C alone + 2 cc/nb.")


def report_sidewalls(args, rules, tables):
    for text in args.sidewall:
        label, variant = text.split("=", 1) if "=" in text else (text, "")
        if label not in rules or not variant:
            raise InputError(f"--sidewall {text}: give LABEL=VARIANT of a rules label")
        sidewalls = read_sidewalls(args.magic_tech, variant)
        rows = []
        for number_, (cap, offset) in sorted(sidewalls.items()):
            if number_ > len(RULES_LAYERS):
                continue
            table = [row for row in table_rows(tables[label], number_) if row[1] > 0]
            if not table:
                continue
            ratios = [row[1] * 1e6 / (cap / (row[0] + offset)) for row in table]
            first = table[0]
            rows.append([RULES_LAYERS[number_ - 1], f(cap, 3), f(offset, 3), f(first[0], 2),
                         f(cap / (first[0] + offset) / 1e3, 4), f(first[1] * 1e3, 4),
                         f(min(ratios), 2), f(max(ratios), 2)])
        print_table(f"Coupling column of {label} against magic's sidewall coupling, variant {variant}",
                    ["layer", "cap aF/um", "offset", "s", "magic cc", "rules cc", "ratio min", "ratio max"],
                    rows, "magic cc = cap / (s + offset), per neighbour; ratio over every row with coupling.")


KINDS = {"C": 0, "gnd": 1, "cc": 2, "R": 3}


def report_fits(spefs, wires, reference):
    fit = Fit(wires)
    print()
    print(f"Fit over {len(fit.nets)} nets of {len(wires)} with wires; wire length by layer (um): " +
          ", ".join(f"{layer} {fit.totals[layer]:.0f}" for layer in fit.layers))
    fits = {}
    for label, spef in spefs.items():
        fits[label] = {kind: fit.coefficients({net: values[index] for net, values in spef.items()})
                       for kind, index in KINDS.items()}
    base = fits.get(reference)
    for label, coefficient in fits.items():
        compare = base is not None and label != reference and not label.startswith("unit_")
        header = ["layer", "R", "C", "gnd", "cc"] + (["R/ref", "C/ref", "gnd/ref", "cc/ref"] if compare else [])
        rows = []
        for layer in fit.layers:
            row = [layer] + [f(coefficient[kind][layer], 3 if kind == "R" else 4) for kind in ("R", "C", "gnd", "cc")]
            if compare:
                row += [f(coefficient[kind][layer] / base[kind][layer], 2) for kind in ("R", "C", "gnd", "cc")]
            rows.append(row)
        cuts = ", ".join(f"{cut} {coefficient['R'][cut]:.1f}" for cut in fit.cuts)
        print_table(f"Extraction {label}: per um of wire, fitted over the block", header, rows,
                    f"Ohm per via: {cuts}")
        if label in ("unit_fr", "unit_cc"):
            kind = "gnd" if label == "unit_fr" else "cc"
            counts = ", ".join(f"{layer} {coefficient[kind][layer] / (UNIT_VALUE * 1e3):.2f}"
                               for layer in fit.layers)
            if label == "unit_fr":
                print(f"  Every fringe entry is {UNIT_VALUE * 1e3:g} fF/um; ground per um over it, "
                      f"the sides counted per wire: {counts}")
            else:
                print(f"  Every coupling entry is {UNIT_VALUE * 1e3:g} fF/um; coupling per um over it, "
                      f"the neighbours counted per wire: {counts}")


def example_nets(wires, reference_spef):
    """A net of 10 to 30 um nearest 20 um, and the longest net of 300 um or
    more, each with nine tenths or more of its wire on one layer."""
    found = []
    for low, high in ((10.0, 30.0), (300.0, float("inf"))):
        best = None
        for name, (lengths, _vias) in wires.items():
            total = sum(lengths.values())
            if not low <= total <= high or name not in reference_spef:
                continue
            if max(lengths.values()) < 0.9 * total:
                continue
            key = (-total if high == float("inf") else abs(total - 20.0), name)
            if best is None or key < best:
                best = key
        if best:
            found.append(best[1])
    return found


def report_nets(names, spefs, wires, reference):
    for name in names:
        if name not in wires:
            print()
            print(f"Net {name}: no wires in this layout")
            continue
        lengths, vias = wires[name]
        total = sum(lengths.values())
        layout = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items()))
        cuts = ", ".join(f"{cut} {count}" for cut, count in sorted(vias.items())) or "none"
        rows = []
        for label, spef in spefs.items():
            if label.startswith("unit_"):
                continue
            if name not in spef:
                raise InputError(f"net {name} missing from {label}.spef")
            c, gnd, cc, r = spef[name]
            ref = spefs[reference][name]
            rows.append([label, f(r, 1), f(r / total, 3), f(c, 4), f(gnd, 4), f(cc, 4), f(c / total, 4),
                         f(r / ref[3], 2), f(c / ref[0], 2)])
        print_table(f"Net {name}: {total:.1f} um ({layout}); vias {cuts}",
                    ["rules", "R", "R/um", "C fF", "gnd", "cc", "C/um", "R/ref", "C/ref"], rows)


def report(args):
    rules = dict(label_and_path(text) for text in args.rules)
    reference = args.reference
    if reference not in rules or reference not in args.extracted:
        raise InputError(f"reference {reference} must be among the rules and the extractions")
    tables = {label: read_rules(path) for label, path in rules.items()}
    conductors = read_itf(args.itf)
    folder = Path(args.dir)
    layers = read_layers(folder / "layers.txt")
    wires = read_wires(folder / "wires.txt")
    slack = read_slack(folder / "slack.txt")
    spefs = {label: read_spef(folder / f"{label}.spef") for label in args.extracted}
    for label in args.extracted:
        if label not in slack:
            raise InputError(f"{folder / 'slack.txt'}: no slack for {label}")

    print(f"Extraction rules compared on {folder}")
    print("Capacitance in fF/um, resistance in Ohm/um, width and spacing in um; a side is one "
          "side of a wire, nb a neighbour.")
    report_tables(rules, tables)
    report_first_order(rules, tables, reference, conductors)
    report_sidewalls(args, rules, tables)
    report_fits(spefs, wires, reference)
    report_nets(list(args.net) + example_nets(wires, spefs[reference]), spefs, wires, reference)

    rows = []
    for label in args.extracted:
        written, halved = slack[label]
        rows.append([label, f(written), f(written - slack[reference][0]), f(halved)])
    print_table("Worst setup slack (ns): slow libraries, functional constraints, the tables' timing",
                ["rules", "slack", "vs ref", "cc halved"], rows,
                "cc halved: the same SPEF read with -coupling_reduction_factor 0.5.")
    print()
    print("Routing layers of the LEF (um): " + ", ".join(
        f"{name} w {values[0]:.2f} s {values[1]:.2f} pitch {values[2]:.2f}" for name, values in layers.items()))
    return 0


def variants(args):
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    write_variant(args.patterns, folder / "unit_fr.rules", unit_fringe)
    write_variant(args.patterns, folder / "unit_cc.rules", unit_coupling)
    for text in args.rules:
        label, path = label_and_path(text)
        write_variant(path, folder / f"{label}_cc_half.rules", halved_coupling)
    return 0


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

GOOD_RULES = """Extraction Rules for OpenRCX
DIAGMODEL ON
LayerCount 1
DensityRate 1  0

DensityModel 0

Metal 1 RESOVER
WIDTH Table 1 entries:  0.16

Metal 1 RESOVER 0
DIST count 1 width 0.16
0 0 0 0.0006875
END DIST

Metal 1 OVER
WIDTH Table 1 entries:  0.16

Metal 1 OVER 0
DIST count 2 width 0.16
0.18 0.0004 1e-05 0.00034375
2.16 0 5e-05 0.00034375
END DIST
END DensityModel 0
"""

GOOD_SPEF = """*SPEF "ieee 1481-1999"
*C_UNIT 1 PF
*R_UNIT 1 OHM

*NAME_MAP
*1 a\\[0\\]
*2 b

*D_NET *1 0.003
*CONN
*I *5:Y O *D inv
*CAP
1 *5:Y 0.001
2 *5:Y *2:1 0.002
*RES
1 *5:Y *6:A 12.5
*END
"""


def self_test():
    cases = [
        ("good rules", read_rules, GOOD_RULES, True),
        ("rules with a stray line", read_rules, GOOD_RULES.replace("END DIST\n\nMetal 1 OVER\n",
                                                                     "END DIST\nstray\nMetal 1 OVER\n"), False),
        ("rules with a short row", read_rules, GOOD_RULES.replace("2.16 0 5e-05 0.00034375", "2.16 0 5e-05"),
         False),
        ("rules with a missing row", read_rules, GOOD_RULES.replace("2.16 0 5e-05 0.00034375\n", ""), False),
        ("good SPEF", read_spef, GOOD_SPEF, True),
        ("SPEF with a bad capacitance", read_spef, GOOD_SPEF.replace("2 *5:Y *2:1 0.002", "2 *5:Y *2:1 x"), False),
        ("SPEF with a stray line", read_spef, GOOD_SPEF.replace("*RES\n", "*RES\nstray line\n"), False),
        ("good wires", read_wires, "n1\tMetal2=12.000 Metal3=4.500\tVia2=2\nn2\t-\t-\n", True),
        ("wires without tabs", read_wires, "n1 Metal2=12.000 Via2=2\n", False),
        ("wires with a bad length", read_wires, "n1\tMetal2=twelve\t-\n", False),
    ]
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, reader, text, good in cases:
            path = Path(folder) / "case"
            path.write_text(text)
            try:
                reader(path)
                ok = good
            except InputError:
                ok = not good
            passed += ok
            failed += not ok
            print(f"{'pass' if ok else 'FAIL'}: {name}")
        try:
            read_rules(Path(folder) / "missing.rules")
            ok = False
        except InputError:
            ok = True
        passed += ok
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'}: missing file")
    # The SPEF reader's sums and the least squares on a known case
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "case.spef"
        path.write_text(GOOD_SPEF)
        values = read_spef(path)["a[0]"]
        ok = [round(v, 6) for v in values] == [3.0, 1.0, 2.0, 12.5]
        print(f"{'pass' if ok else 'FAIL'}: SPEF sums in fF and Ohm")
        passed += ok
        failed += not ok
    wires = {f"n{i}": ({"Metal2": float(i + 1), "Metal3": float(2 * i % 7 + 1)}, {}) for i in range(200)}
    fit = Fit(wires, min_layer_um=1.0)
    values = {name: 0.2 * lengths["Metal2"] + 0.3 * lengths["Metal3"] for name, (lengths, _) in wires.items()}
    result = fit.coefficients(values)
    ok = abs(result["Metal2"] - 0.2) < 1e-9 and abs(result["Metal3"] - 0.3) < 1e-9
    print(f"{'pass' if ok else 'FAIL'}: least squares")
    passed += ok
    failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("variants")
    command.add_argument("--patterns", required=True, help="rules file whose layout the probe files take")
    command.add_argument("--out", required=True)
    command.add_argument("rules", nargs="*", help="LABEL=PATH, each copied with its coupling halved")
    command = commands.add_parser("report")
    command.add_argument("--dir", required=True, help="results of rc_compare.tcl")
    command.add_argument("--itf", required=True)
    command.add_argument("--magic-tech", help="magic's extraction technology, for --sidewall")
    command.add_argument("--sidewall", action="append", default=[],
                         help="LABEL=VARIANT: compare a rules file with magic's variant (nominal, hrhc, hrlc)")
    command.add_argument("--reference", required=True, help="label of the reference rules")
    command.add_argument("--rules", action="append", default=[], help="LABEL=PATH whose tables are compared")
    command.add_argument("--extracted", nargs="+", required=True, help="labels of the extractions")
    command.add_argument("--net", action="append", default=[], help="a net to list, besides the examples")
    commands.add_parser("self-test")
    args = parser.parse_args()
    try:
        if args.command == "variants":
            return variants(args)
        if args.command == "report":
            if args.sidewall and not args.magic_tech:
                raise InputError("--sidewall needs --magic-tech")
            return report(args)
        return self_test()
    except InputError as error:
        print(f"rc_compare: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
