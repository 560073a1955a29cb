#!/usr/bin/env python3
# ============================================================================
# scale_spef.py : SPEF of one RC corner from a nominal SPEF
# ============================================================================

import argparse
import re
import sys


def scale(lines, res_factor, cap_factor):
    section = None
    for line in lines:
        if line.startswith("*D_NET"):
            name, total = line.split()[1:3]
            yield f"*D_NET {name} {float(total) * cap_factor:.6g}\n"
            continue
        if line.startswith("*"):
            section = line.split()[0]
            yield line
            continue
        fields = line.split()
        if section in ("*CAP", "*RES") and len(fields) in (3, 4) and fields[0].isdigit():
            factor = cap_factor if section == "*CAP" else res_factor
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            yield " ".join(fields) + "\n"
            continue
        if section in ("*CAP", "*RES") and fields:
            raise ValueError(f"line not read in {section}: {line.strip()}")
        yield line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--res", type=float, required=True)
    parser.add_argument("--cap", type=float, required=True)
    parser.add_argument("nominal")
    parser.add_argument("corner")
    args = parser.parse_args()
    with open(args.nominal) as source:
        lines = source.readlines()
    if not any(re.match(r"\*D_NET", line) for line in lines):
        sys.exit(f"{args.nominal}: no nets")
    with open(args.corner, "w") as target:
        target.writelines(scale(lines, args.res, args.cap))


if __name__ == "__main__":
    main()
