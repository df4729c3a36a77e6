#!/usr/bin/env python3
"""Lists the gates that a KLayout antenna report marks, with the layer and ratio at which each first breaks the rule."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

STEPS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
STEP_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def read_markers(path):
    root = ElementTree.parse(path).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise SystemExit(f"FAIL: {path} has no categories or items section")
    rules = [category.findtext("name") for category in categories.iter("category")]
    if not any(rule and rule.startswith("Ant.b_") for rule in rules):
        raise SystemExit(f"FAIL: {path} lists no Ant.b rule, so the deck did not run")

    markers = []
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = [value.text or "" for value in item.iter("value")]
        shape = next((text for text in values if not text.startswith("[#")), "")
        ratios = {}
        for text in values:
            match = VALUE.match(text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        markers.append((rule, cell, shape, ratios))
    return rules, markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--expect-marked", action="append", metavar="CELL",
                        help="a test case: pass only if exactly these cells hold marked gates")
    arguments = parser.parse_args()
    path = Path(arguments.report)
    if not path.is_file():
        raise SystemExit(f"FAIL: no report {path}")
    rules, markers = read_markers(path)

    # One line per gate: the first layer over the limit and its ratio
    gates = {}
    others = []
    for rule, cell, shape, ratios in markers:
        step = rule.split("_", 1)[1] if rule.startswith(("Ant.b_", "Ant.e_")) else None
        if step not in STEPS:
            others.append((rule, cell, shape))
            continue
        key = (cell, shape)
        ratio = ratios.get(STEP_RATIOS[step])
        if ratio is None:
            raise SystemExit(f"FAIL: marker {rule} in {cell} has no value {STEP_RATIOS[step]}")
        first = gates.get(key)
        if first is None or STEPS.index(step) < STEPS.index(first[0]):
            gates[key] = (step, ratio, max(ratio, first[2] if first else 0.0))
        else:
            gates[key] = (first[0], first[1], max(ratio, first[2]))

    print(f"{'cell':<40} {'gate':<44} {'first over':<10} {'ratio':>8} {'worst':>8}")
    for (cell, shape), (step, ratio, worst) in sorted(gates.items(), key=lambda entry: -entry[1][2]):
        print(f"{cell:<40} {shape:<44} {step:<10} {ratio:>8.1f} {worst:>8.1f}")
    for rule, cell, shape in others:
        print(f"{cell:<40} {shape:<44} {rule}")
    total = len(gates) + len(others)
    print(f"{len(rules)} rules checked, {len(gates)} gates over a metal ratio, {len(others)} other markers")

    failed = total > 0
    if arguments.expect_marked:
        marked = sorted({cell for cell, shape in gates} | {cell for rule, cell, shape in others})
        expected = sorted(set(arguments.expect_marked))
        if marked == expected:
            print(f"PASS antenna test case: marked {', '.join(marked)} as expected")
            return 0
        print(f"FAIL antenna test case: marked {marked or 'nothing'}, expected {expected}")
        return 1
    print("FAIL antenna (strict deck)" if failed else "PASS antenna (strict deck)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
