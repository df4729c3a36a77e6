#!/usr/bin/env python3

import argparse
import sys
from collections import Counter

import klayout.db as kdb


class Failed(Exception):
    pass


def load(path):
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        raise Failed(f"{path}: {error}") from None
    return layout


def only_top(layout, name, path):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        raise Failed(f"{path}: top cells {tops}, expected only {name}")
    return layout.cell(name)


# Own shapes and child instances of every cell below the named one, by cell
# and layer. Two layouts with the same census hold the same lane.
def census(layout, cell):
    counts = Counter()
    for index in [cell.cell_index(), *cell.called_cells()]:
        below = layout.cell(index)
        for layer in layout.layer_indexes():
            shapes = below.shapes(layer).size()
            if shapes:
                info = layout.get_info(layer)
                counts[(below.name, f"{info.layer}/{info.datatype}")] += shapes
        for instance in below.each_inst():
            counts[(below.name, "instance " + instance.cell.name)] += instance.size()
    return counts


def shape_count(layout, cell):
    return sum(count for (name, kind), count in census(layout, cell).items() if not kind.startswith("instance"))


# A cell with no shape anywhere below it is an empty abstract. Only the cell
# and what it or a lane places count, because the kit's SRAM holds a few
# empty leaf cells of its own.
def empty_cells(layout, cell, lane_name):
    placed = {cell.cell_index(), *(instance.cell_index for instance in cell.each_inst())}
    lane = layout.cell(lane_name)
    if lane is not None:
        placed |= {lane.cell_index(), *(instance.cell_index for instance in lane.each_inst())}
    return sorted(layout.cell(index).name for index in placed if layout.cell(index).bbox().empty())


def empty_leaves(layout, cell):
    return sum(layout.cell(index).bbox().empty() for index in cell.called_cells())


# Cells that the top and the lane share by name (kit cells, the vias of the
# DEF writer) must hold the same geometry, because the lane's copy replaces
# the top's. The flow's own stream already holds the lane, read in over the
# top, so there a shared cell holds both copies.
def differing_cells(top, lane, skip):
    differing = []
    for lane_cell in lane.each_cell():
        top_cell = top.cell(lane_cell.name)
        if top_cell is None or lane_cell.name == skip:
            continue
        for layer in lane.layer_indexes():
            info = lane.get_info(layer)
            top_layer = top.find_layer(info)
            ours = kdb.Region(lane_cell.shapes(layer))
            theirs = kdb.Region(top_cell.shapes(top_layer)) if top_layer is not None else kdb.Region()
            if not (ours ^ theirs).is_empty():
                differing.append(f"{lane_cell.name} on {info.layer}/{info.datatype}")
    return differing


def merge(arguments):
    top = load(arguments.top)
    lane = load(arguments.lane)
    top_cell = only_top(top, arguments.top_cell, arguments.top)
    lane_cell = only_top(lane, arguments.lane_cell, arguments.lane)
    if abs(top.dbu - lane.dbu) > 1e-12:
        raise Failed(f"database units differ: {top.dbu} um in the top, {lane.dbu} um in the lane")

    instances = sum(instance.size() for instance in top_cell.each_inst() if instance.cell.name == arguments.lane_cell)
    if instances != arguments.lanes:
        raise Failed(f"{arguments.top}: {instances} instances of {arguments.lane_cell}, expected {arguments.lanes}")
    before = top.cell(arguments.lane_cell)
    print(f"GDS flow top: lane cell {shape_count(top, before)} shapes, "
          f"{len(empty_cells(top, top_cell, arguments.lane_cell))} empty cells placed")

    differing = differing_cells(top, lane, arguments.lane_cell)
    if differing:
        raise Failed(f"cells of the same name differ between the top and the lane: {', '.join(differing[:5])}")

    # The lane of record replaces whatever the flow streamed for the lane,
    # together with the children that only it used. Kit cells of the same
    # name are replaced by the lane's copies, which come from the same kit.
    options = kdb.LoadLayoutOptions()
    options.cell_conflict_resolution = kdb.LoadLayoutOptions.OverwriteCell
    top.read(str(arguments.lane), options)

    top_cell = only_top(top, arguments.top_cell, "merged top")
    merged_lane = top.cell(arguments.lane_cell)
    if merged_lane is None:
        raise Failed(f"merged top has no cell {arguments.lane_cell}")
    if census(top, merged_lane) != census(lane, lane_cell):
        raise Failed(f"{arguments.lane_cell} in the merged top differs from {arguments.lane}")
    if merged_lane.bbox() != lane_cell.bbox():
        raise Failed(f"{arguments.lane_cell} spans {merged_lane.dbbox()} in the merged top, {lane_cell.dbbox()} in {arguments.lane}")
    empty = empty_cells(top, top_cell, arguments.lane_cell)
    if empty:
        raise Failed(f"merged top has empty cells: {' '.join(empty[:10])}")
    placed = [instance for instance in top_cell.each_inst() if instance.cell.name == arguments.lane_cell]
    if sum(instance.size() for instance in placed) != arguments.lanes:
        raise Failed(f"merged top has {len(placed)} instances of {arguments.lane_cell}")

    top.write(str(arguments.out))
    print(f"GDS merged top: lane cell {shape_count(top, merged_lane)} shapes, the same as {arguments.lane}, "
          f"{arguments.lanes} instances, {len(top_cell.called_cells())} cells below {arguments.top_cell}, "
          f"none placed empty, {empty_leaves(top, top_cell)} empty leaf cells inside macros")
    print(f"GDS wrote {arguments.out}")


def check(arguments):
    layout = load(arguments.gds)
    cell = only_top(layout, arguments.cell, arguments.gds)
    shapes = shape_count(layout, cell)
    empty = empty_cells(layout, cell, arguments.lane_cell)
    if not shapes:
        raise Failed(f"{arguments.gds}: {arguments.cell} holds no shapes")
    if empty:
        raise Failed(f"{arguments.gds}: empty cells {' '.join(empty[:10])}")
    print(f"GDS {arguments.gds}: {arguments.cell}, {shapes} shapes in {len(cell.called_cells()) + 1} cells, "
          f"{cell.dbbox().width():.2f} x {cell.dbbox().height():.2f} um, "
          f"{empty_leaves(layout, cell)} empty leaf cells inside macros")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    merging = commands.add_parser("merge")
    merging.add_argument("--top", required=True)
    merging.add_argument("--lane", required=True)
    merging.add_argument("--top-cell", default="sbs_top")
    merging.add_argument("--lane-cell", default="sbs_lane")
    merging.add_argument("--lanes", type=int, default=4)
    merging.add_argument("--out", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--gds", required=True)
    checking.add_argument("--cell", required=True)
    checking.add_argument("--lane-cell", default="sbs_lane")
    arguments = parser.parse_args()
    try:
        merge(arguments) if arguments.command == "merge" else check(arguments)
    except Failed as error:
        print(f"HANDOFF FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
