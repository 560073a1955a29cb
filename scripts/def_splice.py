#!/usr/bin/env python3
# ============================================================================
# def_splice.py : changed nets of a routed DEF into its start
# ============================================================================

import argparse
import re
import sys
import tempfile
from pathlib import Path


class SpliceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------

def section(lines, name):
    """Index of the header line, the END line and the entries between"""
    start = end = None
    for number, line in enumerate(lines):
        words = line.split()
        if start is None and len(words) >= 2 and words[0] == name and words[-1] == ";":
            start = number
        elif start is not None and words[:2] == ["END", name]:
            end = number
            break
    if start is None or end is None:
        return None
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"] and current is None:
            current = [words[1], [line]]
        elif current is not None:
            current[1].append(line)
        else:
            raise SpliceError(f"{name}: text outside an entry: {line.strip()}")
        if current is not None and line.rstrip().endswith(";"):
            if current[0] in entries:
                raise SpliceError(f"{name}: {current[0]} twice")
            entries[current[0]] = "".join(current[1])
            order.append(current[0])
            current = None
    if current is not None:
        raise SpliceError(f"{name}: {current[0]} does not end")
    return start, end, entries, order


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def routed(entry):
    return "+ ROUTED" in entry or "+ FIXED" in entry or "+ COVER" in entry


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

def splice(start_path, routed_path, nets_path, out_path):
    start = Path(start_path).read_text().splitlines(keepends=True)
    changed = Path(routed_path).read_text().splitlines(keepends=True)
    listed = [line.strip() for line in Path(nets_path).read_text().splitlines() if line.strip()]
    if not listed:
        raise SpliceError("no changed nets listed")

    # Cells are untouched by a metal-only change
    start_cells = section(start, "COMPONENTS")
    changed_cells = section(changed, "COMPONENTS")
    if start_cells is None or changed_cells is None:
        raise SpliceError("a DEF has no COMPONENTS section")
    if start_cells[2] != changed_cells[2]:
        moved = [name for name in start_cells[2] if start_cells[2][name] != changed_cells[2].get(name)]
        moved += [name for name in changed_cells[2] if name not in start_cells[2]]
        raise SpliceError(f"cells differ between the start and the routed change: {' '.join(moved[:10])}")

    start_nets = section(start, "NETS")
    changed_nets = section(changed, "NETS")
    if start_nets is None or changed_nets is None:
        raise SpliceError("a DEF has no NETS section")
    _, _, old_entries, _ = start_nets
    _, _, new_entries, _ = changed_nets

    # Every other net was held as a special net, which the routed DEF writes
    # among the ordinary nets with its pins and without wires, since those
    # wires are the start's. Its pins must be as they were.
    missing = [name for name in listed if name not in new_entries]
    if missing:
        raise SpliceError(f"listed nets not among the routed change's nets: {' '.join(missing)}")
    for name, entry in new_entries.items():
        if name in listed:
            continue
        if name not in old_entries:
            raise SpliceError(f"net {name} is not listed and not in the start")
        if routed(entry):
            raise SpliceError(f"net {name} is not listed but was routed in the change")
        if connections(entry) != connections(old_entries[name]):
            raise SpliceError(f"net {name} is not listed but its pins differ in the routed change")
    unlisted = [name for name in old_entries if name not in new_entries]
    if unlisted:
        raise SpliceError(f"nets of the start missing from the routed change: {' '.join(unlisted[:10])}")

    # Listed nets with two or more pins must have wires
    for name in listed:
        if len(connections(new_entries[name])) > 1 and not routed(new_entries[name]):
            raise SpliceError(f"listed net {name} has no wires")

    # Vias that the router made
    start_vias = section(start, "VIAS")
    changed_vias = section(changed, "VIAS")
    added_vias = []
    if changed_vias is not None:
        for name in changed_vias[3]:
            if start_vias is None or name not in start_vias[2]:
                added_vias.append(changed_vias[2][name])
            elif start_vias[2][name] != changed_vias[2][name]:
                raise SpliceError(f"via {name} differs between the start and the routed change")
    if added_vias and start_vias is None:
        raise SpliceError("the start has no VIAS section to add to")

    # Output: the start, its listed nets replaced and the new ones added
    header, end, _, order = start_nets
    body = []
    for name in order:
        body.append(new_entries[name] if name in listed else old_entries[name])
    added = [name for name in listed if name not in old_entries]
    body += [new_entries[name] for name in added]
    count = len(order) + len(added)
    out = start[:header] + [f"NETS {count} ;\n"] + body + start[end:]

    if added_vias:
        via_header, via_end, _, via_order = section(out, "VIAS")
        via_count = len(via_order) + len(added_vias)
        out = out[:via_header] + [f"VIAS {via_count} ;\n"] + out[via_header + 1:via_end] + added_vias + out[via_end:]

    Path(out_path).write_text("".join(out))
    return {"replaced": len(listed) - len(added), "added": len(added), "vias": len(added_vias)}


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def self_def(cells, vias, nets, special=()):
    lines = ["VERSION 5.8 ;\n", "DESIGN t ;\n", "UNITS DISTANCE MICRONS 1000 ;\n"]
    lines += [f"VIAS {len(vias)} ;\n"] + [f"    - {via} + RECT Metal1 ( 0 0 ) ( 1 1 ) ;\n" for via in vias] + ["END VIAS\n"]
    lines += [f"COMPONENTS {len(cells)} ;\n"] + [f"    - {cell} ;\n" for cell in cells] + ["END COMPONENTS\n"]
    lines += [f"SPECIALNETS {len(special)} ;\n"] + [f"    - {net} ;\n" for net in special] + ["END SPECIALNETS\n"]
    lines += [f"NETS {len(nets)} ;\n"] + [f"    - {net} ;\n" for net in nets] + ["END NETS\n", "END DESIGN\n"]
    return "".join(lines)


def self_test():
    failures = []
    cells = ["u1 inv + PLACED ( 0 0 ) N", "u2 inv + PLACED ( 10 0 ) N", "s1 nand2 + FIXED ( 20 0 ) N"]
    start_nets = ["a ( u1 Y ) ( u2 A ) + ROUTED Metal2 ( 0 0 ) ( 10 0 )", "b ( u2 Y ) + ROUTED Metal2 ( 10 0 ) ( 15 0 )",
                  "lo ( t1 L_LO ) ( s1 A )"]
    routed_nets = ["a ( u1 Y ) ( u2 A ) ( s1 A ) + ROUTED Metal3 ( 0 0 ) ( 20 0 ) v1", "lo ( t1 L_LO )",
                   "n1 ( s1 Y ) ( u2 B ) + ROUTED Metal2 ( 20 0 ) ( 10 0 )", "b ( u2 Y ) + USE SIGNAL"]
    held_nets = ["b + USE SIGNAL"]
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        (folder / "start.def").write_text(self_def(cells, ["v0"], start_nets))
        (folder / "nets.txt").write_text("a\nlo\nn1\n")
        (folder / "good.def").write_text(self_def(cells, ["v0", "v1"], routed_nets, held_nets))
        result = splice(folder / "start.def", folder / "good.def", folder / "nets.txt", folder / "out.def")
        out = (folder / "out.def").read_text()
        if result != {"replaced": 2, "added": 1, "vias": 1}:
            failures.append(f"counts {result}")
        for text in ["NETS 4 ;", "VIAS 2 ;", "- b ( u2 Y ) + ROUTED Metal2", "- n1 ( s1 Y )", "( s1 A ) + ROUTED Metal3"]:
            if text not in out:
                failures.append(f"output lacks '{text}'")

        # A moved cell, and an unlisted net that the router changed, must fail
        bad_cells = [cells[0], "u2 inv + PLACED ( 12 0 ) N", cells[2]]
        (folder / "moved.def").write_text(self_def(bad_cells, ["v0", "v1"], routed_nets, held_nets))
        rerouted = routed_nets[:3] + ["b ( u2 Y ) + ROUTED Metal3 ( 10 0 ) ( 15 0 )"]
        (folder / "rerouted.def").write_text(self_def(cells, ["v0", "v1"], rerouted))
        rewired = routed_nets[:3] + ["b ( u2 Y ) ( u1 A ) + USE SIGNAL"]
        (folder / "rewired.def").write_text(self_def(cells, ["v0", "v1"], rewired, held_nets))
        for bad in ["moved.def", "rerouted.def", "rewired.def"]:
            try:
                splice(folder / "start.def", folder / bad, folder / "nets.txt", folder / "bad_out.def")
                failures.append(f"{bad} was spliced")
            except SpliceError as error:
                print(f"self-test: {bad} refused as expected: {error}")

    for failure in failures:
        print(f"self-test: FAIL {failure}")
    print("self-test: " + ("failed" if failures else "passed"))
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Splice the listed nets of a routed change into the start's DEF")
    parser.add_argument("--start", help="routed DEF that the change starts from")
    parser.add_argument("--routed", help="DEF of the change, the listed nets routed and the others held")
    parser.add_argument("--nets", help="file of the listed nets, one a line")
    parser.add_argument("--out", help="DEF written")
    parser.add_argument("--self-test", action="store_true", help="check the script on synthetic DEF text")
    options = parser.parse_args()
    if options.self_test:
        return self_test()
    if not (options.start and options.routed and options.nets and options.out):
        parser.error("--start, --routed, --nets and --out are needed")
    try:
        result = splice(options.start, options.routed, options.nets, options.out)
    except SpliceError as error:
        print(f"def_splice: {error}", file=sys.stderr)
        return 1
    print(f"def_splice: {result['replaced']} nets replaced, {result['added']} added, {result['vias']} vias added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
