#!/usr/bin/env python3
"""Hold the placed lane and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    if os.environ.get("CHECK_FLOORPLAN_IN_OPENROAD"):
        raise
    os.environ["CHECK_FLOORPLAN_IN_OPENROAD"] = "1"
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]])

# TARGETS
UTILIZATION = 52.0
# The outline is sized for the routed lane, whose clock tree, hold buffers
# and timing repair add about 14% of cell area after placement, so a placed
# lane reads up to four points low. One point above covers the rounding of
# the outline.
UTILIZATION_BELOW = 4.0
UTILIZATION_ABOVE = 1.0
# Macro, orientation, and the side that its signal pins must face: the
# coefficient columns face band A between them, the stacked pairs face
# their bands.
STACK = [("u_coef_u", "R90", "east"), ("u_coef_l", "MXR90", "west"),
         ("u_acc0", "R0", "south"), ("u_acc1", "MX", "north"), ("u_acc2", "R0", "south")]
MIN_CORRIDOR = 50.0
NORTH_MIDDLE = 0.25              # north pins within this share of the width from the middle
SOUTH = ("spec_in_", "spec_out_", "ctl_")
NORTH = ("clk_core", "rst_core_n", "coef_", "ready", "scan_")
SCAN_CHAINS = 2
ROUTING_LAYERS = ("Metal2", "Metal5")
SUPPLY_LAYER = "TopMetal1"
SETTINGS = ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_PLACE_HALO", "LANE_PIN_TABLE")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, item, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {item:<22} {detail}")
        if not passed:
            self.failures += 1


def flow_settings(config, work):
    """The flow's own values, as ORFS expands them."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("FLOW_HOME is not set")
    command = ["make", "--no-print-directory", "-s", "-f", f"{flow_home}/Makefile",
               f"DESIGN_CONFIG={config.resolve()}", f"WORK_HOME={work.resolve()}", "FLOW_VARIANT=base"]
    command += [f"print-{name}" for name in SETTINGS]
    result = subprocess.run(command, capture_output=True, text=True, cwd=flow_home)
    settings = {}
    for line in result.stdout.splitlines():
        found = re.match(r"(\w+): (.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    missing = [name for name in SETTINGS if not settings.get(name)]
    if result.returncode or missing:
        raise SystemExit(f"flow settings not read ({', '.join(missing)}): {result.stderr.strip()}")
    return settings


def read_pin_table(path):
    order = {"south": [], "north": []}
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in order:
            raise SystemExit(f"{path}:{number}: unreadable row '{line}'")
        edge, port, bits = fields
        if bits == "-":
            order[edge].append(port)
        else:
            first, last = (int(value) for value in bits.split(":"))
            order[edge] += [f"{port}[{bit}]" for bit in range(first, last + 1)]
    return order


def bterm_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    return (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
            max(b.xMax() for b in boxes), max(b.yMax() for b in boxes), boxes[0].getTechLayer().getName())


def check_utilization(report, block, micron):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / micron ** 2
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += master.getWidth() * master.getHeight() / micron ** 2
    value = 100.0 * used / core_area
    report.check(UTILIZATION - UTILIZATION_BELOW <= value <= UTILIZATION + UTILIZATION_ABOVE, "utilization",
                 f"{value:.1f}% of the core (target {UTILIZATION:.0f}%, -{UTILIZATION_BELOW}/+{UTILIZATION_ABOVE})")


def find_macros(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for name, _, _ in STACK:
            if re.search(rf"(^|[./]){name}[./]u_macro$", inst.getName()):
                found.setdefault(name, []).append(inst)
    return found


def check_macros(report, block, micron, halo):
    core = block.getCoreArea()
    rows = list(block.getRows())
    site = rows[0].getSite() if rows else None
    found = find_macros(block)
    previous = None
    for name, orient, side in STACK:
        insts = found.get(name, [])
        if len(insts) != 1:
            report.check(False, f"macro {name}", f"{len(insts)} instances")
            continue
        inst = insts[0]
        box = inst.getBBox()
        report.check(inst.getOrient() == orient and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"macro {name}", f"{inst.getOrient()} {inst.getPlacementStatus()} (wanted {orient}, fixed)")
        on_grid = site is not None and (box.xMin() - core.xMin()) % site.getWidth() == 0 \
            and (box.yMin() - core.yMin()) % site.getHeight() == 0
        report.check(on_grid, f"grid {name}", f"corner at ({box.xMin() / micron:.2f}, {box.yMin() / micron:.2f})")
        facing = pin_side(inst)
        report.check(facing == side, f"pins {name}", f"signal pins on the {facing} edge (wanted {side})")
        turned = side in ("east", "west")
        if turned:
            edge = box.xMin() - core.xMin() if side == "east" else core.xMax() - box.xMax()
            report.check(edge < micron, f"column {name}", f"{edge / micron:.2f} um from the core's {'west' if side == 'east' else 'east'} edge")
        else:
            west = (box.xMin() - core.xMin()) / micron
            east = (core.xMax() - box.xMax()) / micron
            report.check(min(west, east) >= MIN_CORRIDOR, f"corridors {name}",
                         f"{west:.1f} um west, {east:.1f} um east (at least {MIN_CORRIDOR})")
            if previous is not None:
                report.check(box.yMin() >= previous.yMax(), f"stack {name}",
                             f"bottom {box.yMin() / micron:.2f} above {previous.yMax() / micron:.2f}")
            previous = box
        check_keepout(report, block, micron, name, inst, halo, rows, channels=not turned)


def pin_side(inst):
    """The edge of the placed macro nearest the mean of its signal pins."""
    box = inst.getBBox()
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        xs.append((pin.xMin() + pin.xMax()) / 2)
        ys.append((pin.yMin() + pin.yMax()) / 2)
    if not xs:
        return "none"
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distance = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
    return min(distance, key=distance.get)


def check_keepout(report, block, micron, name, macro, halo, rows, channels=True):
    box = macro.getBBox()
    x_low = box.xMin() - halo[0] * micron
    x_high = box.xMax() + halo[0] * micron
    y_low = box.yMin() - halo[1] * micron
    y_high = box.yMax() + halo[1] * micron

    def overlaps(other):
        return other.xMin() < x_high and other.xMax() > x_low and other.yMin() < y_high and other.yMax() > y_low

    cells = [inst.getName() for inst in block.getInsts()
             if inst != macro and not inst.getMaster().isBlock() and inst.isPlaced() and overlaps(inst.getBBox())]
    crossing = [row.getName() for row in rows if overlaps(row.getBBox())]
    report.check(not cells and not crossing, f"keep-out {name}",
                 f"{len(cells)} cells, {len(crossing)} rows within {halo[0]:g} x {halo[1]:g} um"
                 + (f" ({', '.join(cells[:3])})" if cells else ""))

    # The channels beside the macro carry the nets between the bands.
    if not channels:
        return
    core = block.getCoreArea()
    channels = [(core.xMin(), box.xMin()), (box.xMax(), core.xMax())]
    cells = [inst.getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()
             and any(inst.getBBox().xMin() < high and inst.getBBox().xMax() > low for low, high in channels)
             and inst.getBBox().yMin() < y_high and inst.getBBox().yMax() > y_low]
    report.check(not cells, f"channels {name}", f"{len(cells)} cells beside the macro"
                 + (f" ({', '.join(cells[:3])})" if cells else ""))


def check_pins(report, block, micron, table):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    order = read_pin_table(table)
    placed = {}
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = bterm_box(bterm)
        if box is None:
            wrong.append(f"{name} has no shape")
            continue
        placed[name] = box
        if name.startswith(SOUTH):
            if box[1] != die.yMin():
                wrong.append(f"{name} at ({box[0] / micron:.2f}, {box[1] / micron:.2f}) is off the south edge")
        elif name.startswith(NORTH):
            centre = (box[0] + box[2]) / 2
            if box[3] != die.yMax() or abs(centre - middle) > NORTH_MIDDLE * die.dx():
                wrong.append(f"{name} at ({box[0] / micron:.2f}, {box[1] / micron:.2f}) is off the middle of the north edge")
        else:
            wrong.append(f"{name} belongs to no edge")
    # South pins stand between the coefficient columns, whose edges face the die's
    columns = [inst.getBBox() for inst in block.getInsts()
               if inst.getMaster().isBlock() and inst.getOrient() not in ("R0", "MX", "MY", "R180")]
    for name, box in placed.items():
        if name.startswith(SOUTH) and any(box[0] < column.xMax() and box[2] > column.xMin() for column in columns):
            wrong.append(f"{name} at ({box[0] / micron:.2f}, {box[1] / micron:.2f}) lies under a coefficient column")
    count = len(placed) + sum(1 for text in wrong if text.endswith("no shape"))
    report.check(not wrong, "pin sides", f"{count - len(wrong)} of {count} signal pins on their edge"
                 + (f" ({'; '.join(wrong[:3])})" if wrong else ""))
    clock = placed.get("clk_core")
    if clock is None:
        report.check(False, "clock pin", "clk_core has no pin")
    else:
        centre = (clock[0] + clock[2]) / 2
        report.check(abs(centre - middle) <= 5 * micron and clock[3] == die.yMax(), "clock pin",
                     f"clk_core at x {centre / micron:.2f} um on y {clock[3] / micron:.2f}, north edge middle at {middle / micron:.2f} um")
    for edge, names in order.items():
        xs = [placed[name][0] for name in names if name in placed]
        ordered = len(xs) == len(names) and all(a < b for a, b in zip(xs, xs[1:]))
        report.check(ordered, f"pin order {edge}",
                     f"{len(xs)} of {len(names)} pins placed, {'in' if ordered else 'out of'} table order from west to east")
    layers = sorted({box[4] for box in placed.values()})
    return layers


def net_sinks(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def follow_buffers(net, limit=64):
    """Sinks of a net, seen through buffers and inverter pairs."""
    sinks = []
    todo = [net]
    while todo and limit:
        limit -= 1
        current = todo.pop()
        for iterm in net_sinks(current):
            master = iterm.getInst().getMaster().getName()
            if re.match(r"sg13g2_(buf|dlygate)", master):
                output = [i for i in iterm.getInst().getITerms() if i.isOutputSignal()][0]
                if output.getNet():
                    todo.append(output.getNet())
            else:
                sinks.append(iterm)
    return sinks


def check_scan(report, block):
    scan_cells = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"sg13g2_df", inst.getMaster().getName())]
    report.check(not plain, "scan flops", f"{len(scan_cells)} scan flops, {len(plain)} without scan")
    stitched = 0
    for chain in range(SCAN_CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        if start is None or end is None or start.getNet() is None or end.getNet() is None:
            report.check(False, f"scan chain {chain}", "scan ports missing or unconnected")
            continue
        length = 0
        reached = False
        net = start.getNet()
        seen = set()
        while net is not None and net.getId() not in seen:
            seen.add(net.getId())
            if end.getName() in feeds_ports(net):
                reached = True
                break
            entries = [iterm for iterm in follow_buffers(net) if iterm.getMTerm().getName() == "SCD"]
            if len(entries) != 1:
                break
            length += 1
            outputs = [iterm for iterm in entries[0].getInst().getITerms() if iterm.getMTerm().getName() == "Q"]
            net = outputs[0].getNet() if outputs else None
        stitched += length
        report.check(reached and length > 0, f"scan chain {chain}",
                     f"scan_in[{chain}] to scan_out[{chain}] through {length} flops" if reached
                     else f"broken after {length} flops")
    report.check(stitched == len(scan_cells), "scan coverage", f"{stitched} of {len(scan_cells)} scan flops in the chains")
    enable = block.findBTerm("scan_en")
    enabled = set()
    if enable is not None and enable.getNet() is not None:
        enabled = {iterm.getInst().getName() for iterm in follow_buffers(enable.getNet(), limit=100000)
                   if iterm.getMTerm().getName() == "SCE"}
    report.check(len(enabled) == len(scan_cells) > 0, "scan enable",
                 f"scan_en reaches {len(enabled)} of {len(scan_cells)} scan flops")


def feeds_ports(net):
    """Names of the ports driven by a net, directly or through buffers."""
    ports = [bterm.getName() for bterm in net.getBTerms()]
    todo = [net]
    while todo:
        for iterm in net_sinks(todo.pop()):
            if re.match(r"sg13g2_buf", iterm.getInst().getMaster().getName()):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet():
                        ports += [bterm.getName() for bterm in output.getNet().getBTerms()]
                        todo.append(output.getNet())
    return ports


def wire_layers(net):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            return layers
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layers.add(decoder.getLayer().getName())


def check_layers(report, block, settings, pin_layers):
    report.check((settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]) == ROUTING_LAYERS, "routing layers",
                 f"flow routes {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")
    tech = block.getDataBase().getTech()
    top = tech.findLayer(ROUTING_LAYERS[1]).getRoutingLevel()
    high = [layer for layer in pin_layers if tech.findLayer(layer).getRoutingLevel() > top]
    report.check(not high, "signal pin layers", f"{', '.join(pin_layers)}")
    wires = set()
    for net in block.getNets():
        if not net.isSpecial() and net.getWire() is not None:
            wires |= wire_layers(net)
    high = [layer for layer in wires if tech.findLayer(layer).getRoutingLevel() > top]
    report.check(not high, "signal wire layers", ", ".join(sorted(wires)) or "not routed yet")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        layers = set()
        if net is not None:
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
        report.check(layers == {SUPPLY_LAYER}, f"supply pins {name}",
                     f"on {', '.join(sorted(layers)) or 'nothing'} (wanted {SUPPLY_LAYER})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, type=Path, help="placed database")
    parser.add_argument("--config", required=True, type=Path, help="the lane's ORFS configuration")
    parser.add_argument("--work", required=True, type=Path, help="the lane's ORFS work folder")
    args = parser.parse_args()
    for path in (args.odb, args.config):
        if not path.is_file():
            print(f"FAIL  missing input {path}")
            return 1

    settings = flow_settings(args.config, args.work)
    halo = tuple(float(value) for value in settings["MACRO_PLACE_HALO"].split())
    database = odb.dbDatabase.create()
    odb.read_db(database, str(args.odb))
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        print(f"FAIL  {args.odb} holds no design")
        return 1
    micron = block.getDbUnitsPerMicron()

    report = Report()
    check_utilization(report, block, micron)
    check_macros(report, block, micron, halo)
    pin_layers = check_pins(report, block, micron, settings["LANE_PIN_TABLE"])
    check_scan(report, block)
    check_layers(report, block, settings, pin_layers)
    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
