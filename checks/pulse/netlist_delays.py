import re
from pathlib import Path


class DelayError(Exception):
    pass


# CELL MODELS
# Each kit model gets one specify path for each input and output, whose rise
# and fall delay come from parameters named after them (D_A_Y_R, D_A_Y_F),
# with the kit's own value as the default. The kit gives up to twelve paths
# for one pair, by edge and condition, which an SDF arc without COND sets
# alike, and Icarus evaluates every one of them at each change of the input,
# so the copy keeps one. The timing checks go too, since Icarus does not run
# them and only copies their delayed signals.
PATH = re.compile(r"^\s*(?:if\s*\(.*\)\s*|ifnone\s*)?\(\s*(?:(?:posedge|negedge)\s+)?(\w+)\s*([*=]>)\s*\(?\s*(\w+)"
                  r"(?:\s*:[^)]*\))?\s*\)\s*=\s*\(([^)]*)\)\s*;\s*$")
CHECK = re.compile(r"^\s*\$(setuphold|recrem|width|setup|hold|recovery|removal|period)\b\s*\((.*)\)\s*;\s*$")


def parameter_names(source, sink):
    return "D_%s_%s_R" % (source, sink), "D_%s_%s_F" % (source, sink)


def check_signal(expression):
    return re.sub(r"^\s*(?:posedge|negedge)\s+", "", expression.split("&&&")[0]).strip()


def parameterize_models(text):
    paths = {}
    inputs = {}
    out = []
    for block in re.split(r"(?m)^(?=\s*module\s)", text):
        module = re.match(r"\s*module\s+(\w+)", block)
        if not module:
            out.append(block)
            continue
        name = module.group(1)
        inputs[name] = set(re.findall(r"\b\w+\b", " ".join(
            re.sub(r"\[[^\]]*\]", "", declaration) for declaration in re.findall(r"(?m)^\s*input\s+([^;]*);", block))))
        specify = re.search(r"(?ms)^\s*specify\b(.*?)^\s*endspecify\b", block)
        if not specify:
            out.append(block)
            continue

        # PATHS AND CHECKS
        found = {}
        delayed = {}
        pending = ""
        for line in specify.group(1).splitlines():
            line = pending + line
            pending = ""
            if not line.strip() or line.strip().startswith("//"):
                continue
            if re.fullmatch(r"\s*(if\s*\(.*\)|ifnone)\s*", line):
                pending = line + " "
                continue
            path = PATH.match(line)
            check = CHECK.match(line)
            if path:
                source, arrow, sink, values = path.groups()
                delays = [value.strip() for value in values.split(",")]
                if len(delays) == 1:
                    delays *= 2
                if len(delays) != 2:
                    raise DelayError("path %s to %s in %s has %d delays" % (source, sink, name, len(delays)))
                found.setdefault((source, sink), (arrow, delays))
            elif check:
                fields = [field.strip() for field in check.group(2).split(",")]
                if check.group(1) in ("setuphold", "recrem") and len(fields) >= 9:
                    for expression, copy in ((fields[0], fields[7]), (fields[1], fields[8])):
                        if copy:
                            delayed[copy] = check_signal(expression)
            else:
                raise DelayError("line not understood in the specify block of %s: %s" % (name, line.strip()))

        # COPY
        lines = ["\tparameter real %s = %s, %s = %s;\n" % (parameter_names(*key)[0], value[1][0], parameter_names(*key)[1],
                                                          value[1][1]) for key, value in sorted(found.items())]
        lines.append("\tspecify\n")
        lines += ["\t\t(%s %s %s) = (%s, %s);\n" % ((key[0], value[0], key[1]) + parameter_names(*key))
                  for key, value in sorted(found.items())]
        lines.append("\tendspecify")
        body = block[:specify.start()] + "\n" + "".join(lines) + block[specify.end():]
        if delayed:
            body = re.sub(r"(?m)^\s*wire\s+(\[[^\]]*\]\s*)?([\w\s,]*);\s*\n",
                          lambda match: "" if all(item.strip() in delayed for item in match.group(2).split(","))
                          else match.group(0), body)
            body = re.sub(r"\b(%s)\b" % "|".join(sorted(delayed)), lambda match: delayed[match.group(1)], body)
            if any(re.search(r"\b%s\b" % copy, body) for copy in delayed):
                raise DelayError("delayed signals of %s are left" % name)
        if found:
            paths[name] = set(found)
        out.append(body)
    return "".join(out), paths, inputs


# NETLIST

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+|[(){},.;]")


# Nets keep their spelling from the netlist (\\name for an escaped name), since
# an escaped \\count[1] and the bit count[1] are different nets. Instances are
# looked up by their plain name, as the SDF gives it.
def canonical(token):
    return token[1:] if token.startswith("\\") else token


def spelled(token):
    return token + " " if token.startswith("\\") else token


class Instance:
    def __init__(self, celltype, name, pins, start, end):
        self.celltype = celltype
        self.name = name  # as written
        self.pins = pins  # {pin: [net, ...]} with the MSB first, as written
        self.start = start
        self.end = end


def parse_instances(text):
    instances = {}
    head = re.compile(r"^ *([A-Za-z_]\w*) +(\\\S+|[A-Za-z_][\w$]*) *\(", re.M)
    for match in head.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        end = text.index(";\n", match.end())
        tokens = TOKEN.findall(text[match.end():end])
        pins = {}
        index = 0
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise DelayError("cannot read the pins of %s near '%s'" % (match.group(2), " ".join(tokens[index:index + 4])))
            pin = tokens[index + 1]
            index += 3
            nets = []
            while tokens[index] != ")":
                if tokens[index] not in "{},":
                    nets.append(tokens[index])
                index += 1
            pins[pin] = nets
            index += 1
        name = canonical(match.group(2))
        if name in instances:
            raise DelayError("instance %s appears twice" % name)
        instances[name] = Instance(match.group(1), match.group(2), pins, match.start(), end + 2)
    return instances


# SDF

VALUE = re.compile(r"\(\s*(-?[\d.]+)?(?::(-?[\d.]+)?:(-?[\d.]+)?)?\s*\)")


def later(match):
    value = match.group(3) or match.group(1)
    return None if value is None else float(value)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def pin_reference(name):
    name = plain(name)
    if "/" not in name:
        return None, name, None
    instance, pin = name.rsplit("/", 1)
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    return (instance, bit.group(1), int(bit.group(2))) if bit else (instance, pin, None)


def read_sdf(path, stats):
    arcs = {}
    interconnects = []
    cell = None
    skip = False
    in_check = False
    for line in Path(path).read_text().splitlines():
        body = line.strip()
        if body.startswith("(CELLTYPE"):
            celltype = re.search(r'"([^"]+)"', body).group(1)
        elif body.startswith("(INSTANCE"):
            cell = plain(re.match(r"\(INSTANCE\s*(\S*)\)", body).group(1))
            if cell:
                arcs.setdefault(cell, {"celltype": celltype, "arcs": {}})
        elif in_check:
            if body == ")":
                in_check = False
        elif body.startswith("(TIMINGCHECK"):
            in_check = True
            stats["timing check blocks"] = stats.get("timing check blocks", 0) + 1
        elif body.startswith("(COND"):
            skip = True
            stats["conditional arcs"] = stats.get("conditional arcs", 0) + 1
        elif body.startswith("(IOPATH"):
            if skip:
                skip = False
                continue
            match = re.match(r"\(IOPATH\s+(\((?:posedge|negedge)\s+\S+\)|\S+)\s+(\S+)\s+(.*)\)$", body)
            source = re.sub(r"^\((?:posedge|negedge)\s+(\S+)\)$", r"\1", match.group(1))
            values = [later(value) for value in VALUE.finditer(match.group(3))]
            if len(values) == 1:
                values *= 2
            sink = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", match.group(2))
            key = (source, sink.group(1))
            merged = arcs[cell]["arcs"].setdefault(key, [[], []])
            for side, value in zip(merged, values[:2]):
                if value is not None:
                    side.append(value)
        elif body.startswith("(INTERCONNECT"):
            ends = body.split()[1:3]
            values = [later(value) for value in VALUE.finditer(body)]
            if len(values) == 1:
                values *= 2
            interconnects.append((plain(ends[0]), plain(ends[1]), values[0], values[1]))
    return arcs, interconnects


# TIMED NETLISTS
# The lane's SDF is written into a copy of its netlist: each cell's arcs as
# parameters of its instance, and each wire delay as a delayed copy of the net
# at the pin it reaches. One module then carries the delays of all four lanes
# and compiles in about a minute. $sdf_annotate on the flat lane was still
# annotating after 23 minutes, since Icarus looks up every SDF name among all
# 38,000 cells of the lane.
def cell_parameters(instances, arcs, paths, stats):
    parameters = {}
    shared = {}
    for name, cell in arcs.items():
        if name not in instances:
            if cell["arcs"]:
                raise DelayError("SDF instance %s (%s) has delays but is not in the netlist" % (name, cell["celltype"]))
            stats["absent %s" % cell["celltype"]] = stats.get("absent %s" % cell["celltype"], 0) + 1
            continue
        instance = instances[name]
        if cell["celltype"] != instance.celltype:
            raise DelayError("SDF gives %s as %s, the netlist as %s" % (name, cell["celltype"], instance.celltype))
        model = paths.get(instance.celltype)
        settings = []

        # The part every arc into an output shares, rise and fall apart. A
        # bus output (the SRAM's DOUT) gives all of its delay to its pins,
        # since Icarus runs a path into a bus with the delay of bit 0 only and
        # reports it at every change.
        common = {}
        for (source, sink), arc in cell["arcs"].items():
            bus = len(arc[0]) > 1 or len(arc[1]) > 1
            for side in (0, 1):
                if arc[side]:
                    value = max(arc[side])
                    held = common.setdefault(sink, [None, None])
                    held[side] = value if held[side] is None else (max if bus else min)(held[side], value)
        for (source, sink), (rises, falls) in sorted(cell["arcs"].items()):
            if model is None or (source, sink) not in model:
                raise DelayError("no path %s to %s in the model of %s (%s)" % (source, sink, instance.celltype, name))
            bus = len(rises) > 1 or len(falls) > 1
            for side, values, part in zip(parameter_names(source, sink), (rises, falls), common[sink]):
                if values:
                    settings.append(".%s(%.4f)" % (side, 0.0 if bus else max(values) - part))
            if bus:
                stats["bus arcs merged"] = stats.get("bus arcs merged", 0) + 1
                stats["bus arc spread_ns"] = max(stats.get("bus arc spread_ns", 0.0), max(rises) - min(rises),
                                                 max(falls) - min(falls))
            stats["cell arcs kept"] = stats.get("cell arcs kept", 0) + 1
        if model is not None:
            stats["model paths without an arc"] = stats.get("model paths without an arc", 0) + len(model - set(cell["arcs"]))
        parameters[name] = settings
        shared[name] = {sink: tuple(value or 0.0 for value in values) for sink, values in common.items()}
    missing = {}
    for name, instance in instances.items():
        if name not in parameters and instance.celltype not in ("sg13g2_tiehi", "sg13g2_tielo"):
            missing[instance.celltype] = missing.get(instance.celltype, 0) + 1
    if missing:
        raise DelayError("netlist cells without SDF delays: %s" % ", ".join("%s %d" % item for item in sorted(missing.items())))
    return parameters, shared


ASSIGN = re.compile(r"(?m)^ *assign +(\S+) *= *(\\\S+ |\S+) *;\n")


# With shared delays, each cell's arcs keep only the part above the cell's
# shortest arc into that output (rise and fall apart), and the shortest arc
# is added to the wire delay at every pin the cell drives. Icarus runs
# specify paths as transport delays, where the standard rejects a pulse
# shorter than the path delay. The delay of an assignment is inertial, so a
# glitch shorter than the driver's own delay stops at the next pin, as it
# would in the cell.
def write_timed_netlist(text, instances, interconnects, parameters, target, stats, shared=None, inputs=None):
    shared = shared or {}
    assigns = {port: source.strip() for port, source in ASSIGN.findall(text)}
    if len(assigns) != len(re.findall(r"(?m)^ *assign\b", text)):
        raise DelayError("the netlist has assignments other than one net to another")

    # WIRE DELAYS
    delayed = {}
    port_delays = {}
    for driver, sink, rise, fall in interconnects:
        instance, pin, bit = pin_reference(sink)
        if instance is None:
            port_delays[sink] = (driver, rise, fall)
            continue
        if instance not in instances:
            stats["interconnects to absent cells"] = stats.get("interconnects to absent cells", 0) + 1
            stats["interconnects to absent cells max_ns"] = max(stats.get("interconnects to absent cells max_ns", 0.0),
                                                                rise or 0.0, fall or 0.0)
            continue
        nets = instances[instance].pins.get(pin)
        if nets is None or (bit is None and len(nets) != 1) or (bit is not None and bit >= len(nets)):
            raise DelayError("SDF wire to %s, which the netlist does not have" % sink)
        position = 0 if bit is None else len(nets) - 1 - bit
        delayed[(instance, pin, position)] = (driver, rise or 0.0, fall or 0.0)

    # The driver's own net must be the one the pin sits on, else the SDF is
    # not of this netlist.
    def driver_net(driver):
        source, pin, bit = pin_reference(driver)
        if source is None:
            return driver
        nets = instances[source].pins[pin]
        return nets[0 if bit is None else len(nets) - 1 - bit]

    if re.search(r"pulse_wire_\d+", text):
        raise DelayError("the netlist already has names like pulse_wire_N")
    wires = []
    declarations = []
    renamed = {}

    # Wires to output ports: a port driven by a cell gets a new net for its
    # driver, and every pin on that net takes the driver's side.
    def own(driver):
        source, pin, _ = pin_reference(driver)
        return shared.get(source, {}).get(pin, (0.0, 0.0))

    for port, (driver, rise, fall) in sorted(port_delays.items()):
        net = driver_net(driver)
        rise, fall = (rise or 0.0) + own(driver)[0], (fall or 0.0) + own(driver)[1]
        if port in assigns:
            if assigns[port] != net:
                raise DelayError("SDF wire from %s to port %s, which the netlist assigns from %s"
                                 % (driver, port, canonical(assigns[port])))
            declarations.append("assign #(%.4f, %.4f) %s = %s;" % (rise, fall, spelled(port), spelled(net)))
            del assigns[port]
        elif net == port:
            wires.append("pulse_wire_%d" % len(wires))
            renamed[port] = wires[-1]
            declarations.append("assign #(%.4f, %.4f) %s = %s;" % (rise, fall, spelled(port), wires[-1]))
        else:
            raise DelayError("SDF wire from %s to port %s, which is not on its net" % (driver, port))
        stats["interconnects kept"] = stats.get("interconnects kept", 0) + 1
    for port, source in assigns.items():
        declarations.append("assign %s = %s;" % (spelled(port), spelled(source)))

    # Wires to cell pins
    drivers = {}
    if shared:
        for name, instance in instances.items():
            for pin, nets in instance.pins.items():
                if pin not in inputs[instance.celltype]:
                    drivers.update((net, (name, pin)) for net in nets)
    for name, instance in instances.items():
        for pin, nets in instance.pins.items():
            for position, net in enumerate(nets):
                key = (name, pin, position)
                if key in delayed:
                    driver, rise, fall = delayed[key]
                    if driver_net(driver) != net:
                        raise DelayError("SDF wire from %s to %s/%s, which sits on %s" % (driver, name, pin, canonical(net)))
                    rise, fall = rise + own(driver)[0], fall + own(driver)[1]
                    stats["interconnects kept"] = stats.get("interconnects kept", 0) + 1
                elif shared and pin in inputs[instance.celltype] and net in drivers:
                    rise, fall = shared.get(drivers[net][0], {}).get(drivers[net][1], (0.0, 0.0))
                    stats["driven pins without an SDF wire"] = stats.get("driven pins without an SDF wire", 0) + 1
                else:
                    if net in renamed:
                        nets[position] = renamed[net]
                    continue
                wires.append("pulse_wire_%d" % len(wires))
                declarations.append("assign #(%.4f, %.4f) %s = %s;" % (rise, fall, wires[-1], spelled(renamed.get(net, net))))
                nets[position] = wires[-1]

    # WRITE
    out = ["`timescale 1ns / 1ps\n"]
    ordered = sorted(instances.items(), key=lambda item: item[1].start)
    out.append(ASSIGN.sub("", text[:ordered[0][1].start]))
    out.append("".join(" wire %s;\n" % wire for wire in wires))
    position = ordered[0][1].start
    for name, instance in ordered:
        if text[position:instance.start].strip():
            raise DelayError("text between instances: %s" % text[position:instance.start].strip()[:80])
        settings = parameters.get(name)
        connections = []
        for pin, nets in instance.pins.items():
            if len(nets) == 1:
                connections.append(".%s(%s)" % (pin, spelled(nets[0])))
            else:
                connections.append(".%s({%s})" % (pin, ", ".join(spelled(net) for net in nets)))
        out.append(" %s %s%s (%s);\n" % (instance.celltype, "#(%s) " % ", ".join(settings) if settings else "",
                                          spelled(instance.name), ",\n    ".join(connections)))
        position = instance.end
    tail = text[position:text.rindex("endmodule")]
    out.append(ASSIGN.sub("", tail))
    out.append("".join(" %s\n" % line for line in declarations))
    out.append("endmodule\n")
    Path(target).write_text("".join(out))


def write_timed_lane(netlist, sdf, target, paths, inputs, stats):
    text = Path(netlist).read_text()
    instances = parse_instances(text)
    arcs, interconnects = read_sdf(sdf, stats)
    parameters, shared = cell_parameters(instances, arcs, paths, stats)
    write_timed_netlist(text, instances, interconnects, parameters, target, stats, shared, inputs)
    return instances
