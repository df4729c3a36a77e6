#!/usr/bin/env python3
"""Derive a level's outline and macro stack from its synthesized area."""

import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# PLANS
# A stack runs from south to north. Each band holds the listed instances (a
# hierarchy path, with a share where a module serves two bands) and gets its
# minimum height plus a part of the free height in proportion to their
# synthesized cell area. Macros next to each other are placed back to back.
# The LMS step sits in band B, between the accumulator records that it reads
# and the coefficient port B pins that it writes, so that it does not stretch
# across a macro pair.
LEVELS = {
    "lane": {
        "design": "sbs_lane",
        "utilization": 0.52,
        # Clock tree, hold buffers and timing repair over the scan netlist.
        # With most units mapped for area and the planned clock tree, the
        # lane grew by 1.22 by global routing.
        "growth": 1.22,
        # The width is the one at which the top's die (four lanes in a row,
        # flow/top/outline.py) comes nearest this aspect ratio. The side
        # channels beside the accumulator pair follow from it, and must stay
        # wide enough for the nets between bands B and C.
        "aspect": 1.6,
        "min_corridor": 50.0,
        "margin": (4.80, 3.78),     # die edge to core, x and y
        "back_to_back": 7.56,
        "min_band": 60.0,
        # Keep-out around a turned macro, on the side of its pins
        "column_gap": 10.08,
        # TopMetal1 strap pairs: width, spacing between VDD and VSS,
        # clearance to a column's edge or a side channel, largest pitch
        "straps": (4.0, 28.0, 6.0, 80.0),
        # The coefficient pair stands in two columns at the sides of band A,
        # turned so that both pin edges face the band, which then reaches
        # band B through open rows. Only the accumulator pair keeps side
        # channels. The east column is mirrored, since the macro placer
        # sizes an R270 macro as if it were not turned.
        "stack": [
            ("columns", "A", [("sbs_lane", 1.0), ("sbs_lane.u_former", 1.0), ("sbs_lane.u_coef_u", 1.0),
                              ("sbs_lane.u_coef_l", 1.0), ("sbs_lane.u_clear", 1.0)],
             [("u_coef_u", "R90", "west"), ("u_coef_l", "MXR90", "east")]),
            ("band", "B", [("sbs_lane.u_update", 1.0), ("sbs_lane.u_acc0", 1.0),
                           ("sbs_lane.u_accumulate", 1 / 3)]),
            ("macro", "u_acc0", "R0"),
            ("macro", "u_acc1", "MX"),
            ("band", "C", [("sbs_lane.u_acc1", 1.0), ("sbs_lane.u_acc2", 1.0),
                           ("sbs_lane.u_accumulate", 2 / 3), ("sbs_lane.u_coefficient_port", 1.0)]),
            ("macro", "u_acc2", "R0"),
            ("band", "north", []),
        ],
    },
}


def snap_up(value, pitch):
    return math.ceil(round(value / pitch, 6)) * pitch


def snap_down(value, pitch):
    return math.floor(round(value / pitch, 6)) * pitch


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise SystemExit("no macro sizes found in " + " ".join(map(str, paths)))
    return sizes


def read_lef_supply_bars(paths, layer="Metal4"):
    """Extent of each supply bar across the macro's height, per macro and net: (net, low, high)."""
    bars = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                use = re.search(r"USE\s+(POWER|GROUND)", pin_body)
                if not use:
                    continue
                net = "VDD" if use.group(1) == "POWER" else "VSS"
                for shapes in re.findall(r"LAYER\s+%s\s*;(.*?)(?=LAYER|END)" % layer, pin_body, re.S):
                    for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shapes):
                        low, high = sorted((float(rect[1]), float(rect[3])))
                        bars.setdefault(name, set()).add((net, low, high))
    return bars


def column_straps(bars, width, reach):
    """Distances from a turned macro's pin edge of the fewest straps that cross every supply bar.

    A bar runs from low to high across the macro's height, which is the
    column's width once the macro is turned. Only distances up to reach are
    allowed, and each new strap goes where it stands farthest from the others."""
    placed = []
    for net in ("VDD", "VSS"):
        for high, low in sorted((high, low) for bar_net, low, high in bars if bar_net == net):
            if any(strap_net == net and low <= x and x + width <= high for strap_net, x in placed):
                continue
            top = min(high, reach) - width
            if top < low:
                raise SystemExit(f"no {net} strap can cross the bar from {low:.2f} to {high:.2f} um within {reach:.2f} um")
            steps = int((top - low) / SITE_WIDTH)
            candidates = [top - step * SITE_WIDTH for step in range(steps + 1)]
            x = max(candidates, key=lambda value: min([abs(value - other) for _, other in placed] or [0.0]))
            placed.append((net, x))
    return placed


def read_liberty_areas(path):
    areas = {}
    cell = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if found and cell and cell not in areas:
            areas[cell] = float(found.group(1))
    return areas


def read_synth_stat(path, design, macro_sizes):
    """Total area, cell counts of the whole design, and the standard cell area of each instance path."""
    text = Path(path).read_text()
    totals = re.findall(r"Chip area for (?:top )?module '\\?%s':\s*([\d.]+)" % re.escape(design), text)
    if not totals:
        raise SystemExit(f"{path}: no chip area for {design}")
    sections = re.split(r"^=== (.*) ===$", text, flags=re.M)
    counts = {}
    for count, name in re.findall(r"^\s+(\d+)\s+\S+\s+(\w+)\s*$", sections[-1], re.M):
        counts[name] = counts.get(name, 0) + int(count)
    if not counts:
        raise SystemExit(f"{path}: no cell counts in the last section")
    local = {}
    for name, body in zip(sections[1::2], sections[2::2]):
        area = re.search(r"Chip area for module '\\?%s':\s*([\d.]+)" % re.escape(name), body)
        if not area:
            continue
        macros = sum(int(count) * macro_sizes[cell][0] * macro_sizes[cell][1]
                     for count, cell in re.findall(r"^\s+(\d+)\s+\S+\s+(\w+)\s*$", body, re.M)
                     if cell in macro_sizes)
        local[name.split("$", 1)[-1]] = float(area.group(1)) - macros
    return float(totals[-1]), counts, local


def band_areas(plan, local):
    """Cell area of each band, each instance path taken with everything below it."""
    areas = {}
    claimed = {}
    for item in plan["stack"]:
        if item[0] not in ("band", "columns"):
            continue
        area = 0.0
        for prefix, share in item[2]:
            inside = [path for path in local if path == prefix or path.startswith(prefix + ".")]
            if prefix != plan["design"] and not inside:
                raise SystemExit(f"band {item[1]}: no instance {prefix} in the netlist")
            for path in inside:
                if prefix == plan["design"] and path != prefix:
                    continue
                area += share * local[path]
                claimed[path] = claimed.get(path, 0.0) + share
        areas[item[1]] = area
    missing = [path for path in local if abs(claimed.get(path, 0.0) - 1.0) > 1e-6]
    if missing:
        raise SystemExit("instances not placed in exactly one band: " + ", ".join(sorted(missing)))
    return areas


def top_aspect(lane_width, lane_height):
    """Aspect ratio of the top's die around four lanes of this size."""
    sys.path.insert(0, str(Path(__file__).resolve().parent / "top"))
    import outline
    die = outline.derive(lane_width, lane_height)["die"]
    return die[2] / die[3]


def core_height_for(plan, core_width, core_target, fixed):
    height = snap_up(core_target / core_width, ROW_HEIGHT)
    bands = sum(1 for item in plan["stack"] if item[0] == "band")
    return max(height, snap_up(fixed + plan["min_band"] * bands, ROW_HEIGHT))


def derive(plan, total_area, counts, local, macro_sizes, supply_bars, cell_areas):
    # AREAS
    macros = {name: count for name, count in counts.items() if name in macro_sizes}
    macro_area = sum(count * macro_sizes[name][0] * macro_sizes[name][1] for name, count in macros.items())
    cell_area = total_area - macro_area
    scan_area = 0.0
    flops = 0
    for name, count in counts.items():
        twin = name.replace("_df", "_sdf", 1)
        if "_df" in name and twin in cell_areas and name in cell_areas:
            flops += count
            scan_area += count * (cell_areas[twin] - cell_areas[name])
    final_cell_area = (cell_area + scan_area) * plan["growth"]
    core_target = (final_cell_area + macro_area) / plan["utilization"]

    stacked = [item for item in plan["stack"] if item[0] == "macro"]
    turned = [column for item in plan["stack"] if item[0] == "columns" for column in item[3]]
    if len(stacked) + len(turned) != sum(macros.values()):
        raise SystemExit(f"the plan places {len(stacked) + len(turned)} macros, the netlist has {sum(macros.values())}")
    master = next(iter(macros))
    macro_width, macro_height = macro_sizes[master]

    # FIXED HEIGHTS
    column_band = snap_up(macro_width + plan["column_gap"], ROW_HEIGHT)
    fixed = 0.0
    previous = None
    for item in plan["stack"]:
        if item[0] == "macro":
            fixed += snap_up(macro_height, ROW_HEIGHT)
            if previous == "macro":
                fixed += plan["back_to_back"]
        elif item[0] == "columns":
            fixed += column_band
        previous = item[0]

    # WIDTH
    # The narrowest width whose die is at least as wide as the aspect asks
    margin_x, margin_y = plan["margin"]
    core_width = snap_up(macro_width + 2 * plan["min_corridor"], SITE_WIDTH)
    while True:
        core_height = core_height_for(plan, core_width, core_target, fixed)
        if top_aspect(core_width + 2 * margin_x, core_height + 2 * margin_y) >= plan["aspect"]:
            break
        core_width = round(core_width + SITE_WIDTH, 2)
    macro_x = snap_down((core_width - macro_width) / 2, SITE_WIDTH)
    corridor = macro_x

    # STACK
    contents = band_areas(plan, local)
    growing = {item[1]: contents[item[1]] for item in plan["stack"] if item[0] == "band"}
    free = core_height - fixed - plan["min_band"] * len(growing)
    cursor = 0.0
    bands = []
    placed = []
    south_span = (0.0, core_width)
    previous = None
    for index, item in enumerate(plan["stack"]):
        if item[0] == "columns":
            height = column_band
            for name, orient, side in item[3]:
                x = 0.0 if side == "west" else snap_down(core_width - macro_height, SITE_WIDTH)
                placed.append((name, orient, x, cursor, macro_height, macro_width))
            inner = snap_up(macro_height + plan["column_gap"], SITE_WIDTH)
            south_span = (inner, core_width - inner)
            bands.append((item[1], cursor, cursor + height, contents[item[1]]))
            cursor += height
        elif item[0] == "band":
            last = index == len(plan["stack"]) - 1
            share = free * growing[item[1]] / sum(growing.values())
            height = core_height - cursor if last else snap_down(plan["min_band"] + share, ROW_HEIGHT)
            if height < plan["min_band"]:
                raise SystemExit(f"band {item[1]} is {height:.2f} um, under {plan['min_band']} um")
            bands.append((item[1], cursor, cursor + height, contents[item[1]]))
            cursor += height
        else:
            if previous == "macro":
                cursor += plan["back_to_back"]
            y = snap_up(cursor, ROW_HEIGHT)
            placed.append((item[1], item[2], macro_x, y, macro_width, macro_height))
            cursor = y + macro_height
        previous = item[0]
    if cursor > core_height + 1e-6:
        raise SystemExit(f"the stack needs {cursor:.2f} um, the core has {core_height:.2f} um")

    # TOPMETAL1 STRAPS
    # Each column gets the fewest straps that cross every one of its turned
    # Metal4 supply bars, clear of the side channel, where their via stacks
    # would take the vertical tracks between bands B and C. Pairs of VDD and
    # VSS at an even pitch cover the rows between the columns.
    width, spacing, clearance, pitch_limit = plan["straps"]
    singles = []
    inner = (0.0, core_width)
    if turned:
        reach = macro_height - corridor - clearance
        for net, distance in column_straps(supply_bars[master], width, reach):
            singles.append((net, snap_down(macro_height - distance - width, SITE_WIDTH)))
            singles.append((net, snap_up(core_width - macro_height + distance, SITE_WIDTH)))
        inner = (snap_up(macro_height + clearance, SITE_WIDTH), core_width - macro_height - clearance)
    pair = 2 * width + spacing
    first = inner[0] if turned else snap_up(corridor + clearance, SITE_WIDTH)
    # pdngen wants a pitch of at least two strap widths and spacings
    least = 2 * (width + spacing)
    spans = max(1, math.floor((inner[1] - first - pair) / least))
    strap_pitch = snap_down((inner[1] - first - pair) / spans, SITE_WIDTH)
    if strap_pitch < least:
        spans -= 1
        strap_pitch = snap_down((inner[1] - first - pair) / spans, SITE_WIDTH)
    if strap_pitch > pitch_limit:
        raise SystemExit(f"strap pitch {strap_pitch:.2f} um is over {pitch_limit} um")
    straps = (first, strap_pitch, spans + 1)

    return {
        "cell_area": cell_area,
        "flops": flops,
        "scan_area": scan_area,
        "final_cell_area": final_cell_area,
        "macro_area": macro_area,
        "macro_count": sum(macros.values()),
        "core_target": core_target,
        "corridor": corridor,
        "core": (margin_x, margin_y, margin_x + core_width, margin_y + core_height),
        "die": (0.0, 0.0, core_width + 2 * margin_x, core_height + 2 * margin_y),
        "aspect": top_aspect(core_width + 2 * margin_x, core_height + 2 * margin_y),
        "utilization": (final_cell_area + macro_area) / (core_width * core_height),
        "bands": [(name, low + margin_y, high + margin_y, area) for name, low, high, area in bands],
        "macros": [(name, orient, x + margin_x, y + margin_y, w, h) for name, orient, x, y, w, h in placed],
        "south_span": (south_span[0] + margin_x, south_span[1] + margin_x),
        "straps": straps,
        "column_straps": sorted(singles, key=lambda item: item[1]),
    }


def write_if_changed(path, text):
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--stat", required=True, type=Path, help="Yosys stat report of the synthesized netlist")
    parser.add_argument("--lef", required=True, nargs="+", type=Path, help="macro LEF files")
    parser.add_argument("--lib", required=True, type=Path, help="standard cell Liberty, for the scan flop areas")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    plan = LEVELS[args.level]
    for path in [args.stat, args.lib, *args.lef]:
        if not path.is_file():
            raise SystemExit(f"missing input {path}")
    macro_sizes = read_lef_sizes(args.lef)
    total_area, counts, local = read_synth_stat(args.stat, plan["design"], macro_sizes)
    result = derive(plan, total_area, counts, local, macro_sizes, read_lef_supply_bars(args.lef),
                    read_liberty_areas(args.lib))

    die = " ".join(f"{value:.2f}" for value in result["die"])
    core = " ".join(f"{value:.2f}" for value in result["core"])
    width = result["die"][2]
    height = result["die"][3]
    lines = [
        f"standard cells at synthesis  {result['cell_area']:12.0f} um2",
        f"scan flops                   {result['scan_area']:12.0f} um2 ({result['flops']} flops)",
        f"tree and repair growth       {plan['growth']:12.2f}",
        f"standard cells expected      {result['final_cell_area']:12.0f} um2",
        f"macros                       {result['macro_area']:12.0f} um2 ({result['macro_count']})",
        f"core at {plan['utilization']:.0%}                 {result['core_target']:12.0f} um2",
        f"core                         {result['core'][2] - result['core'][0]:.2f} x {result['core'][3] - result['core'][1]:.2f} um",
        f"die                          {width:.2f} x {height:.2f} um",
        f"expected utilization         {result['utilization']:12.1%}",
        f"side channels                {result['corridor']:12.2f} um",
        f"top die aspect               {result['aspect']:12.3f}",
    ]
    lines += [f"band {name:<8} {low:9.2f} {high:9.2f} ({high - low:.2f} um, {area:.0f} um2 of cells)"
              for name, low, high, area in result["bands"]]
    lines += [f"{name:<13} {orient:<3} {x:9.2f} {y:9.2f}" for name, orient, x, y, _, _ in result["macros"]]
    report = "\n".join(lines) + "\n"
    print(report, end="")

    args.out.mkdir(parents=True, exist_ok=True)
    write_if_changed(args.out / "floorplan.txt", report)
    write_if_changed(args.out / "outline.mk",
                     "".join(f"# {line}\n" for line in lines[:11])
                     + f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")
    stack = "".join(f"  {name} {orient} {x:.2f} {y:.2f}\n" for name, orient, x, y, _, _ in result["macros"])
    bands = "".join(f"  {name} {low:.2f} {high:.2f}\n" for name, low, high, _ in result["bands"])
    span = " ".join(f"{value:.2f}" for value in result["south_span"])
    straps = "{:.2f} {:.2f} {}".format(*result["straps"])
    singles = " ".join(f"{net} {x:.2f}" for net, x in result["column_straps"])
    write_if_changed(args.out / "stack.tcl",
                     f"set {args.level}_stack {{\n{stack}}}\nset {args.level}_bands {{\n{bands}}}\n"
                     f"set {args.level}_south_span {{{span}}}\nset {args.level}_straps {{{straps}}}\n"
                     f"set {args.level}_column_straps {{{singles}}}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
