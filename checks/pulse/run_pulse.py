import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
BENCH_FILES = ("pulse_monitor.sv", "lane_shell.sv", "pulse_bench.sv")
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")
ARRIVAL_TOLERANCE_NS = 0.010

CORNERS = {
    "slow": {"cells": "slow_1p08V_125C", "sram": "slow_1p08V_125C", "spef": "slow_1p08V_125C"},
    "fast": {"cells": "fast_1p32V_m40C", "sram": "fast_1p32V_m55C", "spef": "fast_1p32V_m40C"},
}


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None, env=None):
    start = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s (%s)" % (command[0], timeout, log))
    if result.returncode != 0:
        raise CheckError("%s exited with %d (%s)" % (command[0], result.returncode, log))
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
    text, lanes = re.subn(r"^(\s*)sbs_lane(\s+u_lane\d\s*\()", r"\1sbs_lane_timed\2", text, flags=re.M)
    if lanes != 4:
        raise CheckError("expected four sbs_lane instances u_lane0..3 in %s, found %d" % (source, lanes))
    Path(target).write_text(text)
    return netlist_instances(text)


def prepare_cells(source, target):
    # The kit's models state 10 ps precision, which would round every SDF delay
    # by up to 5 ps against a margin of 36 ps.
    text = Path(source).read_text()
    text, count = re.subn(r"`timescale\s+1ns\s*/\s*10ps", "`timescale 1ns/1ps", text)
    if count == 0:
        raise CheckError("no timescale found in %s" % source)
    Path(target).write_text(text)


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
# delay of each arc and leaves out what Icarus cannot place. Every left-out
# entry is counted in the report.
def filter_sdf(source, target, instances, stats):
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
                elif any(bus and instances.get(owner) == "sbs_lane_timed" for bus, owner in zip(buses, owners)):
                    reason = "interconnects at lane pins"
                elif any(buses):
                    reason = "interconnects at bus ports"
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
        if name not in kept_instances and celltype not in TIE_CELLS and celltype != "sbs_lane_timed":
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


# ONE CORNER

def corner_run(corner, args):
    work = Path(args.work) / corner
    work.mkdir(parents=True, exist_ok=True)
    views = CORNERS[corner]
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    result = {"corner": corner, "times": {}, "stats": {}, "failures": []}
    start = time.time()

    # SDF AND CLOCK ARRIVALS
    lane_liberty = need(Path(args.lane_views) / ("sbs_lane_%s.lib" % corner))
    liberty = [need(platform / ("lib/sg13g2_stdcell_%s.lib" % views["cells"])),
               need(pdk / ("sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_%s.lib" % views["sram"])),
               lane_liberty]
    raw_sdf = work / "sbs_top.sdf"
    env = dict(os.environ, PULSE_LIBERTY=" ".join(liberty), PULSE_ODB=need(args.odb),
               PULSE_SPEF=need(Path(args.spef_dir) / ("%s.spef" % views["spef"])), PULSE_SDC=need(args.sdc),
               PULSE_SDF=str(raw_sdf))
    if raw_sdf.exists():
        raw_sdf.unlink()
    result["times"]["sdf"] = run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                  str(HERE / "write_sdf.tcl")], work / "sdf.log", args.step_timeout, cwd=work, env=env)
    sta = {}
    reference = None
    unannotated = None
    for line in (work / "sdf.log").read_text().splitlines():
        if line.startswith("PULSE_STA unannotated_drivers "):
            unannotated = int(line.split()[2])
        elif line.startswith("PULSE_STA reference "):
            reference = line.split(None, 2)[2].strip()
        elif line.startswith("PULSE_STA clk_"):
            fields = line.split()
            sta[fields[1]] = {fields[i]: float(fields[i + 1]) for i in range(2, len(fields), 2)}
    if reference is None or set(sta) != {"clk_wide", "clk_narrow"} or not raw_sdf.is_file():
        raise CheckError("openroad gave no SDF or no clock arrivals (%s)" % (work / "sdf.log"))
    if unannotated != 0:
        raise CheckError("%s drivers of loaded nets have no parasitics in %s (%s)"
                         % (unannotated, env["PULSE_SPEF"], work / "sdf.log"))
    result["sta"] = sta
    result["reference"] = reference

    # SIMULATION INPUTS
    if args.sdf_override:
        raw_sdf = Path(need(args.sdf_override))
    instances = prepare_netlist(need(args.netlist), work / "netlist.v")
    cells = pdk / "sg13g2_stdcell/verilog"
    prepare_cells(need(cells / "sg13g2_stdcell.v"), work / "cells.v")
    lane_output = filter_sdf(raw_sdf, work / "sim.sdf", instances, result["stats"])
    lane_clock = lane_clock_delay(lane_liberty)
    if lane_output - lane_clock <= 0.0:
        raise CheckError("lane clock to output %.4f ns is shorter than its clock tree %.4f ns" % (lane_output, lane_clock))
    result["lane"] = (lane_clock, lane_output)
    instance, pin = reference.rsplit("/", 1)
    (work / "reference.svh").write_text("`define PULSE_REFERENCE dut.\\%s .%s\n" % (instance, pin))

    # COMPILE AND RUN
    sram = pdk / "sg13g2_sram/verilog"
    sources = [str(work / "cells.v"), need(cells / "sg13g2_udp.v"), str(work / "netlist.v")]
    sources += [need(path) for path in args.lane_rtl]
    sources += [need(sram / "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
                need(sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    sources += [str(HERE / name) for name in BENCH_FILES]
    result["times"]["compile"] = run(["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-DFUNCTIONAL",
                                      "-I", str(work), "-s", "pulse_bench", "-o", str(work / "bench.vvp")] + sources,
                                     work / "compile.log", args.step_timeout)
    plusargs = ["+sdf=%s" % (work / "sim.sdf"), "+case=%s" % args.case,
                "+wide_latency_ns=%.4f" % sta["clk_wide"]["latency"],
                "+narrow_latency_ns=%.4f" % sta["clk_narrow"]["latency"],
                "+lane_clock_ns=%.4f" % lane_clock, "+lane_output_ns=%.4f" % (lane_output - lane_clock),
                "+pulse_limit_ns=%.4f" % args.limit]
    result["times"]["simulation"] = run(["vvp", "-n", str(work / "bench.vvp")] + plusargs, work / "simulation.log",
                                        args.sim_timeout)
    result["times"]["total"] = time.time() - start
    judge(result, work / "simulation.log", args)
    return result


# VERDICT

def judge(result, log, args):
    failures = result["failures"]
    lines = log.read_text().splitlines()
    annotation = [line for line in lines if re.match(r"(SDF (ERROR|WARNING)|VPI error|ERROR:|Error:)", line)]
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
        if line.startswith("PULSE lane"):
            item = line.split()
            lane = (item[2].rsplit(".", 2)[-2], int(item[8]), float(item[10]), float(item[12]))
            result["lanes"].append(lane)
            if lane[1] == 0 or lane[2] <= 0.0 or lane[3] <= 0.0:
                failures.append("lane %s inputs change at its clock (setup %.4f ns, hold %.4f ns)" % (lane[0], lane[2], lane[3]))
    if len(result["lanes"]) != 4:
        failures.append("lane margins missing")
    ended = fields("PULSE bench")
    if ended and ended[2] != "ended":
        failures.append("bench stopped at tick %s of %s" % (ended[4], ended[6]))


# REPORT

def table(results):
    corners = [result["corner"] for result in results]
    rows = []

    def row(label, function):
        cells = []
        for result in results:
            try:
                cells.append(function(result))
            except (KeyError, IndexError, TypeError):
                cells.append("-")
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
    row("lane input margin (setup/hold)",
        lambda r: "%.3f/%.3f ns" % (min(lane[2] for lane in r["lanes"]), min(lane[3] for lane in r["lanes"])))
    row("lane model (tree/output delay)", lambda r: "%.3f/%.3f ns" % (r["lane"][0], r["lane"][1] - r["lane"][0]))
    row("SDF cell arcs/interconnects kept",
        lambda r: "%d/%d" % (r["stats"]["cell arcs kept"], r["stats"]["interconnects kept"]))
    for reason in ("bus ports", "lane pins", "absent cells"):
        key = ("interconnects at %s" if reason != "absent cells" else "interconnects to %s") % reason
        row("SDF interconnects left out, %s" % reason,
            lambda r, key=key: "%d (max %.3f ns)" % (r["stats"].get(key, 0), r["stats"].get(key + " max_ns", 0.0)))
    row("SDF cells left out (lanes, not in netlist)",
        lambda r: "%d, %d" % (r["stats"].get("lane cells", 0),
                              sum(count for key, count in r["stats"].items() if key.startswith("absent "))))
    row("SDF conditional arcs, timing checks left out",
        lambda r: "%d, %d" % (r["stats"].get("conditional arcs", 0), r["stats"].get("timing check blocks", 0)))
    row("SDF annotation messages", lambda r: "%d" % r["annotation problems"])
    row("run time (SDF, compile, simulation)",
        lambda r: "%.0f, %.0f, %.0f s" % (r["times"]["sdf"], r["times"]["compile"], r["times"]["simulation"]))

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
    parser.add_argument("--lane-rtl", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--limit", type=float, default=3.6)
    parser.add_argument("--step-timeout", type=int, default=900)
    parser.add_argument("--sim-timeout", type=int, default=1800)
    parser.add_argument("--sdf-override", help="simulate this SDF in place of the one written from the database")
    args = parser.parse_args()
    for name in ("odb", "netlist", "spef_dir", "lane_views", "sdc", "case", "work", "sdf_override"):
        if getattr(args, name):
            setattr(args, name, str(Path(getattr(args, name)).resolve()))
    args.lane_rtl = [str(Path(path).resolve()) for path in args.lane_rtl]
    need(Path(args.case) / "config.hex")

    def guarded(corner):
        try:
            return corner_run(corner, args)
        except CheckError as error:
            return {"corner": corner, "failures": [str(error)]}
        except Exception as error:
            return {"corner": corner, "failures": ["the check crashed: %r" % error]}

    corners = args.corners.split(",")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(guarded, corners))

    print("clk_core pulse check: netlist %s, lanes as RTL behind their timing views, limit %.2f ns" % (args.netlist, args.limit))
    table(results)
    failed = False
    for result in results:
        for failure in result["failures"]:
            print("%s: %s" % (result["corner"], failure))
        verdict = "FAIL" if result["failures"] else "PASS"
        failed |= bool(result["failures"])
        print("%s clk_core pulse check, %s corner" % (verdict, result["corner"]))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
