#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
MODES = ("wide", "narrow", "shift")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
CLOCKED_MODES = ("wide", "narrow")
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_CORNER = {"slow_1p08V_125C": "slow_1p08V_125C", "fast_1p32V_m40C": "fast_1p32V_m55C"}
SIGNOFF_SDC = Path("/opt/signoff/sdc.tcl")
DIODE_CELL = re.compile(r"antenna", re.IGNORECASE)
LISTED = 5


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def libraries(corner):
    flow = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    return [flow / f"platforms/ihp-sg13g2/lib/sg13g2_stdcell_{corner}.lib",
            pdk / f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{SRAM}_{SRAM_CORNER[corner]}.lib"]


# NETLIST INSTANCES
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def instance_names(netlist):
    names = set()
    with open(netlist) as text:
        for line in text:
            found = INSTANCE.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                names.add(found.group(2).lstrip("\\"))
    return names


def pin_capacitance(liberty, cell):
    text = Path(liberty).read_text()
    found = re.search(r'cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)(.*?)\bcapacitance\s*:\s*([0-9.eE+-]+)', text, re.S)
    if not found:
        raise ValueError(f"{liberty} gives no input capacitance for {cell}")
    return float(found.group(2))


# ANTENNA DIODES IN THE SPEF
# The final netlists leave out the antenna diodes, which the extraction keeps.
# The timer drops every resistor that ends on a pin it can't find, so a net
# routed through a diode's pin falls apart into pieces. Each such pin is made
# an internal node of its net, with the diode's input capacitance added, so
# the net stays whole and carries the same load as in the layout.
def condition_spef(source, target, netlist, liberty):
    present = instance_names(netlist)
    lines = Path(source).read_text().split("\n")
    names = {}
    unit = None
    delimiter = ":"
    for line in lines:
        if line.startswith("*D_NET"):
            break
        words = line.split()
        if line.startswith("*C_UNIT"):
            unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
        elif line.startswith("*DELIMITER"):
            delimiter = words[1]
        elif len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
            names[words[0]] = words[1]
    if unit is None or not any(line.startswith("*D_NET") for line in lines):
        raise ValueError(f"{source} is no SPEF with a capacitance unit and nets")

    # diode pins that the netlist lacks
    renamed = {}
    added = {}
    capacitance = {}
    net = None
    for line in lines:
        if line.startswith("*D_NET"):
            net = line.split()[1]
        elif line.startswith("*I ") and net is not None:
            words = line.split()
            instance, pin = words[1].rsplit(delimiter, 1)
            cell = words[words.index("*D") + 1] if "*D" in words else ""
            name = names.get(instance, instance).replace("\\", "")
            if DIODE_CELL.search(cell) and name not in present:
                if cell not in capacitance:
                    capacitance[cell] = pin_capacitance(liberty, cell)
                renamed[words[1]] = f"{net}{delimiter}{9000000 + len(renamed)}"
                added[renamed[words[1]]] = capacitance[cell] / unit

    section = None
    with open(target, "w") as out:
        for line in lines:
            if line.startswith("*"):
                section = line.split()[0] if line.split() else section
            words = line.split()
            if words and words[0] == "*I" and words[1] in renamed:
                continue
            if section in ("*CAP", "*RES") and words and any(word in renamed for word in words):
                words = [renamed.get(word, word) for word in words]
                if section == "*CAP" and len(words) == 3 and words[1] in added:
                    words[2] = f"{float(words[2]) + added[words[1]]:.6g}"
                line = " ".join(words)
            out.write(line + "\n")
    return len(renamed)


# SESSION OUTPUT
# Every line the timer prints must be one of these, or the session fails.
ACCEPTED = [
    re.compile(r"^FLAT "),
    re.compile(r"^\s*$"),
]
# In narrow mode clk_axi runs asynchronous to clk_core, and the two periods
# share no multiple that the timer finds. Every path between them is a bridge
# crossing with its own set_max_delay.
NO_COMMON_PERIOD = {"narrow": "Warning 1010: No common period was found between clocks clk_narrow and clk_axi."}
OPEN_PORT = re.compile(r"^Warning \d+: \S+ line \d+, (\S+) not connected to net (\S+)\.$")


def parse_session(text, mode):
    records = []
    unparsed = []
    open_ports = set()
    warnings = []
    for line in text.splitlines():
        if line.startswith("FLAT "):
            records.append(line.split()[1:])
            if records[-1][:1] == ["open_port"]:
                open_ports.add(records[-1][1])
        elif any(pattern.match(line) for pattern in ACCEPTED):
            continue
        elif OPEN_PORT.match(line):
            warnings.append(line)
        elif line == NO_COMMON_PERIOD.get(mode):
            continue
        else:
            unparsed.append(line)
    # a port that the lane's SPEF names but the top leaves open
    for line in warnings:
        port, net = OPEN_PORT.match(line).groups()
        if net not in open_ports or net.rsplit("/", 1)[-1] != port:
            unparsed.append(line)
    return records, unparsed


# Size and time of every file that a session reads, so that a judgement is
# never made on results of other inputs.
def input_stamp(arguments, mode, corner):
    files = [arguments.top_netlist, arguments.lane_netlist, arguments.top_spef_dir / f"{corner}.spef",
             arguments.lane_spef_dir / f"{corner}.spef", arguments.constraints / f"top_{mode}.sdc",
             arguments.constraints / "top_common.tcl", SIGNOFF_SDC, HERE / "flat_timing.tcl", *libraries(corner)]
    stamp = {}
    for path in files:
        status = path.stat() if path.is_file() else None
        stamp[str(path)] = [status.st_size, status.st_mtime_ns] if status else None
    return stamp


def run_session(job):
    mode, corner, arguments, directory = job
    directory.mkdir(parents=True, exist_ok=True)
    for stale in ("result.json", "sinks.tsv", "sta.log"):
        (directory / stale).unlink(missing_ok=True)
    environment = dict(os.environ,
                       FLAT_MODE=mode,
                       FLAT_CORNER=corner,
                       FLAT_LIBRARIES=" ".join(str(path) for path in libraries(corner)),
                       FLAT_TOP_NETLIST=str(arguments.top_netlist),
                       FLAT_LANE_NETLIST=str(arguments.lane_netlist),
                       FLAT_TOP_SPEF=str(arguments.out / "parasitics" / f"top_{corner}.spef"),
                       FLAT_LANE_SPEF=str(arguments.out / "parasitics" / f"lane_{corner}.spef"),
                       FLAT_SDC=str(arguments.constraints / f"top_{mode}.sdc"),
                       FLAT_REPORTS=str(directory),
                       FLAT_SKEW="1" if mode in CLOCKED_MODES else "0")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
               str(HERE / "flat_timing.tcl")]
    start = time.time()
    try:
        done = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=arguments.timeout, cwd=directory)
        text, status = done.stdout, done.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        text += f"\nFLAT error session outlasted {arguments.timeout} s\n"
        status = -1
    (directory / "sta.log").write_text(text)
    records, unparsed = parse_session(text, mode)
    result = {"mode": mode, "corner": corner, "inputs": input_stamp(arguments, mode, corner),
              "status": status, "seconds": round(time.time() - start),
              "records": records, "unparsed": unparsed[:50], "unparsed_count": len(unparsed)}
    (directory / "result.json").write_text(json.dumps(result))
    return result


def session_errors(result):
    errors = []
    name = f"{result['mode']}/{result['corner']}"
    if result["status"] != 0:
        errors.append(f"{name}: timer exited with status {result['status']}")
    for record in result["records"]:
        if record[0] == "error":
            errors.append(f"{name}: {' '.join(record[1:])}")
    if result["unparsed_count"]:
        errors.append(f"{name}: {result['unparsed_count']} unparsed lines, first: {result['unparsed'][0]}")
    if ["end"] not in result["records"]:
        errors.append(f"{name}: the session did not finish")
    return errors


def command_run(arguments):
    for path in (arguments.top_netlist, arguments.lane_netlist):
        if not path.is_file():
            fail(f"missing netlist {path}")
    for mode in arguments.modes:
        if not (arguments.constraints / f"top_{mode}.sdc").is_file():
            fail(f"missing constraints {arguments.constraints / f'top_{mode}.sdc'}")
    if shutil.which("sta") is None:
        fail("OpenSTA (sta) is not on the path")

    for corner in arguments.corners:
        for path in [*libraries(corner), arguments.top_spef_dir / f"{corner}.spef",
                     arguments.lane_spef_dir / f"{corner}.spef"]:
            if not path.is_file():
                fail(f"missing {'SPEF' if path.suffix == '.spef' else 'Liberty'} {path}")

    # PARASITICS
    parasitics = arguments.out / "parasitics"
    parasitics.mkdir(parents=True, exist_ok=True)
    for corner in arguments.corners:
        for level, directory, netlist in (("top", arguments.top_spef_dir, arguments.top_netlist),
                                          ("lane", arguments.lane_spef_dir, arguments.lane_netlist)):
            source = directory / f"{corner}.spef"
            target = parasitics / f"{level}_{corner}.spef"
            target.unlink(missing_ok=True)
            try:
                count = condition_spef(source, target, netlist, libraries(corner)[0])
            except (ValueError, KeyError, IndexError) as error:
                fail(f"{source}: {error}")
            print(f"{level} {corner}: {count} antenna diode pins taken as internal nodes of their nets")

    # SESSIONS
    jobs = [(mode, corner, arguments, arguments.out / f"{mode}_{corner}")
            for corner in arguments.corners for mode in arguments.modes]
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for result in pool.map(run_session, jobs):
            print(f"{result['mode']:<7}{result['corner']:<17}{result['seconds']:>5} s")
            errors += session_errors(result)
    for error in errors:
        print(f"error: {error}")
    if errors:
        fail(f"{len(errors)} session errors; logs in {arguments.out}")
    print(f"sessions done in {arguments.out}")


def load_results(arguments, modes):
    results = {}
    for mode in modes:
        for corner in arguments.corners:
            path = arguments.out / f"{mode}_{corner}" / "result.json"
            if not path.is_file():
                fail(f"no session result {path}; run the sessions first")
            result = json.loads(path.read_text())
            if result.get("inputs") != input_stamp(arguments, mode, corner):
                fail(f"{path} was made from other inputs than these; run the sessions again")
            errors = session_errors(result)
            if errors:
                fail("; ".join(errors))
            results[mode, corner] = result
    return results


def records_of(result, kind):
    return [record[1:] for record in result["records"] if record[0] == kind]


# PARASITICS SEEN
def annotation_of(result):
    annotation = {key: int(value) for key, value in records_of(result, "annotation")}
    bare = annotation.get("loaded_unannotated", 0) + annotation.get("partial", 0)
    annotated = [lane for lane, wire, loaded, unloaded in records_of(result, "lane_annotation")
                 if lane != "top" and float(wire) > 0]
    return bare, annotated


def annotation_failures(arguments, mode, corner, result):
    failures = []
    keys = {record[0] for record in records_of(result, "annotation")}
    for key in ("unannotated", "partial", "loaded_unannotated"):
        if key not in keys:
            failures.append(f"{mode} {corner}: no annotation figure {key}")
    bare, annotated = annotation_of(result)
    if bare > arguments.unannotated_limit:
        failures.append(f"{mode} {corner}: {bare} loaded nets without full parasitics "
                        f"(at most {arguments.unannotated_limit})")
    if len(annotated) != 4:
        failures.append(f"{mode} {corner}: parasitics on the clock input of {len(annotated)} lanes, not 4")
    return failures


# FLAT TIMING
GROUPS = ("all", "lane", "boundary", "top")
JUDGED = {("max", "slow_1p08V_125C"), ("min", "slow_1p08V_125C"), ("min", "fast_1p32V_m40C")}


def command_timing(arguments):
    results = load_results(arguments, arguments.modes)
    failures = []
    print(f"{'mode':<7}{'corner':<17}{'check':<9}{'paths':<10}{'WNS ns':>9}{'TNS ns':>10}{'violating':>10}")
    for (mode, corner), result in results.items():
        slacks = {}
        for side, group, worst, total, count in records_of(result, "slack"):
            slacks[side, group] = (worst, float(total), int(count))
        for side, check in (("max", "setup"), ("min", "hold")):
            judged = (side, corner) in JUDGED
            negative = []
            for group in GROUPS:
                if (side, group) not in slacks:
                    failures.append(f"{mode} {corner} {check}: no figure for {group} paths")
                    continue
                worst, total, count = slacks[side, group]
                shown = "-" if worst == "none" else f"{float(worst):.3f}"
                label = check if judged else f"({check})"
                print(f"{mode:<7}{corner:<17}{label:<9}{group:<10}{shown:>9}{total:>10.3f}{count:>10}")
                if worst != "none" and float(worst) < 0 and group != "all":
                    negative.append(group)
            worst, total, count = slacks.get((side, "all"), ("none", 0.0, 0))
            if judged and (negative or worst != "none" and float(worst) < 0):
                failures.append(f"{mode} {corner} {check}: worst slack {worst} ns, {count} endpoints "
                                f"below 0 ({', '.join(negative) or 'all'} paths)")

    print()
    print(f"{'mode':<7}{'corner':<17}{'lanes annotated':>16}{'nets without parasitics':>24}"
          f"{'unconstrained':>14}{'bounded only':>13}  port budgets from the mean arrival at")
    for (mode, corner), result in results.items():
        bare, annotated = annotation_of(result)
        failures += annotation_failures(arguments, mode, corner, result)
        unconstrained = [int(record[0]) for record in records_of(result, "unconstrained")]
        bounded = len(records_of(result, "bounded"))
        if len(unconstrained) != 1:
            failures.append(f"{mode} {corner}: no count of unconstrained endpoints")
        elif unconstrained[0]:
            names = " ".join(record[0] for record in records_of(result, "unconstrained_endpoint")[:5])
            failures.append(f"{mode} {corner}: {unconstrained[0]} unconstrained endpoints ({names})")
        references = ", ".join(f"{pin} ({count} registers, mean {mean} ns)"
                               for clock, pin, count, mean in records_of(result, "reference"))
        if not records_of(result, "reference"):
            failures.append(f"{mode} {corner}: no port budget reference recorded")
        print(f"{mode:<7}{corner:<17}{len(annotated):>16}{bare:>24}"
              f"{unconstrained[0] if unconstrained else '?':>14}{bounded:>13}  {references}")

    print("\nSetup at the fast corner, in parentheses, is shown and not judged. 'bounded only' counts synchronizer")
    print("inputs that only a set_max_delay reaches; check_setup lists them as unconstrained.")
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"FAIL flat timing: {len(failures)} misses")
        sys.exit(1)
    print("PASS flat timing: setup at slow and hold at slow and fast met in every mode, lanes flat")


# CLK_CORE INSERTION AND SKEW
SINKS = ("sinks: every register and SRAM clock pin that clk_core reaches from {root} through buffers, inverters "
         "and clock gates, timed at its active edge from the clock port (late arrival, propagated). Insertion is "
         "the latest of them all; skew is the spread over the four lanes and the spectral port registers "
         "(u_spectral_port); the top's other clk_core registers are listed as 'top' and not in the skew.")
SRAM_PINS = re.compile(r"/u_macro/[AB]_CLK$")


def command_skew(arguments):
    results = load_results(arguments, CLOCKED_MODES)
    failures = []
    rows = []
    phases = []
    roots = set()
    for (mode, corner), result in results.items():
        failures += annotation_failures(arguments, mode, corner, result)
        roots.update(record[0] for record in records_of(result, "clock_root"))
        unreached = [record[0] for record in records_of(result, "unreached")]
        if unreached:
            failures.append(f"{mode} {corner}: {len(unreached)} clk_core sinks without a propagated arrival "
                            f"({unreached[0]})")
        missed = [record[0] for record in records_of(result, "missed_sink")]
        if missed:
            failures.append(f"{mode} {corner}: {len(missed)} lane clock pins outside the clk_core tree ({missed[0]})")
        path = arguments.out / f"{mode}_{corner}" / "sinks.tsv"
        if not path.is_file():
            fail(f"no sink list {path}")
        sinks = []
        for line in path.read_text().splitlines():
            words = line.split("\t")
            if len(words) != 6:
                fail(f"{path}: unparsed line {line!r}")
            name, group, edge, early, late, other = words
            sinks.append((name, group, float(early), float(late), float(other)))
        periods = [float(record[0]) for record in records_of(result, "clock_period")]
        if len(periods) != 1:
            fail(f"{mode} {corner}: {len(periods)} clock periods recorded")
        # The shortest phase at a pin is the half period less the difference
        # between its two edges' delays from the clock port.
        shortest = min(((periods[0] / 2 - abs(sink[4] - sink[3]), sink) for sink in sinks),
                       key=lambda item: item[0], default=None)
        if shortest is not None:
            phases.append((mode, corner, periods[0], shortest, sinks))
            if shortest[0] < arguments.phase_limit:
                failures.append(f"{mode} {corner}: clk_core phase {shortest[0]:.3f} ns at {shortest[1][0]}, "
                                f"under {arguments.phase_limit} ns")
        groups = {}
        for sink in sinks:
            groups.setdefault(sink[1], []).append(sink)
        for group in [f"u_lane{index}" for index in range(4)] + ["port", "top"]:
            if not groups.get(group):
                failures.append(f"{mode} {corner}: no clk_core sinks in group {group}")
        for lane in (f"u_lane{index}" for index in range(4)):
            macros = sum(1 for sink in groups.get(lane, []) if SRAM_PINS.search(sink[0]))
            if macros != 10:
                failures.append(f"{mode} {corner}: {macros} SRAM clock pins in {lane}, not 10")
        judged = sorted((sink for sink in sinks if sink[1] != "top"), key=lambda sink: sink[3])
        if not judged:
            continue
        latest = max(sinks, key=lambda sink: sink[3])
        skew = judged[-1][3] - judged[0][3]
        early_skew = max(sink[2] for sink in judged) - min(sink[2] for sink in judged)
        spread = latest[3] - min(sink[3] for sink in sinks)
        rows.append((mode, corner, sinks, judged, latest, skew, early_skew, spread, groups))
        if latest[3] > arguments.insertion_limit:
            failures.append(f"{mode} {corner}: insertion delay {latest[3]:.3f} ns at {latest[0]}, "
                            f"over {arguments.insertion_limit} ns")
        if skew > arguments.skew_limit:
            failures.append(f"{mode} {corner}: skew {skew:.3f} ns over {arguments.skew_limit} ns")

    print(SINKS.format(root=" ".join(sorted(roots)) or "the clock selection"))
    print()
    print(f"{'mode':<7}{'corner':<17}{'sinks':>6}{'in skew':>8}{'insertion ns':>13}{'earliest ns':>12}"
          f"{'latest ns':>10}{'skew ns':>8}{'skew, early ns':>15}{'spread, all sinks ns':>21}")
    for mode, corner, sinks, judged, latest, skew, early_skew, spread, groups in rows:
        print(f"{mode:<7}{corner:<17}{len(sinks):>6}{len(judged):>8}{latest[3]:>13.3f}{judged[0][3]:>12.3f}"
              f"{judged[-1][3]:>10.3f}{skew:>8.3f}{early_skew:>15.3f}{spread:>21.3f}")
    print("'skew, early' is the same spread of early arrivals; 'spread, all sinks' adds the top's other registers. "
          "Neither is judged.")
    for mode, corner, sinks, judged, latest, skew, early_skew, spread, groups in rows:
        print(f"\n{mode} {corner}, late arrivals by group:")
        for group in sorted(groups):
            times = [sink[3] for sink in groups[group]]
            macros = sum(1 for sink in groups[group] if SRAM_PINS.search(sink[0]))
            print(f"  {group:<9}{len(times):>6} sinks ({macros:>2} SRAM) {min(times):7.3f} to {max(times):7.3f} ns")
        print("  earliest in the skew:")
        for sink in judged[:LISTED]:
            print(f"    {sink[3]:7.3f} ns  {sink[0]}")
        print("  latest in the skew:")
        for sink in judged[-LISTED:]:
            print(f"    {sink[3]:7.3f} ns  {sink[0]}")
        print(f"  latest of all: {latest[3]:.3f} ns  {latest[0]}")

    print("\nclk_core phase: half period less the difference of the late rise and fall delays from the port, "
          "at every sink")
    for mode, corner, period, shortest, sinks in phases:
        print(f"\n{mode} {corner}, half period {period / 2:.3f} ns:")
        groups = {}
        for sink in sinks:
            groups.setdefault(sink[1], []).append(sink[4] - sink[3])
        for group in sorted(groups):
            lags = groups[group]
            print(f"  {group:<9}fall after rise {min(lags) * 1000:6.1f} to {max(lags) * 1000:6.1f} ps, "
                  f"shortest phase {period / 2 - max(abs(lag) for lag in lags):.3f} ns")
        print(f"  shortest of all: {shortest[0]:.3f} ns  {shortest[1][0]}")

    print()
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"FAIL clk_core insertion, skew and phase: {len(failures)} misses")
        sys.exit(1)
    print(f"PASS clk_core insertion within {arguments.insertion_limit} ns, skew within "
          f"{arguments.skew_limit} ns and phase at least {arguments.phase_limit} ns at every sink, "
          f"in wide and narrow mode at both corners")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("run", "timing", "skew"))
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--lane-netlist", type=Path)
    parser.add_argument("--top-spef-dir", type=Path)
    parser.add_argument("--lane-spef-dir", type=Path)
    parser.add_argument("--constraints", type=Path, default=HERE.parent / "constraints")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--unannotated-limit", type=int, default=0)
    parser.add_argument("--insertion-limit", type=float, default=5.1)
    parser.add_argument("--skew-limit", type=float, default=0.6)
    parser.add_argument("--phase-limit", type=float, default=3.6)
    arguments = parser.parse_args()
    arguments.out = arguments.out.resolve()
    arguments.constraints = arguments.constraints.resolve()
    for name in ("top_netlist", "lane_netlist", "top_spef_dir", "lane_spef_dir"):
        if getattr(arguments, name) is None:
            fail(f"--{name.replace('_', '-')} is needed")
        setattr(arguments, name, getattr(arguments, name).resolve())
    if arguments.command == "run":
        command_run(arguments)
    elif arguments.command == "timing":
        command_timing(arguments)
    else:
        command_skew(arguments)


if __name__ == "__main__":
    main()
