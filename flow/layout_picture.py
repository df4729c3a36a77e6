#!/usr/bin/env python3
"""Draw the final top with its lanes merged as a small PNG of cell density, macros and pins."""

import argparse
import struct
import sys
import zlib
from pathlib import Path

import klayout.db as db
import numpy

LANE_CELL = "sbs_lane"
SRAM_PREFIX = "RM_IHPSG13_"
CELL_PREFIX = "sg13g2_"
FILLERS = ("sg13g2_fill_", "sg13g2_decap_")
PIN_LAYER = (50, 2)       # Metal4 pin shapes, both edges
LEVELS = 16               # density steps in the palette
MARGIN = 6                # pixels round the die

# PALETTE
BACKGROUND = (12, 12, 16)
DIE = (34, 34, 40)
LANE = (38, 44, 66)
LANE_CELLS = (250, 170, 60)
TOP_CELLS = (70, 220, 170)
SRAM_FILL = (70, 80, 190)
SRAM_EDGE = (170, 180, 255)
LANE_EDGE = (225, 225, 225)
PIN = (255, 230, 70)
TEXT = (255, 255, 255)
TEXT_SHADOW = (0, 0, 0)


def read_merged(top_path, lane_path):
    layout = db.Layout()
    layout.read(str(top_path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{top_path}: {len(tops)} top cells")
    top = tops[0]
    lane = layout.cell(LANE_CELL)
    if lane is None:
        raise SystemExit(f"{top_path}: no {LANE_CELL} cell")

    # LANE GDS
    # The top's own copy of the lane cell is replaced, so the picture always
    # shows the lane GDS that was named, whether the top held a full copy or
    # only an abstract.
    lane_layout = db.Layout()
    lane_layout.read(str(lane_path))
    source = lane_layout.cell(LANE_CELL)
    if source is None:
        raise SystemExit(f"{lane_path}: no {LANE_CELL} cell")
    if source.bbox().to_dtype(lane_layout.dbu) != lane.bbox().to_dtype(layout.dbu) and not lane.bbox().empty():
        raise SystemExit(f"{lane_path}: lane outline {source.bbox().to_dtype(lane_layout.dbu)} differs from "
                         f"the top's {lane.bbox().to_dtype(layout.dbu)}")
    lane.clear()
    lane.copy_tree(source)
    return layout, top, lane


def base_name(cell):
    return cell.name.split("$", 1)[0]


def child_boxes(cell):
    """Boxes of the logic cells and of the SRAM macros placed in a cell."""
    logic = db.Region()
    macros = db.Region()
    for instance in cell.each_inst():
        name = base_name(instance.cell)
        if name.startswith(SRAM_PREFIX):
            macros.insert(instance.bbox())
        elif name.startswith(CELL_PREFIX) and not name.startswith(FILLERS):
            logic.insert(instance.bbox())
    return logic, macros


def coverage(region, origin, pixel, columns, rows):
    """Share of each pixel that the region covers, row 0 at the die's north edge."""
    region.merged_semantics = True
    areas = region.rasterize(origin, db.Vector(pixel, pixel), columns, rows)
    return numpy.flipud(numpy.array(areas, dtype=float) / float(pixel * pixel))


def inside(boxes, origin, pixel, columns, rows):
    """Pixels whose centre lies in one of the boxes."""
    mask = numpy.zeros((rows, columns), dtype=bool)
    centres_x = origin.x + (numpy.arange(columns) + 0.5) * pixel
    centres_y = origin.y + (numpy.arange(rows)[::-1] + 0.5) * pixel
    for box in boxes:
        across = (centres_x >= box.left) & (centres_x < box.right)
        up = (centres_y >= box.bottom) & (centres_y < box.top)
        mask |= numpy.outer(up, across)
    return mask


def edge_of(mask):
    grown = mask.copy()
    grown[1:, :] &= mask[:-1, :]
    grown[:-1, :] &= mask[1:, :]
    grown[:, 1:] &= mask[:, :-1]
    grown[:, :-1] &= mask[:, 1:]
    return mask & ~grown


def grow(mask):
    grown = mask.copy()
    grown[1:, :] |= mask[:-1, :]
    grown[:-1, :] |= mask[1:, :]
    grown[:, 1:] |= mask[:, :-1]
    grown[:, :-1] |= mask[:, 1:]
    return grown


def text_mask(labels, dbu, origin, pixel, columns, rows, height):
    """Labels drawn with KLayout's stroke font, which has capitals only, each centred on its point."""
    generator = db.TextGenerator.default_generator()
    magnification = height * pixel * dbu / (generator.height() * generator.dbu())
    region = db.Region()
    for text, centre in labels:
        glyphs = generator.text(text, dbu, magnification)
        box = glyphs.bbox()
        region += glyphs.moved(centre.x - box.center().x, centre.y - box.center().y)
    return coverage(region, origin, pixel, columns, rows) > 0.25


def blend(low, high, share):
    return tuple(round(a + (b - a) * share) for a, b in zip(low, high))


def write_png(path, indices, palette, notes):
    rows, columns = indices.shape
    raw = b"".join(b"\x00" + bytes(row) for row in indices.astype(numpy.uint8))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    text = b"".join(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
                    for key, value in notes.items())
    data = (b"\x89PNG\r\n\x1a\n"
            + chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 3, 0, 0, 0))
            + chunk(b"PLTE", b"".join(bytes(colour) for colour in palette))
            + text
            + chunk(b"IDAT", zlib.compress(raw, 9))
            + chunk(b"IEND", b""))
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(data)
    return len(data)


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="runs/top_layout.png is generated by this script (make picture); edit the script, not the picture.")
    parser.add_argument("--top-gds", required=True, type=Path, help="final GDS of the top")
    parser.add_argument("--lane-gds", required=True, type=Path, help="final GDS of the lane of record")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    args = parser.parse_args()

    for path in (args.top_gds, args.lane_gds):
        if not path.is_file():
            raise SystemExit(f"missing input {path}")
    layout, top, lane = read_merged(args.top_gds, args.lane_gds)
    dbu = layout.dbu

    # GEOMETRY
    die = top.bbox()
    lanes = sorted((instance for instance in top.each_inst() if instance.cell.cell_index() == lane.cell_index()),
                   key=lambda instance: instance.bbox().left)
    if len(lanes) != 4:
        raise SystemExit(f"{args.top_gds}: {len(lanes)} {LANE_CELL} instances, not 4")
    lane_logic, lane_macros = child_boxes(lane)
    if lane_macros.count() != 5 or lane_logic.is_empty():
        raise SystemExit(f"{args.lane_gds}: {lane_macros.count()} SRAM macros and "
                         f"{lane_logic.count()} logic cells in the lane")
    logic, macros = child_boxes(top)
    for instance in lanes:
        logic += lane_logic.transformed(instance.cplx_trans)
        macros += lane_macros.transformed(instance.cplx_trans)
    pin_layer = layout.find_layer(*PIN_LAYER)
    pins = db.Region() if pin_layer is None else db.Region(top.shapes(pin_layer))
    if pins.is_empty():
        raise SystemExit(f"{args.top_gds}: no pin shapes on layer {PIN_LAYER[0]}/{PIN_LAYER[1]}")

    # RASTER
    pixel = -(-die.width() // args.width)
    columns = -(-die.width() // pixel)
    rows = -(-die.height() // pixel)
    origin = die.p1
    density = numpy.clip(coverage(logic, origin, pixel, columns, rows), 0.0, 1.0)
    sram = coverage(macros, origin, pixel, columns, rows) > 0.5
    lane_boxes = [instance.bbox() for instance in lanes]
    in_lane = inside(lane_boxes, origin, pixel, columns, rows)
    lane_edge = edge_of(in_lane)
    sram_edge = edge_of(sram)

    # Pins are 0.24 um wide, so each is drawn as a tick three pixels deep
    # from its edge.
    pin_mask = coverage(pins.sized(pixel // 2), origin, pixel, columns, rows) > 0.0
    for _ in range(2):
        pin_mask = grow(pin_mask)
    pin_mask[3:-3, :] = False

    # LABELS
    labels = []
    for index, box in enumerate(lane_boxes):
        labels.append((f"LANE {index}", db.Point(box.center().x, box.top - round(34.0 / dbu))))
    for macro in lane.each_inst():
        if base_name(macro.cell).startswith(SRAM_PREFIX):
            centre = lanes[0].cplx_trans * macro.bbox().center()
            name = macro.property(1)
            if not name:
                raise SystemExit(f"{args.lane_gds}: an SRAM macro carries no instance name")
            labels.append((str(name).split("/", 1)[0].removeprefix("u_").upper(), centre))
    lowest = min(box.bottom for box in lane_boxes)
    highest = max(box.top for box in lane_boxes)
    middle = (lane_boxes[1].right + lane_boxes[2].left) // 2
    labels.append(("SOUTH STRIP", db.Point(middle - round(560.0 / dbu), (die.bottom + lowest) // 2)))
    labels.append(("NORTH STRIP", db.Point(middle - round(560.0 / dbu), (highest + die.top) // 2)))
    text = text_mask(labels, dbu, origin, pixel, columns, rows, 9)
    shadow = grow(text) & ~text

    # PALETTE INDICES
    palette = [BACKGROUND, DIE, LANE, SRAM_FILL, SRAM_EDGE, LANE_EDGE, PIN, TEXT, TEXT_SHADOW]
    lane_first = len(palette)
    palette += [blend(LANE, LANE_CELLS, step / (LEVELS - 1)) for step in range(LEVELS)]
    top_first = len(palette)
    palette += [blend(DIE, TOP_CELLS, step / (LEVELS - 1)) for step in range(LEVELS)]
    steps = numpy.rint(density * (LEVELS - 1)).astype(int)
    image = numpy.where(in_lane, lane_first + steps, top_first + steps)
    image[sram] = 3
    image[sram_edge] = 4
    image[lane_edge] = 5
    image[pin_mask] = 6
    image[shadow] = 8
    image[text] = 7
    framed = numpy.zeros((rows + 2 * MARGIN, columns + 2 * MARGIN), dtype=int)
    framed[MARGIN:MARGIN + rows, MARGIN:MARGIN + columns] = image

    size = write_png(args.out, framed, palette, {
        "Title": "Levice-2SB top with four lanes merged",
        "Software": "flow/layout_picture.py",
        "Source": f"{args.top_gds.name} of the top, {args.lane_gds.name} of the lane",
        "Description": "standard cell area per pixel without fillers and decaps (lanes orange, top green), "
                       "SRAM macros blue, lane outlines white, Metal4 pins yellow; no power or routing layer drawn",
    })
    print(f"{args.out}: {framed.shape[1]} x {framed.shape[0]} px, {size} bytes, "
          f"{pixel * dbu:.3f} um per pixel, {logic.count()} logic cells, {macros.count()} SRAM macros, "
          f"{pins.count()} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
