#!/usr/bin/env python3
# ============================================================================
# count_markers.py : DRC markers by rule from KLayout report databases
# ============================================================================

import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path


def main():
    folder = Path(sys.argv[1])
    reports = sorted(folder.rglob("*.lyrdb"))
    if not reports:
        sys.exit(f"{folder}: no report database")
    counts = Counter()
    for report in reports:
        root = ElementTree.parse(report).getroot()
        items = root.find("items")
        if items is None:
            sys.exit(f"{report}: no items section")
        for item in items.findall("item"):
            counts[item.findtext("category", "").strip("'")] += 1
    print(f"reports: {len(reports)}, markers: {sum(counts.values())}")
    for rule, count in sorted(counts.items()):
        print(f"{rule:40s} {count}")


if __name__ == "__main__":
    main()
