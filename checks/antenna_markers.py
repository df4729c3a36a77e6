#!/usr/bin/env python3
"""Count the markers of a KLayout report database, by rule."""

import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: antenna_markers.py REPORT.lyrdb")
    path = Path(sys.argv[1])
    if not path.is_file():
        raise SystemExit(f"FAIL: no report {path}")
    root = ElementTree.parse(path).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise SystemExit(f"FAIL: {path} has no categories or items section")

    rules = [category.findtext("name") for category in categories.iter("category")]
    counts = Counter()
    places = {}
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] += 1
        value = item.find("values/value")
        if value is not None and rule not in places:
            places[rule] = value.text
    if not rules:
        raise SystemExit(f"FAIL: {path} lists no rules, so the deck did not run")

    print(f"{'rule':<16} {'markers':>8}  first marker")
    for rule in sorted(counts):
        print(f"{rule:<16} {counts[rule]:>8}  {places.get(rule, '')}")
    total = sum(counts.values())
    print(f"{len(rules)} rules checked, {total} markers")
    print("PASS antenna (strict deck)" if total == 0 else "FAIL antenna (strict deck)")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
