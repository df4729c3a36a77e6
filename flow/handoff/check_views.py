#!/usr/bin/env python3

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SUPPLIES = {"VDD", "VSS"}

# Nominal voltage and temperature of each corner's Liberty
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}

# A model's arc against OpenSTA's own timing of its database. Setup and hold
# arcs agree to the last digit; clock to output is read off the load table
# at the pin's own capacitance, which the model gives to 0.1 fF.
ARC_TOLERANCE_NS = 0.002


class Failed(Exception):
    pass


def text_of(path, minimum=64):
    if not path.is_file():
        raise Failed("missing")
    if path.stat().st_size < minimum:
        raise Failed(f"{path.stat().st_size} bytes")
    return path.read_text(errors="replace")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    path = Path(path).resolve()
    for base in (ROOT, (ROOT / "build").resolve()):
        try:
            relative = path.relative_to(base)
        except ValueError:
            continue
        return str(relative if base == ROOT else Path("build") / relative)
    return str(path)


def expand(names, width):
    if not width:
        return set(names)
    high, low = (int(value) for value in width)
    step = 1 if high >= low else -1
    return {f"{name}[{bit}]" for name in names for bit in range(low, high + step, step)}


def verilog_ports(text, cell):
    match = re.search(rf"^module {re.escape(cell)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Failed(f"no module {cell}")
    ports = set()
    for declaration in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(2), re.M):
        names = [name.strip() for name in declaration.group(3).split(",")]
        width = declaration.group(1, 2) if declaration.group(1) is not None else None
        ports |= expand(names, width)
    instances = len(re.findall(r"^\s*[A-Za-z_]\w*\s+(?:\\\S+ |\S+)\s*\(\.", match.group(2), re.M))
    return ports, instances


# CHECKS BY KIND
def check_verilog(path, cell, supplies):
    ports, instances = verilog_ports(text_of(path), cell)
    if not instances:
        raise Failed(f"module {cell} has no instances")
    held = ports & SUPPLIES
    if supplies and held != SUPPLIES:
        raise Failed(f"supply ports {sorted(held)}, expected {sorted(SUPPLIES)}")
    if not supplies and held:
        raise Failed(f"supply ports {sorted(held)} in the netlist without supplies")
    return ports - SUPPLIES, f"{len(ports)} ports, {instances} instances"


def check_lef(path, cell, ports):
    text = text_of(path)
    if not re.search(rf"^MACRO {re.escape(cell)}\s*$", text, re.M):
        raise Failed(f"no MACRO {cell}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size or float(size.group(1)) <= 0 or float(size.group(2)) <= 0:
        raise Failed("no SIZE")
    pins = set(re.findall(r"^  PIN (\S+)\s*$", text, re.M))
    shapeless = [pin for pin in pins
                 if not re.search(rf"^  PIN {re.escape(pin)}\s*\n.*?^\s+RECT .*?^  END {re.escape(pin)}\s*$", text, re.S | re.M)]
    if shapeless:
        raise Failed(f"pins without shapes: {' '.join(sorted(shapeless)[:5])}")
    if pins - SUPPLIES != ports:
        raise Failed(f"pins differ from the netlist's ports: {' '.join(sorted(pins ^ (ports | SUPPLIES))[:5])}")
    if not SUPPLIES <= pins:
        raise Failed("no VDD and VSS pins")
    obstructions = re.search(r"^  OBS\s*\n(.*?)^  END\s*$", text, re.S | re.M)
    if not obstructions or "RECT" not in obstructions.group(1):
        raise Failed("no obstructions")
    layers = re.findall(r"LAYER (\S+) ;", obstructions.group(1))
    return f"{size.group(1)} x {size.group(2)} um, {len(pins)} pins, obstructions on {' '.join(layers)}"


# The lane's abstract carries the gate area behind each input and the
# diffusion area behind each output, on a named layer.
def check_abstract(path, cell, ports):
    detail = check_lef(path, cell, ports)
    text = path.read_text(errors="replace")
    counts = {"gate": 0, "diff": 0}
    missing = []
    for pin, body in re.findall(r"^  PIN (\S+)\s*\n(.*?)^  END \1\s*$", text, re.S | re.M):
        if pin in SUPPLIES:
            continue
        direction = re.search(r"^\s+DIRECTION (\w+) ;", body, re.M)
        kind = "gate" if direction and direction.group(1) == "INPUT" else "diff"
        area = re.search(rf"^\s+ANTENNA{kind.upper()}AREA ([\d.]+) LAYER \S+ ;", body, re.M)
        if not area or float(area.group(1)) <= 0:
            missing.append(pin)
        else:
            counts[kind] += 1
    if missing:
        raise Failed(f"{len(missing)} pins without a layered antenna area: {' '.join(sorted(missing)[:5])}")
    return f"{detail}, gate areas on {counts['gate']} inputs, diffusion areas on {counts['diff']} outputs"


def check_liberty(path, cell, library, corner, ports):
    text = text_of(path, 1024)
    name = re.search(r"^library \((\S+)\)", text, re.M)
    if not name or name.group(1) != library:
        raise Failed(f"library {name.group(1) if name else 'missing'}, expected {library}")
    cells = re.findall(r'^\s*cell \("?([^")]+)"?\)', text, re.M)
    if cells != [cell]:
        raise Failed(f"cells {cells}, expected {cell}")
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    expected = CORNERS[corner]
    if not voltage or not temperature or (float(voltage.group(1)), float(temperature.group(1))) != expected:
        raise Failed(f"not at the {corner} corner ({voltage.group(1) if voltage else '?'} V, "
                     f"{temperature.group(1) if temperature else '?'} C)")
    pins = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))
    if pins - SUPPLIES != ports:
        raise Failed(f"pins differ from the netlist's ports: {' '.join(sorted((pins - SUPPLIES) ^ ports)[:5])}")
    kinds = re.findall(r"timing_type\s*:\s*(\w+)", text)
    counts = {kind: kinds.count(kind) for kind in ("setup_rising", "hold_rising", "rising_edge")}
    missing = [kind for kind, count in counts.items() if not count]
    if missing:
        raise Failed(f"no {' or '.join(missing)} arcs")
    early = len(re.findall(r"timing_type\s*:\s*rising_edge;\s*min_delay_flag\s*:\s*true;", text))
    if 2 * early != counts["rising_edge"]:
        raise Failed(f"{early} early clock-to-output arcs for {counts['rising_edge'] - early} late ones")
    return (f"{len(pins)} pins, {len(kinds)} timing arcs ({counts['setup_rising']} setup, {counts['hold_rising']} hold, "
            f"{early} clock to output, early and late)")


# MODEL ARCS
def model_pins(text):
    pins = {}
    pin = group = table = None
    for line in text.splitlines():
        if match := re.match(r'\s+pin\("([^"]+)"\) \{$', line):
            pin = pins.setdefault(match.group(1), {"capacitance": None, "groups": []})
        elif re.match(r'\s+bus\("', line):
            # A bus's own attributes follow the last pin of the bus before it.
            pin = group = table = None
        elif pin is None:
            continue
        elif match := re.match(r"\s+capacitance : ([-\d.]+);", line):
            pin["capacitance"] = float(match.group(1))
        elif re.match(r"\s+timing\(\) \{$", line):
            group = {"related": None, "type": None, "early": False, "tables": {}}
            pin["groups"].append(group)
        elif group is None:
            continue
        elif match := re.match(r'\s+related_pin : "([^"]+)";', line):
            group["related"] = match.group(1)
        elif match := re.match(r"\s+timing_type : (\w+);", line):
            group["type"] = match.group(1)
        elif re.match(r"\s+min_delay_flag : true;", line):
            group["early"] = True
        elif match := re.match(r"\s+(\w+)\(\w+\) \{$", line):
            table = None
            if match.group(1) in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                table = group["tables"].setdefault(match.group(1), {"index": None, "values": None})
        elif table is not None and (match := re.match(r'\s+(index_1|values)\("([^"]+)"\);', line)):
            table["index" if match.group(1) == "index_1" else "values"] = [float(value) for value in match.group(2).split(",")]
    return pins


def at_load(table, load):
    index, values = table["index"], table["values"]
    if not index:
        return values[0]
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if load <= high or high == index[-1]:
            return first + (second - first) * (load - low) / (high - low)
    return values[0]


# The largest setup and hold arcs, the latest late clock to output and the
# earliest early one
def sample_arcs(path):
    pins = model_pins(text_of(path, 1024))
    candidates = {"setup": [], "hold": [], "max": [], "min": []}
    for name, pin in pins.items():
        for group in pin["groups"]:
            for table_name, table in group["tables"].items():
                edge = "rise" if "rise" in table_name else "fall"
                if group["type"] in ("setup_rising", "hold_rising"):
                    kind = group["type"].split("_")[0]
                    candidates[kind].append((table["values"][0], name, group["related"], edge))
                elif group["type"] == "rising_edge" and table_name.startswith("cell_"):
                    kind = "min" if group["early"] else "max"
                    value = at_load(table, pin["capacitance"])
                    candidates[kind].append((value if kind == "max" else -value, name, group["related"], edge))
    arcs = []
    for kind, found in candidates.items():
        if not found:
            raise Failed(f"no {kind} arc to compare")
        value, name, related, edge = max(found)
        arcs.append((kind, name, related, edge, -value if kind == "min" else value))
    return arcs


def run_arcs(model, odb, spef, sdc, liberty, log, threads, timeout):
    arcs = sample_arcs(model)
    environment = dict(os.environ, HANDOFF_ODB=str(odb), HANDOFF_SPEF=str(spef), HANDOFF_SDC=str(sdc),
                       HANDOFF_LIBERTY=" ".join(str(path) for path in liberty),
                       HANDOFF_ARCS=" ".join(" ".join(arc[:4]) for arc in arcs))
    script = Path(__file__).with_name("check_arcs.tcl")
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)],
                             env=environment, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failed(f"timing the arcs took over {timeout} s")
    output = run.stdout + run.stderr
    Path(log).write_text(output)
    measured = {tuple(match.group(1, 2, 3, 4)): float(match.group(5))
                for match in re.finditer(r"^ARC (\S+) (\S+) (\S+) (\S+) ([-\d.]+)$", output, re.M)}
    if run.returncode or len(measured) != len(arcs):
        failure = re.search(r"^HANDOFF FAIL: (.*)$", output, re.M)
        raise Failed(f"no timing of the arcs ({failure.group(1) if failure else 'see ' + shown(log)})")
    found = []
    largest = 0.0
    for kind, name, related, edge, value in arcs:
        reported = measured[(kind, name, related, edge)]
        if abs(reported - value) > ARC_TOLERANCE_NS:
            raise Failed(f"{kind} arc {name} {edge} is {value:.5f} ns, OpenSTA gives {reported:.5f} ns (log {shown(log)})")
        largest = max(largest, abs(reported - value))
        found.append(f"{kind} {name} {edge} {value:.4f}")
    return f"arcs {', '.join(found)} ns, at most {largest * 1000:.2f} ps from OpenSTA's timing"


def signoff_odb(spef, odb):
    report = spef.parent.parent / "report.json"
    if not report.is_file():
        raise Failed(f"no sign-off report {shown(report)} beside the extraction")
    inputs = json.loads(report.read_text()).get("inputs", {})
    digest = sha256(odb)
    for name, value in inputs.items():
        if name.endswith(".odb") and value == digest:
            return name
    raise Failed(f"{shown(report)} lists no database equal to {shown(odb)}: the extraction is of another layout")


def check_spef(path, cell, source, odb):
    if not path.is_file():
        raise Failed("missing")
    with open(path, errors="replace") as stream:
        head = stream.read(4096)
    design = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
    if not design or design.group(1) != cell:
        raise Failed(f"design {design.group(1) if design else 'missing'}, expected {cell}")
    nets = 0
    with open(path, errors="replace") as stream:
        for line in stream:
            nets += line.startswith("*D_NET")
    if not nets:
        raise Failed("no *D_NET")
    if sha256(path) != sha256(source):
        raise Failed(f"differs from {shown(source)}")
    return f"{nets} nets, extracted from {signoff_odb(source, odb)}"


def check_sdc(path, cell):
    text = text_of(path)
    if not text.startswith("set_units "):
        raise Failed("no set_units line")
    if not re.search(rf"^current_design {re.escape(cell)}\s*$", text, re.M):
        raise Failed(f"no current_design {cell}")
    clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
    if not clocks:
        raise Failed("no clocks")
    if "set_driving_cell" not in text:
        raise Failed("no driving cells")
    delays = len(re.findall(r"^set_(?:input|output)_delay ", text, re.M))
    return f"clocks {' '.join(clocks)}, {delays} port delays"


def check_pins(path, ports):
    if not path.is_file():
        raise Failed("missing")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows or set(rows[0]) != {"order", "pin", "side", "position_um", "layer", "slot"}:
        raise Failed("empty or with the wrong columns")
    spectral = {port for port in ports if port.startswith("spec_")}
    listed = {row["pin"] for row in rows}
    if listed != spectral:
        raise Failed(f"lists {len(listed)} pins, the netlist has {len(spectral)} spectral ports")
    slots = {row["slot"] for row in rows}
    if not slots <= {"0", "1", "2", "3", "control"}:
        raise Failed(f"slots {sorted(slots)}")
    return f"{len(rows)} pins, slots {' '.join(sorted(slots))}"


def check_gds(path, cell):
    sys.dont_write_bytecode = True
    sys.path.insert(0, str(Path(__file__).parent))
    import merge_gds
    if not path.is_file():
        raise Failed("missing")
    layout = merge_gds.load(path)
    top = merge_gds.only_top(layout, cell, path)
    shapes = merge_gds.shape_count(layout, top)
    empty = merge_gds.empty_cells(layout, top, "sbs_lane")
    if not shapes:
        raise Failed(f"{cell} holds no shapes")
    if empty:
        raise Failed(f"empty cells {' '.join(empty[:5])}")
    return f"{shapes} shapes in {len(top.called_cells()) + 1} cells"


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, capture_output=True, text=True)
    if head.returncode or status.returncode:
        raise Failed(f"git: {head.stderr.strip() or status.stderr.strip()}")
    return head.stdout.strip() + (" dirty" if status.stdout.strip() else "")


# Every view is checked, and all misses are printed before the run fails.
def check(arguments):
    failures = 0
    rows = []
    ports = {}
    digests = {}
    # Netlists first, since the other views are compared with their ports
    views = sorted(arguments.view, key=lambda view: {"verilog": 0, "pgverilog": 1}.get(view[0], 2))

    # Each model's arcs are timed on its own database, some sessions at a time.
    references = {Path(spec[0]): spec[1:] for spec in arguments.arcs}
    logs = arguments.manifest.parent / "logs"

    def time_model(path, source):
        if path not in references:
            raise Failed("no constraints and libraries given to time its arcs with")
        odb, spef = source.split("+")[:2]
        sdc, *liberty = references[path]
        return run_arcs(path, odb, spef, sdc, liberty, logs / f"{path.stem}_arcs.log", arguments.threads, arguments.timeout)

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        timings = {Path(path): pool.submit(time_model, Path(path), source)
                   for kind, path, cell, source in views if kind == "lib"}
    for kind, path, cell, source in views:
        path = Path(path)
        try:
            if kind in ("verilog", "pgverilog"):
                found, detail = check_verilog(path, cell, kind == "pgverilog")
                if kind == "verilog":
                    ports[cell] = found
                elif cell in ports and ports[cell] != found:
                    raise Failed("ports differ from the netlist without supplies")
            elif cell not in ports:
                raise Failed(f"no netlist of {cell} to compare with")
            elif kind == "lef":
                detail = check_lef(path, cell, ports[cell])
            elif kind == "abstract":
                detail = check_abstract(path, cell, ports[cell])
            elif kind == "lib":
                library, corner = re.fullmatch(r"(.+_(slow|typ|fast))\.lib", path.name).groups()
                detail = check_liberty(path, cell, library, corner, ports[cell])
                detail += "; " + timings[path].result()
            elif kind == "spef":
                extraction, odb = source.split("+")
                detail = check_spef(path, cell, Path(extraction), Path(odb))
            elif kind == "sdc":
                detail = check_sdc(path, cell)
            elif kind == "pins":
                detail = check_pins(path, ports[cell])
            elif kind == "gds":
                detail = check_gds(path, cell)
            else:
                raise Failed(f"unknown kind {kind}")
        except Failed as error:
            print(f"FAIL  {shown(path)}: {error}")
            failures += 1
            continue
        print(f"PASS  {shown(path)}: {detail}")
        origin = Path(source.split("+")[0])
        if origin not in digests:
            digests[origin] = sha256(origin)
        sources = " + ".join(shown(part) for part in source.split("+"))
        rows.append([os.path.relpath(path, arguments.manifest.parent), path.stat().st_size, sha256(path), sources,
                     digests[origin]])

    try:
        revision = commit()
    except Failed as error:
        print(f"FAIL  commit: {error}")
        return 1
    if failures:
        print(f"HANDOFF FAIL: {failures} of {len(views)} views missing or incomplete")
        arguments.manifest.unlink(missing_ok=True)
        return 1
    with open(arguments.manifest, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "bytes", "sha256", "source", "source_sha256", "commit"])
        for row in sorted(rows):
            writer.writerow(row + [revision])
    print(f"HANDOFF PASS: {len(views)} views at {revision}, listed in {shown(arguments.manifest)}")
    return 0


# A written SDC must read back on the hand-off netlist without a message
# and write out again unchanged.
def read_back(arguments):
    again = Path(str(arguments.log) + ".sdc")
    environment = dict(os.environ, HANDOFF_LIBERTY=" ".join(arguments.liberty), HANDOFF_NETLIST=arguments.netlist,
                       HANDOFF_CELL=arguments.cell, HANDOFF_SDC=arguments.sdc, HANDOFF_SDC_AGAIN=str(again))
    script = Path(__file__).with_name("read_back.tcl")
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], env=environment,
                             capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"HANDOFF FAIL: reading {arguments.sdc} back took over {arguments.timeout} s")
        return 1
    output = run.stdout + run.stderr
    arguments.log.write_text(output)
    messages = [line for line in output.splitlines() if re.match(r"\s*\[?(warning|error)", line, re.I)]
    if run.returncode or messages:
        print("\n".join(messages[:10]) or output[-2000:])
        print(f"HANDOFF FAIL: {arguments.sdc} does not read back cleanly (log {shown(arguments.log)})")
        return 1
    written = Path(arguments.sdc).read_text().split("\n", 1)[1]
    if not again.is_file() or again.read_text() != written:
        print(f"HANDOFF FAIL: {arguments.sdc} reads back as something else ({shown(again)})")
        return 1
    again.unlink()
    print(f"HANDOFF {arguments.sdc} reads back on {arguments.netlist} unchanged")
    return 0


# The arcs of one model, outside the hand-off
def arcs(arguments):
    try:
        detail = run_arcs(arguments.model, arguments.odb, arguments.spef, arguments.sdc, arguments.liberty,
                          arguments.log, arguments.threads, arguments.timeout)
    except Failed as error:
        print(f"FAIL  {shown(arguments.model)}: {error}")
        return 1
    print(f"PASS  {shown(arguments.model)}: {detail}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--view", nargs=4, action="append", default=[], metavar=("KIND", "PATH", "CELL", "SOURCE"))
    checking.add_argument("--arcs", nargs="+", action="append", default=[], metavar="MODEL SDC LIBERTY",
                          help="a model, its mode's SDC and its corner's libraries")
    checking.add_argument("--manifest", type=Path, required=True)
    checking.add_argument("--jobs", type=int, default=2)
    checking.add_argument("--threads", type=int, default=1)
    checking.add_argument("--timeout", type=int, default=1800)
    timing = commands.add_parser("arcs")
    timing.add_argument("--model", type=Path, required=True)
    timing.add_argument("--odb", required=True)
    timing.add_argument("--spef", required=True)
    timing.add_argument("--sdc", required=True)
    timing.add_argument("--liberty", nargs="+", required=True)
    timing.add_argument("--log", type=Path, required=True)
    timing.add_argument("--threads", type=int, default=1)
    timing.add_argument("--timeout", type=int, default=1800)
    reading = commands.add_parser("read-back")
    reading.add_argument("--sdc", required=True)
    reading.add_argument("--netlist", required=True)
    reading.add_argument("--cell", required=True)
    reading.add_argument("--liberty", nargs="+", required=True)
    reading.add_argument("--log", type=Path, required=True)
    reading.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    return {"check": check, "arcs": arcs, "read-back": read_back}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
