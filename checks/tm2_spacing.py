#!/usr/bin/env python3

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# TM2.bR
WIDE_LINE = 5.0          # one of the two lines wider than this
PARALLEL_RUN = 50.0      # running side by side for more than this
WIDE_SPACING = 5.0       # must keep at least this far apart
SEARCH = 100.0           # window for the closest wide neighbour
LISTED = 20

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


def kit_layers(path):
    """Layer and datatype of each named layer in the kit's layer properties."""
    found = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            found[name.strip()] = (int(layer), int(datatype))
    return found


def read_layers(path, layers):
    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    for index, (layer, datatype) in enumerate(layers):
        options.layer_map.map(db.LayerInfo(layer, datatype), index)
    layout = db.Layout()
    layout.read(str(path), options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells ({', '.join(cell.name for cell in tops[:4])})")
    regions = []
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        region = db.Region() if index is None else db.Region(tops[0].begin_shapes_rec(index))
        regions.append(region)
    return layout, tops[0].name, regions


def pair_key(pair):
    """Either order of one pair of facing edges gives the same key."""
    ends = []
    for edge in (pair.first, pair.second):
        ends.append(tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])))
    return tuple(sorted(ends))


# Shielding stays off: with it, a wide line shields itself, since it is in both
# inputs, and two wide lines closer than the limit go unreported.
def facing_pairs(metal, wide, distance, dbu):
    pairs = metal.separation_check(wide, round(distance / dbu), False, db.Region.Projection, None,
                                   round(PARALLEL_RUN / dbu) + 1, None, False)
    unique = {}
    for pair in pairs.each():
        unique.setdefault(pair_key(pair), pair)
    return list(unique.values())


def describe(pair, dbu):
    box = pair.bbox()
    run = min(pair.first.length(), pair.second.length()) * dbu
    return (pair.distance() * dbu, run, box.center().x * dbu, box.center().y * dbu)


def check_layout(level, path, expect_metal, kit):
    print(f"{level} layout  {path}")
    if not path.is_file():
        print("  missing file")
        return False
    try:
        layout, top, (drawing, pins, inductor) = read_layers(path, [kit["metal"], kit["pin"], kit["inductor"]])
    except (RuntimeError, ValueError) as error:
        print(f"  unreadable: {error}")
        return False
    dbu = layout.dbu
    metal = drawing.merged()
    print(f"  top cell             {top}")
    print(f"  TopMetal2 shapes     {drawing.count()} on {kit['metal'][0]}/{kit['metal'][1]}, "
          f"{metal.count()} after merging ({pins.count()} pin shapes on {kit['pin'][0]}/{kit['pin'][1]})")

    if metal.is_empty():
        if expect_metal:
            print("  no TopMetal2 at all, so the layer number or the stream is wrong")
            return False
        print("  no TopMetal2, as planned for this level")
        return True
    if not expect_metal:
        print("  TopMetal2 found where the floorplan has none")

    # Wide parts as the kit derives them, outside inductor regions
    half = round(WIDE_LINE / 2 / dbu)
    wide = (metal - inductor).sized(-half).sized(half)
    print(f"  wide shapes          {wide.count()} wider than {WIDE_LINE:.1f} um ({inductor.count()} inductor shapes excluded)")

    violations = facing_pairs(metal, wide, WIDE_SPACING, dbu)
    neighbours = facing_pairs(metal, wide, SEARCH, dbu)
    if neighbours:
        closest = min((describe(pair, dbu) for pair in neighbours), key=lambda item: item[0])
        print(f"  closest neighbour    {closest[0]:.3f} um over {closest[1]:.1f} um at ({closest[2]:.2f}, {closest[3]:.2f}) um")
    else:
        print(f"  closest neighbour    none within {SEARCH:.0f} um over more than {PARALLEL_RUN:.0f} um")
    print(f"  violations           {len(violations)} under {WIDE_SPACING:.1f} um over more than {PARALLEL_RUN:.0f} um")
    for pair in sorted(violations, key=lambda item: describe(item, dbu))[:LISTED]:
        spacing, run, x, y = describe(pair, dbu)
        print(f"    {spacing:7.3f} um over {run:8.1f} um at ({x:.2f}, {y:.2f}) um")
    if len(violations) > LISTED:
        print(f"    and {len(violations) - LISTED} more")
    return expect_metal and not violations


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines (TM2.bR) on the streamed layout")
    parser.add_argument("--top", required=True, type=Path, help="top GDS, which must carry TopMetal2")
    parser.add_argument("--lane", required=True, type=Path, help="lane GDS, which must carry none")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    properties = Path(pdk_root or "", LAYER_PROPERTIES)
    if not pdk_root or not properties.is_file():
        print(f"FAIL tm2_spacing: no layer properties at {properties}")
        return 1
    names = kit_layers(properties)
    wanted = {"metal": "TopMetal2.drawing", "pin": "TopMetal2.pin", "inductor": "IND.drawing"}
    missing = [name for name in wanted.values() if name not in names]
    if missing:
        print(f"FAIL tm2_spacing: {properties} does not name {', '.join(missing)}")
        return 1
    kit = {key: names[name] for key, name in wanted.items()}

    results = [("top", check_layout("top", args.top, True, kit)),
               ("lane", check_layout("lane", args.lane, False, kit))]
    print()
    for level, passed in results:
        print(f"{'PASS' if passed else 'FAIL'}  {level}")
    passed = all(passed for _, passed in results)
    print(f"{'PASS' if passed else 'FAIL'} tm2_spacing")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
