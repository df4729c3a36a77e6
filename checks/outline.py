#!/usr/bin/env python3

import argparse
import os
import sys
from pathlib import Path

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    if os.environ.get("OUTLINE_IN_OPENROAD"):
        raise
    os.environ["OUTLINE_IN_OPENROAD"] = "1"
    threads = os.environ.get("OUTLINE_THREADS", "2")
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", "-threads", threads, __file__, *sys.argv[1:]])

# TARGETS
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 3.0      # points either side
MAX_CHANNEL = 40.0
ASPECT = 1.6                     # reported only
LANE_MASTER = "sbs_lane"
LANES = 4


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, item, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {item:<36} {detail}")
        if not passed:
            self.failures += 1

    def note(self, item, detail):
        print(f"      {item:<36} {detail}")


def microns(box, micron):
    return tuple(value / micron for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def check_lane(report, design, path):
    design.readDb(str(path))
    block = design.getBlock()
    micron = block.getDbUnitsPerMicron()
    core = microns(block.getCoreArea(), micron)
    die = microns(block.getDieArea(), micron)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Fillers carry no function and OpenROAD leaves them out as well
    cells = macros = 0.0
    macro_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        area = master.getWidth() * master.getHeight() / micron ** 2
        if master.isBlock():
            macros += area
            macro_count += 1
        else:
            cells += area
    utilization = 100.0 * (cells + macros) / core_area
    reported = 100.0 * float(design.evalTclString("rsz::utilization"))

    report.note("lane outline", f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    report.note("lane core", f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {core_area:.0f} um2")
    report.note("standard cells", f"{cells:.0f} um2")
    report.note("macros", f"{macros:.0f} um2 in {macro_count} instances")
    report.check(abs(utilization - reported) < 0.01, "utilization as OpenROAD",
                 f"{utilization:.2f}% summed, {reported:.2f}% from OpenROAD")
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "lane utilization",
                 f"{utilization:.2f}% (target {UTILIZATION:.0f}% +/- {UTILIZATION_TOLERANCE:.0f} points)")
    return die[2] - die[0], die[3] - die[1]


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def check_top(report, path, lane_size):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    die = microns(block.getDieArea(), micron)
    core = microns(block.getCoreArea(), micron)
    width, height = die[2] - die[0], die[3] - die[1]
    report.note("die", f"{width:.2f} x {height:.2f} um, {width / height:.2f}:1 (target about {ASPECT}:1)")
    report.note("core", f"{core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} um")

    lanes = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == LANE_MASTER:
            lanes[inst.getName()] = (inst, microns(inst.getBBox(), micron))
    report.check(len(lanes) == LANES, "lane instances", f"{len(lanes)} of {LANE_MASTER} (expected {LANES})")
    if not lanes:
        return

    master = next(iter(lanes.values()))[0].getMaster()
    size = master.getWidth() / micron, master.getHeight() / micron
    report.check(abs(size[0] - lane_size[0]) < 0.01 and abs(size[1] - lane_size[1]) < 0.01, "lane outline in the top",
                 f"{size[0]:.2f} x {size[1]:.2f} um (lane database {lane_size[0]:.2f} x {lane_size[1]:.2f} um)")
    for name, (inst, box) in sorted(lanes.items()):
        placed = inst.isPlaced()
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        report.check(placed and inside, f"{name} placement",
                     f"{box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f} um, {inst.getOrient()}, "
                     f"{inst.getPlacementStatus()}{'' if inside else ', outside the core'}")

    names = sorted(lanes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = lanes[first][1], lanes[second][1]
            if overlap(a[0], a[2], b[0], b[2]) > 0 and overlap(a[1], a[3], b[1], b[3]) > 0:
                report.check(False, f"{first} and {second}", "overlap")

    # CHANNELS
    # A lane side that faces another lane across a gap, or the core edge with
    # no lane between, bounds a channel. Gaps to the north and south edges
    # hold the strips, which are reported only.
    channels = {}
    strips = []
    for name, (_, box) in lanes.items():
        for side in ("west", "east", "south", "north"):
            horizontal = side in ("west", "east")
            facing = []
            for other, (_, other_box) in lanes.items():
                if other == name:
                    continue
                if horizontal and overlap(box[1], box[3], other_box[1], other_box[3]) > 0:
                    gap = other_box[0] - box[2] if side == "east" else box[0] - other_box[2]
                elif not horizontal and overlap(box[0], box[2], other_box[0], other_box[2]) > 0:
                    gap = other_box[1] - box[3] if side == "north" else box[1] - other_box[3]
                else:
                    continue
                if gap >= 0:
                    facing.append((gap, other))
            if facing:
                gap, other = min(facing)
                west, east = sorted((name, other), key=lambda lane: lanes[lane][1][0])
                channels[(west, east)] = (lanes[east][1][0], gap, "")
                continue
            edge = {"west": box[0] - core[0], "east": core[2] - box[2],
                    "south": box[1] - core[1], "north": core[3] - box[3]}[side]
            to_die = {"west": box[0] - die[0], "east": die[2] - box[2],
                      "south": box[1] - die[1], "north": die[3] - box[3]}[side]
            if side == "west":
                channels[("core west edge", name)] = (core[0], edge, f", {to_die:.2f} um to the die edge")
            elif side == "east":
                channels[(name, "core east edge")] = (box[2], edge, f", {to_die:.2f} um to the die edge")
            else:
                strips.append((name, side, edge))

    for (first, second), (_, gap, extra) in sorted(channels.items(), key=lambda item: item[1][0]):
        report.check(gap <= MAX_CHANNEL, f"channel {first} to {second}",
                     f"{gap:.2f} um (at most {MAX_CHANNEL:.0f}){extra}")
    for side in ("south", "north"):
        gaps = [gap for _, where, gap in strips if where == side]
        if gaps:
            span = f"{min(gaps):.2f} um" if max(gaps) - min(gaps) < 0.01 else f"{min(gaps):.2f} to {max(gaps):.2f} um"
            report.note(f"{side} strip", f"{span} from the lanes to the core edge")


def main():
    parser = argparse.ArgumentParser(description="Lane utilization and the top's channels on the final databases")
    parser.add_argument("--lane-odb", required=True, type=Path)
    parser.add_argument("--top-odb", required=True, type=Path)
    args = parser.parse_args()

    report = Report()
    for path in (args.lane_odb, args.top_odb):
        report.check(path.is_file(), "database", str(path))
    if report.failures:
        print("FAIL outline")
        return 1

    print(f"lane database  {args.lane_odb}")
    tech = Tech()
    lane_size = check_lane(report, Design(tech), args.lane_odb)
    print(f"top database   {args.top_odb}")
    check_top(report, args.top_odb, lane_size)

    print(f"{'PASS' if not report.failures else 'FAIL'} outline")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
