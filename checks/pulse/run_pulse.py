import argparse
import copy
import os
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from netlist_delays import DelayError, parameterize_models, parse_instances, write_timed_lane, write_timed_netlist

HERE = Path(__file__).resolve().parent
BENCH_FILES = ("pulse_monitor.sv", "pulse_bench.sv")
LANE_PLACEHOLDER = "sbs_lane_timed"
LANE_WRAPPERS = {"netlist": ("sbs_lane_gates", "lane_netlist.sv"), "rtl": ("sbs_lane_shell", "lane_shell.sv")}
LANE_SLOTS = 4
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")
ARRIVAL_TOLERANCE_NS = 0.010

CORNERS = {
    "slow": {"cells": "slow_1p08V_125C", "sram": "slow_1p08V_125C", "spef": "slow_1p08V_125C"},
    "fast": {"cells": "fast_1p32V_m40C", "sram": "fast_1p32V_m55C", "spef": "fast_1p32V_m40C"},
}
FORMS = ("sdf", "rtl")


def describe(form, slots, corner):
    if form == "rtl":
        return "lanes as RTL behind their timing views (not the check of record)"
    others = [slot for slot in range(LANE_SLOTS) if slot not in slots]
    text = "%s as routed netlist%s with SDF at the %s corner" % (
        ", ".join("u_lane%d" % slot for slot in slots), "s" if len(slots) > 1 else "", corner)
    if others:
        text += ", %s as RTL behind the lane's timing view" % ", ".join("u_lane%d" % slot for slot in others)
    return text


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None, env=None, usage=None):
    start = time.time()
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, env=env)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        _, status, resources = os.wait4(process.pid, 0)
        expired = not timer.is_alive()
        timer.cancel()
    process.returncode = os.waitstatus_to_exitcode(status)
    if usage is not None:
        usage[Path(log).stem] = resources.ru_maxrss / 1024.0
    if expired:
        raise CheckError("%s timed out after %d s (%s)" % (command[0], timeout, log))
    if process.returncode != 0:
        raise CheckError("%s exited with %d (%s)" % (command[0], process.returncode, log))
    return time.time() - start


def need(path):
    if not Path(path).is_file():
        raise CheckError("missing input %s" % path)
    return str(path)


# NETLIST

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def netlist_instances(text):
    found = {}
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
            found[match.group(2).lstrip("\\")] = match.group(1)
    return found


def prepare_netlist(source, target):
    text = Path(source).read_text()
    text, lanes = re.subn(r"^(\s*)sbs_lane(\s+u_lane\d\s*\()", r"\g<1>%s\2" % LANE_PLACEHOLDER, text, flags=re.M)
    if lanes != LANE_SLOTS:
        raise CheckError("expected four sbs_lane instances u_lane0..3 in %s, found %d" % (source, lanes))
    Path(target).write_text(text)
    return netlist_instances(text)


# Each lane slot gets the wrapper of its form: the routed netlist or the RTL.
def assign_lane_forms(source, target, slots):
    def wrapper(match):
        form = "netlist" if int(match.group(3)) in slots else "rtl"
        return match.group(1) + LANE_WRAPPERS[form][0] + match.group(2)
    text, lanes = re.subn(r"^(\s*)%s(\s+u_lane(\d)\s*\()" % LANE_PLACEHOLDER, wrapper, Path(source).read_text(), flags=re.M)
    if lanes != LANE_SLOTS:
        raise CheckError("expected four lane instances in %s, found %d" % (source, lanes))
    Path(target).write_text(text)


# The kit's models state 10 ps precision, which would round every SDF delay
# by up to 5 ps against a margin of 36 ps. The SRAM model states none and
# takes 1 ps here as well.
def prepare_models(cells, cells_target, sram, sram_target):
    text, count = re.subn(r"`timescale\s+1ns\s*/\s*10ps", "`timescale 1ns/1ps", Path(cells).read_text())
    if count == 0:
        raise CheckError("no timescale found in %s" % cells)
    try:
        text, paths, inputs = parameterize_models(text)
        sram_text, sram_paths, sram_inputs = parameterize_models(Path(sram).read_text())
    except DelayError as error:
        raise CheckError("cell models: %s" % error)
    Path(cells_target).write_text(text)
    Path(sram_target).write_text("`timescale 1ns/1ps\n" + sram_text)
    paths.update(sram_paths)
    inputs.update(sram_inputs)
    return paths, inputs


# SDF

TRIPLE = re.compile(r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)")
VALUE = re.compile(r"\((-?[\d.]+)(?::(-?[\d.]+):(-?[\d.]+))?\)")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_cells(lines):
    header = []
    cells = []
    depth = 0
    current = None
    for line in lines:
        stripped = re.sub(r"\\.", "", line)
        if current is None and line.startswith(" (CELL"):
            current = []
        if current is None:
            if cells and line.strip() not in (")", ""):
                raise CheckError("SDF has text after its cells: %s" % line.strip())
            if not cells:
                header.append(line)
        else:
            current.append(line)
            depth += stripped.count("(") - stripped.count(")")
            if depth == 0:
                cells.append(current)
                current = None
    if current is not None:
        raise CheckError("SDF ends inside a CELL")
    return header, cells


def later_values(text):
    return [float(match.group(3) or match.group(1)) for match in VALUE.finditer(text)]


def largest(text):
    return max(later_values(text), default=0.0)


# Icarus reads only the typical value of a triple, stops at a COND it cannot
# parse, and finds no bit of a bus port, so the simulated copy keeps the later
# delay of each arc and leaves out what Icarus cannot place. Wires to a bit of
# a bus port are returned, to be written into the netlist instead. Every
# left-out entry is counted in the report.
def filter_sdf(source, target, instances, stats, bus_wires):
    header, cells = split_cells(Path(source).read_text().splitlines())
    if not header or not header[0].startswith("(DELAYFILE"):
        raise CheckError("%s is no SDF" % source)
    lane_delays = []
    kept_instances = set()
    out = [re.sub(r"(-?[\d.]+)::(-?[\d.]+)", r"\2", line) for line in header]
    for cell in cells:
        celltype = re.search(r'\(CELLTYPE "([^"]+)"\)', "\n".join(cell[:3])).group(1)
        instance = re.search(r"\(INSTANCE\s*(\S*)\)", "\n".join(cell[:4])).group(1)
        name = plain(instance)
        if celltype == "sbs_lane":
            lane_delays += [value for line in cell if "(IOPATH" in line for value in later_values(line)]
            stats["lane cells"] = stats.get("lane cells", 0) + 1
            continue
        if instance and name not in instances:
            if any("(IOPATH" in line for line in cell):
                raise CheckError("SDF instance %s (%s) has delays but is not in the netlist" % (name, celltype))
            stats["absent %s" % celltype] = stats.get("absent %s" % celltype, 0) + 1
            continue
        kept_instances.add(name)
        skip = 0
        in_check = False
        for line in cell:
            body = line.strip()
            if in_check:
                if body == ")":
                    in_check = False
                continue
            if body.startswith("(TIMINGCHECK"):
                in_check = True
                stats["timing check blocks"] = stats.get("timing check blocks", 0) + 1
                continue
            if skip:
                skip -= 1
                continue
            if body.startswith("(COND"):
                skip = 1
                stats["conditional arcs"] = stats.get("conditional arcs", 0) + 1
                continue
            if body.startswith("(INTERCONNECT"):
                ends = body.split()[1:3]
                owners = [plain(end).rsplit("/", 1)[0] if "/" in plain(end) else "" for end in ends]
                reason = None
                buses = ["[" in re.sub(r"\\.", "", end) for end in ends]
                if any(owner and owner not in instances for owner in owners):
                    reason = "interconnects to absent cells"
                elif any(bus and instances.get(owner) == LANE_PLACEHOLDER for bus, owner in zip(buses, owners)):
                    reason = "interconnects at lane pins"
                elif any(buses):
                    reason = "interconnects at bus ports"
                if reason in ("interconnects at lane pins", "interconnects at bus ports"):
                    delays = [float(match.group(3) or match.group(1)) for match in VALUE.finditer(body)]
                    bus_wires.append((plain(ends[0]), plain(ends[1]), delays[0], delays[-1]))
                    reason = reason.replace("interconnects", "bus wires")
                if reason:
                    stats[reason] = stats.get(reason, 0) + 1
                    stats[reason + " max_ns"] = max(stats.get(reason + " max_ns", 0.0), largest(body))
                    continue
                stats["interconnects kept"] = stats.get("interconnects kept", 0) + 1
            if body.startswith("(IOPATH"):
                stats["cell arcs kept"] = stats.get("cell arcs kept", 0) + 1
            out.append(TRIPLE.sub(lambda match: "(%s)" % match.group(3), line))
    out.append(")")
    text = "\n".join(out) + "\n"
    bare = re.sub(r"\\.", "", text)
    if bare.count("(") != bare.count(")"):
        raise CheckError("filtered SDF has unbalanced parentheses")
    Path(target).write_text(text)

    missing = {}
    for name, celltype in instances.items():
        if name not in kept_instances and celltype not in TIE_CELLS and celltype != LANE_PLACEHOLDER:
            missing[celltype] = missing.get(celltype, 0) + 1
    if missing:
        raise CheckError("netlist cells without SDF delays: %s" % ", ".join("%s %d" % item for item in sorted(missing.items())))
    for needed in ("u_clock_select/u_core_test_mux/u_cell", "u_clock_select/u_clock_or/u_cell",
                   "u_clock_select/u_wide_gate/u_cell", "u_clock_select/u_narrow_gate/u_cell",
                   "u_clock_select/u_wide_port_buffer/u_cell", "u_clock_select/u_narrow_port_buffer/u_cell"):
        if needed not in kept_instances:
            raise CheckError("the SDF gives no delays for %s" % needed)
    if len(lane_delays) == 0:
        raise CheckError("the SDF gives no delays for the lanes")
    return min(lane_delays)


def lane_clock_delay(liberty):
    text = Path(liberty).read_text()
    match = re.search(r"timing_type\s*:\s*min_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*\"([\d.]+)\"",
                      text)
    if not match:
        raise CheckError("no min_clock_tree_path in %s" % liberty)
    return float(match.group(1))


# STA SESSIONS

def sta_session(script, env, log, args, result, key):
    if Path(env["PULSE_SDF"]).exists():
        Path(env["PULSE_SDF"]).unlink()
    result["times"][key] = run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(HERE / script)],
                               log, args.step_timeout, cwd=Path(log).parent, env=env, usage=result["memory"])
    found = {}
    for line in Path(log).read_text().splitlines():
        if line.startswith("PULSE_STA "):
            fields = line.split()
            found.setdefault(fields[1], fields[2:])
    if "unannotated_drivers" not in found or not Path(env["PULSE_SDF"]).is_file():
        raise CheckError("openroad gave no SDF (%s)" % log)
    if found["unannotated_drivers"] != ["0"]:
        raise CheckError("%s drivers of loaded nets have no parasitics in %s (%s)"
                         % (found["unannotated_drivers"][0], env["PULSE_SPEF"], log))
    return found


def numbers(fields):
    return {fields[i]: float(fields[i + 1]) for i in range(0, len(fields), 2)}


# ONE CORNER
# The SDF, the clock arrivals and the timed netlists are written once a
# corner. Its simulations then differ only in which lane slots hold the
# routed netlist.

def corner_prepare(corner, args):
    work = Path(args.work) / corner
    work.mkdir(parents=True, exist_ok=True)
    views = CORNERS[corner]
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    form = args.lane_form
    result = {"corner": corner, "times": {}, "memory": {}, "stats": {}, "lane stats": {}, "wire stats": {},
              "failures": []}
    start = time.time()
    cell_liberty = need(platform / ("lib/sg13g2_stdcell_%s.lib" % views["cells"]))
    sram_liberty = need(pdk / ("sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_%s.lib" % views["sram"]))

    # TOP SDF AND CLOCK ARRIVALS
    lane_liberty = need(Path(args.lane_views) / ("sbs_lane_%s.lib" % corner))
    raw_sdf = work / "sbs_top.sdf"
    env = dict(os.environ, PULSE_LIBERTY=" ".join([cell_liberty, sram_liberty, lane_liberty]), PULSE_ODB=need(args.odb),
               PULSE_SPEF=need(Path(args.spef_dir) / ("%s.spef" % views["spef"])), PULSE_SDC=need(args.sdc),
               PULSE_SDF=str(raw_sdf))
    found = sta_session("write_sdf.tcl", env, work / "sdf.log", args, result, "sdf")
    if "reference" not in found or "clk_wide" not in found or "clk_narrow" not in found:
        raise CheckError("openroad gave no clock arrivals (%s)" % (work / "sdf.log"))
    result["sta"] = {port: numbers(found[port]) for port in ("clk_wide", "clk_narrow")}
    reference = found["reference"][0]

    # LANE SDF AND CLOCK ARRIVAL
    if form == "sdf":
        lane_sdf = work / "sbs_lane.sdf"
        env = dict(os.environ, PULSE_LIBERTY=" ".join([cell_liberty, sram_liberty]), PULSE_ODB=need(args.lane_odb),
                   PULSE_SPEF=need(Path(args.lane_spef_dir) / ("%s.spef" % views["spef"])), PULSE_SDC=need(args.lane_sdc),
                   PULSE_SDF=str(lane_sdf))
        found = sta_session("write_lane_sdf.tcl", env, work / "lane_sdf.log", args, result, "lane sdf")
        if "lane_reference" not in found or "lane_clock" not in found:
            raise CheckError("openroad gave no lane reference register (%s)" % (work / "lane_sdf.log"))
        result["lane sta"] = numbers(found["lane_clock"])
        lane_reference = found["lane_reference"][0]
        if args.lane_sdf_override:
            lane_sdf = Path(need(args.lane_sdf_override))

    # SIMULATION INPUTS
    if args.sdf_override:
        raw_sdf = Path(need(args.sdf_override))
    instances = prepare_netlist(need(args.netlist), work / "netlist.v")
    cells = pdk / "sg13g2_stdcell/verilog"
    sram = pdk / "sg13g2_sram/verilog"
    paths, inputs = prepare_models(need(cells / "sg13g2_stdcell.v"), work / "cells.v",
                                   need(sram / "RM_IHPSG13_2P_256x32_c2_bm_bist.v"), work / "sram.v")
    bus_wires = []
    lane_output = filter_sdf(raw_sdf, work / "sim.sdf", instances, result["stats"], bus_wires)
    try:
        text = (work / "netlist.v").read_text()
        write_timed_netlist(text, parse_instances(text), bus_wires, {}, work / "netlist.v", result["wire stats"])
    except DelayError as error:
        raise CheckError("top bus wires: %s" % error)
    instance, pin = reference.rsplit("/", 1)
    (work / "reference.svh").write_text("`define PULSE_REFERENCE dut.\\%s .%s\n" % (instance, pin))
    plusargs = ["+sdf=%s" % (work / "sim.sdf"), "+case=%s" % args.case,
                "+wide_latency_ns=%.4f" % result["sta"]["clk_wide"]["latency"],
                "+narrow_latency_ns=%.4f" % result["sta"]["clk_narrow"]["latency"],
                "+pulse_limit_ns=%.4f" % args.limit]
    sources = [str(work / "cells.v"), str(work / "sram.v"), need(sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
               need(cells / "sg13g2_udp.v"), need(args.package)]

    # RTL lanes run behind the lane's tree and clock-to-output delay.
    lane_clock = lane_clock_delay(lane_liberty)
    if lane_output - lane_clock <= 0.0:
        raise CheckError("lane clock to output %.4f ns is shorter than its clock tree %.4f ns" % (lane_output, lane_clock))
    result["lane"] = (lane_clock, lane_output)
    plusargs += ["+lane_clock_ns=%.4f" % lane_clock, "+lane_output_ns=%.4f" % (lane_output - lane_clock)]
    rtl_sources = [need(path) for path in args.lane_rtl]

    netlist_sources = []
    if form == "sdf":
        try:
            lane_instances = write_timed_lane(need(args.lane_netlist), lane_sdf, work / "lane.v", paths, inputs,
                                              result["lane stats"])
        except DelayError as error:
            raise CheckError("lane delays: %s" % error)
        # The netlist's module takes a name of its own beside the lane's RTL.
        text, count = re.subn(r"^module\s+sbs_lane\b", "module sbs_lane_netlist", (work / "lane.v").read_text(), flags=re.M)
        if count != 1:
            raise CheckError("expected one module sbs_lane in %s, found %d" % (args.lane_netlist, count))
        (work / "lane.v").write_text(text)
        netlist_sources.append(str(work / "lane.v"))
        instance, pin = lane_reference.rsplit("/", 1)
        if instance not in lane_instances:
            raise CheckError("lane reference register %s is not in %s" % (lane_reference, args.lane_netlist))
        (work / "lane_reference.svh").write_text("`define PULSE_LANE_REFERENCE u_netlist.\\%s .%s\n" % (instance, pin))
    result["times"]["preparation"] = time.time() - start
    return {"result": result, "work": work, "plusargs": plusargs, "sources": sources, "rtl sources": rtl_sources,
            "netlist sources": netlist_sources}


# ONE SIMULATION

def simulate(prepared, slots, args):
    result = copy.deepcopy(prepared["result"])
    result["slots"] = slots
    result["form"] = describe(args.lane_form, slots, result["corner"])
    corner_work = prepared["work"]
    work = corner_work / ("netlist_lanes_%s" % "".join(str(slot) for slot in slots) if slots else "rtl_lanes")
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    assign_lane_forms(corner_work / "netlist.v", work / "netlist.v", slots)
    sources = prepared["sources"] + [str(work / "netlist.v")]
    if len(slots) < LANE_SLOTS:
        sources += prepared["rtl sources"] + [str(HERE / LANE_WRAPPERS["rtl"][1])]
    if slots:
        sources += prepared["netlist sources"] + [str(HERE / LANE_WRAPPERS["netlist"][1])]
    sources += [str(HERE / name) for name in BENCH_FILES]

    # Without netlist lanes the SRAM model runs in its functional form, as
    # the RTL expects. With them its read delay comes from the lane's SDF.
    defines = [] if slots else ["-DFUNCTIONAL"]

    # COMPILE AND RUN
    result["times"]["compile"] = run(["iverilog", "-g2012", "-gspecify", "-ginterconnect"] + defines +
                                     ["-I", str(corner_work), "-I", str(HERE.parent.parent), "-s", "pulse_bench",
                                      "-o", str(work / "bench.vvp")] + sources,
                                     work / "compile.log", args.step_timeout, usage=result["memory"])
    # Line buffering keeps the log readable during a run of hours.
    result["times"]["simulation"] = run(["stdbuf", "-oL", "vvp", "-n", str(work / "bench.vvp")] + prepared["plusargs"],
                                        work / "simulation.log", args.sim_timeout, usage=result["memory"])
    result["times"]["total"] = time.time() - start + result["times"]["preparation"]
    judge(result, work / "simulation.log", args)
    return result


# VERDICT

def judge(result, log, args):
    failures = result["failures"]
    lines = log.read_text().splitlines()
    annotation = [line for line in lines if re.match(r"(SDF (ERROR|WARNING)|VPI error|ERROR:|Error:|sorry:)", line)]
    result["annotation problems"] = len(annotation)
    if annotation:
        failures.append("%d SDF annotation messages, first: %s" % (len(annotation), annotation[0].strip()))
    failures += [line for line in lines if line.startswith("PULSE FAIL")][:8]

    def fields(prefix):
        found = [line for line in lines if line.startswith(prefix)]
        if not found:
            failures.append("no '%s' line in %s" % (prefix, log))
            return None
        return found[-1].split()

    pulses = fields("PULSE pulses")
    if pulses:
        result["pulses"] = {
            "high": int(pulses[3]), "low": int(pulses[5]), "min_high": float(pulses[7]), "min_high_at": float(pulses[9]),
            "min_low": float(pulses[11]), "min_low_at": float(pulses[13]), "short": int(pulses[15]),
            "unknown": int(pulses[17])}
        pulse = result["pulses"]
        if pulse["high"] == 0 or pulse["low"] == 0:
            failures.append("no clk_core pulses checked")
        if pulse["short"] or pulse["min_high"] < args.limit or pulse["min_low"] < args.limit:
            failures.append("%d clk_core phases shorter than %.2f ns" % (pulse["short"], args.limit))
        if pulse["unknown"]:
            failures.append("clk_core unknown %d times" % pulse["unknown"])

    result["arrival"] = {}
    for port in ("clk_wide", "clk_narrow"):
        arrival = fields("PULSE arrival %s" % port)
        if not arrival:
            continue
        measured = {}
        for index, name in ((3, "probe_rise"), (7, "probe_fall"), (11, "latency")):
            low, high, count = float(arrival[index + 1]), float(arrival[index + 2]), int(arrival[index + 3])
            expected = result["sta"][port][name]
            measured[name] = (low, high, count, expected)
            if count == 0:
                failures.append("no %s %s measured in simulation" % (port, name))
            elif max(abs(low - expected), abs(high - expected)) > ARRIVAL_TOLERANCE_NS:
                failures.append("%s %s %.4f..%.4f ns in simulation against %.4f ns in STA on the database"
                                % (port, name, low, high, expected))
        result["arrival"][port] = measured

    overlaps = fields("PULSE overlaps")
    if overlaps:
        result["overlaps"] = int(overlaps[2])
        if result["overlaps"]:
            failures.append("both gated clocks high together %d times" % result["overlaps"])
    resets = fields("PULSE resets")
    if resets:
        result["resets"] = (int(resets[2]), int(resets[4]), int(resets[6]))
        if result["resets"][0] == 0 or result["resets"][1] == 0:
            failures.append("no core reset or no clock switch in the sweeps")
    result["segments"] = []
    for line in lines:
        if line.startswith("PULSE segment"):
            item = line.split()
            result["segments"].append((item[4], int(item[6]), int(item[8]), int(item[10])))
    if len(result["segments"]) < 3:
        failures.append("fewer than two clock switches in the stimulus")
    for select, tick, words, errors in result["segments"]:
        if words == 0:
            failures.append("no output words checked in the %s segment from tick %d" % (select, tick))
        if errors:
            failures.append("%d output mismatches in the %s segment from tick %d" % (errors, select, tick))
    result["lanes"] = []
    for line in lines:
        if not line.startswith("PULSE lane"):
            continue
        item = line.split()
        name = item[2].rsplit(".", 2)[-2]
        slot = int(name[-1])
        form = "rtl" if item[3] == "clock_ns" else "netlist"
        if form != ("netlist" if slot in result["slots"] else "rtl"):
            failures.append("lane %s ran as %s" % (name, form))
        if form == "rtl":
            lane = {"name": name, "form": form, "edges": int(item[8]), "setup": float(item[10]), "hold": float(item[12])}
            if lane["edges"] == 0 or lane["setup"] <= 0.0 or lane["hold"] <= 0.0:
                failures.append("lane %s inputs change at its clock (setup %.4f ns, hold %.4f ns)"
                                % (name, lane["setup"], lane["hold"]))
        else:
            lane = {"name": name, "form": form, "edges": int(item[4]), "rise": (float(item[6]), float(item[7])),
                    "fall": (float(item[9]), float(item[10])), "min_high": float(item[12]), "min_low": float(item[14]),
                    "unknown": int(item[16])}
            if lane["edges"] == 0:
                failures.append("no clock edges at the reference register of lane %s" % name)
            if lane["unknown"]:
                failures.append("clock unknown %d times at the reference register of lane %s" % (lane["unknown"], name))
            if "lane sta" in result:
                for edge in ("rise", "fall"):
                    expected = result["lane sta"][edge]
                    if max(abs(value - expected) for value in lane[edge]) > ARRIVAL_TOLERANCE_NS:
                        failures.append("lane %s clock pin to reference register, %s, %.4f..%.4f ns in simulation "
                                        "against %.4f ns in the lane's STA" % ((name, edge) + lane[edge] + (expected,)))
        result["lanes"].append(lane)
    if sorted(lane["name"] for lane in result["lanes"]) != ["u_lane%d" % slot for slot in range(LANE_SLOTS)]:
        failures.append("lane reports missing")
    ended = fields("PULSE bench")
    if ended and ended[2] != "ended":
        failures.append("bench stopped at tick %s of %s" % (ended[4], ended[6]))


# REPORT

def sim_label(result):
    slots = result.get("slots", ())
    return "%s %s" % (result["corner"], "netlist " + "".join(str(slot) for slot in slots) if slots else "rtl")


def table(results):
    corners = [sim_label(result) for result in results]
    rows = []

    def row(label, function):
        cells = []
        for result in results:
            try:
                cells.append(function(result))
            except (KeyError, IndexError, TypeError, ValueError):
                cells.append("-")
        if any(cell != "-" for cell in cells):
            rows.append([label] + cells)

    row("minimum high phase", lambda r: "%.4f ns" % r["pulses"]["min_high"])
    row("minimum low phase", lambda r: "%.4f ns" % r["pulses"]["min_low"])
    row("phases checked (high + low)", lambda r: "%d + %d" % (r["pulses"]["high"], r["pulses"]["low"]))
    row("phases under limit", lambda r: "%d" % r["pulses"]["short"])
    row("unknown at probe", lambda r: "%d" % r["pulses"]["unknown"])
    row("gated clock overlaps", lambda r: "%d" % r["overlaps"])
    for port in ("clk_wide", "clk_narrow"):
        for name, label in (("probe_rise", "port to probe, rise"), ("probe_fall", "port to probe, fall"),
                            ("latency", "port to reference register")):
            row("%s %s (sim/STA)" % (port, label),
                lambda r, port=port, name=name: "%.4f/%.4f ns" % (r["arrival"][port][name][1], r["arrival"][port][name][3]))
        row("%s duty distortion at probe" % port,
            lambda r, port=port: "%+.1f ps" % (1000.0 * (r["arrival"][port]["probe_fall"][1] - r["arrival"][port]["probe_rise"][1])))
    row("narrow-mode resets, idle switches (resumed)", lambda r: "%d, %d (%d)" % r["resets"])
    for index in range(3):
        row("words checked, segment %d" % index,
            lambda r, index=index: "%s: %d, %d bad" % (r["segments"][index][0], r["segments"][index][2], r["segments"][index][3]))

    # RTL lanes
    def lanes(result, form):
        found = [lane for lane in result["lanes"] if lane["form"] == form]
        if not found:
            raise KeyError(form)
        return found

    row("RTL lanes' input margin (setup/hold)",
        lambda r: "%.3f/%.3f ns" % (min(lane["setup"] for lane in lanes(r, "rtl")),
                                    min(lane["hold"] for lane in lanes(r, "rtl"))))
    row("RTL lane model (tree/output delay)",
        lambda r: "%.3f/%.3f ns" % (r["lane"][0], r["lane"][1] - r["lane"][0]) if lanes(r, "rtl") else "-")

    # netlist lanes
    for edge in ("rise", "fall"):
        row("lane clock pin to reference register, %s (sim/STA)" % edge,
            lambda r, edge=edge: "%.4f..%.4f/%.4f ns" % (min(lane[edge][0] for lane in lanes(r, "netlist")),
                                                         max(lane[edge][1] for lane in lanes(r, "netlist")),
                                                         r["lane sta"][edge]))
    row("lane reference register, minimum high/low",
        lambda r: "%.4f/%.4f ns" % (min(lane["min_high"] for lane in lanes(r, "netlist")),
                                    min(lane["min_low"] for lane in lanes(r, "netlist"))))

    row("top SDF cell arcs/wires annotated",
        lambda r: "%d/%d" % (r["stats"]["cell arcs kept"], r["stats"]["interconnects kept"]))
    row("top SDF wires to lane bus pins, other bus pins (in the netlist)",
        lambda r: "%d, %d (max %.3f ns)" % (r["stats"].get("bus wires at lane pins", 0), r["stats"].get("bus wires at bus ports", 0),
                                            max(r["stats"].get("bus wires at lane pins max_ns", 0.0),
                                                r["stats"].get("bus wires at bus ports max_ns", 0.0))))
    row("top SDF cells, wires left out (lane views, absent cells)",
        lambda r: "%d, %d (max %.3f ns)" % (r["stats"].get("lane cells", 0), r["stats"].get("interconnects to absent cells", 0),
                                            r["stats"].get("interconnects to absent cells max_ns", 0.0)))
    row("top SDF conditional arcs, timing checks left out",
        lambda r: "%d, %d" % (r["stats"]["conditional arcs"], r["stats"].get("timing check blocks", 0)))
    row("lane SDF cell arcs/wires in the netlist",
        lambda r: "%d/%d" % (r["lane stats"]["cell arcs kept"], r["lane stats"]["interconnects kept"]))
    row("lane SDF wires left out (absent cells)",
        lambda r: "%d (max %.3f ns)" % (r["lane stats"]["interconnects to absent cells"],
                                        r["lane stats"]["interconnects to absent cells max_ns"]))
    row("lane SDF conditional arcs, timing checks left out",
        lambda r: "%d, %d" % (r["lane stats"]["conditional arcs"], r["lane stats"].get("timing check blocks", 0)))
    row("lane SRAM output arcs merged (bit spread), model paths without arc",
        lambda r: "%d (%.1f ps), %d" % (r["lane stats"]["bus arcs merged"], 1000.0 * r["lane stats"]["bus arc spread_ns"],
                                        r["lane stats"]["model paths without an arc"]))
    row("SDF annotation messages", lambda r: "%d" % r["annotation problems"])
    row("run time (SDF, lane SDF, compile, simulation)",
        lambda r: "%.0f, %s, %.0f, %.0f s" % (r["times"]["sdf"], "%.0f" % r["times"]["lane sdf"] if "lane sdf" in r["times"] else "-",
                                             r["times"]["compile"], r["times"]["simulation"]))
    row("peak memory (compile, simulation)",
        lambda r: "%.0f, %.0f MB" % (r["memory"]["compile"], r["memory"]["simulation"]))

    widths = [max(len(str(line[column])) for line in rows + [["item"] + corners]) for column in range(len(corners) + 1)]
    for line in [["item"] + corners] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef-dir", required=True)
    parser.add_argument("--lane-views", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--lane-form", choices=FORMS, default="sdf")
    parser.add_argument("--netlist-lanes", default="0,1,2,3",
                        help="lane slots that run as netlists, one comma-separated group a simulation")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-odb")
    parser.add_argument("--lane-spef-dir")
    parser.add_argument("--lane-sdc")
    parser.add_argument("--lane-rtl", nargs="+", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--limit", type=float, default=3.6)
    parser.add_argument("--step-timeout", type=int, default=900)
    parser.add_argument("--sim-timeout", type=int, default=1800)
    parser.add_argument("--sdf-override", help="simulate this SDF in place of the one written from the database")
    parser.add_argument("--lane-sdf-override", help="simulate this lane SDF in place of the one written from the lane database")
    args = parser.parse_args()
    for name in ("odb", "netlist", "spef_dir", "lane_views", "sdc", "case", "package", "lane_netlist", "lane_odb",
                 "lane_spef_dir", "lane_sdc", "work", "sdf_override", "lane_sdf_override"):
        if getattr(args, name):
            setattr(args, name, str(Path(getattr(args, name)).resolve()))
    args.lane_rtl = [str(Path(path).resolve()) for path in args.lane_rtl]

    # Lane slots that run as netlists, one group a simulation
    groups = [()]
    if args.lane_form == "sdf":
        groups = []
        for group in args.netlist_lanes.split(","):
            if not re.fullmatch(r"[0-3]+", group) or len(set(group)) != len(group):
                parser.error("--netlist-lanes takes groups of lane slots 0 to 3, such as 0,1,2,3 or 0123")
            groups.append(tuple(sorted(int(slot) for slot in group)))
        if sorted(set(slot for group in groups for slot in group)) != list(range(LANE_SLOTS)):
            parser.error("--netlist-lanes must run every lane slot as a netlist in some simulation")

    def failed(corner, slots, message):
        return {"corner": corner, "slots": slots, "form": describe(args.lane_form, slots, corner), "failures": [message]}

    def guarded_prepare(corner):
        try:
            need(Path(args.case) / "config.hex")
            if not args.lane_rtl:
                raise CheckError("the lanes' RTL is needed (--lane-rtl)")
            if args.lane_form == "sdf" and not (args.lane_netlist and args.lane_odb and args.lane_spef_dir and args.lane_sdc):
                raise CheckError("the netlist lanes need --lane-netlist, --lane-odb, --lane-spef-dir and --lane-sdc")
            return corner_prepare(corner, args)
        except CheckError as error:
            return {"failure": str(error), "corner": corner}
        except Exception as error:
            return {"failure": "the check crashed: %r" % error, "corner": corner}

    def guarded_simulate(task):
        prepared, slots = task
        if "failure" in prepared:
            return failed(prepared["corner"], slots, prepared["failure"])
        try:
            return simulate(prepared, slots, args)
        except CheckError as error:
            return failed(prepared["result"]["corner"], slots, str(error))
        except Exception as error:
            return failed(prepared["result"]["corner"], slots, "the check crashed: %r" % error)

    corners = args.corners.split(",")
    with ThreadPoolExecutor(max_workers=min(args.jobs, len(corners))) as pool:
        prepared = list(pool.map(guarded_prepare, corners))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(guarded_simulate, [(item, slots) for item in prepared for slots in groups]))

    print("clk_core pulse check: top netlist %s, limit %.2f ns" % (args.netlist, args.limit))
    if args.lane_form != "rtl":
        print("lane netlist %s, netlist lanes in each simulation: %s" % (args.lane_netlist, args.netlist_lanes))
    table(results)
    failed_any = False
    for result in results:
        for failure in result["failures"]:
            print("%s: %s" % (sim_label(result), failure))
        verdict = "FAIL" if result["failures"] else "PASS"
        failed_any |= bool(result["failures"])
        print("%s clk_core pulse check, %s corner, %s" % (verdict, result["corner"], result["form"]))
    if args.lane_form == "sdf":
        for corner in corners:
            own = [result for result in results if result["corner"] == corner]
            verdict = "FAIL" if any(result["failures"] for result in own) else "PASS"
            print("%s clk_core pulse check, %s corner, every lane as its routed netlist with SDF in %d simulation%s"
                  % (verdict, corner, len(own), "s" if len(own) > 1 else ""))
    sys.exit(1 if failed_any else 0)


if __name__ == "__main__":
    main()
