#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
BENCH = [os.path.join(HERE, "reset_x_tb.sv"), os.path.join(HERE, "reset_x_watch.sv")]
CONTROL_OUTPUTS = ["axi_awready", "axi_wready", "axi_bvalid", "axi_bresp", "axi_arready",
                   "axi_rvalid", "axi_rresp", "spec_out_frame"] + [f"scan_out[{k}]" for k in range(10)]
DATA_OUTPUTS = ["data:spec_out_data", "data:axi_rdata"]
REPORT = re.compile(r"RESETX (\S+) width=(\d+) samples=(\d+) unknown=(\d+) first_unknown=(\S+) "
                    r"last_unknown=(\S+) first_known=(\S+) end=(\S+)")


def run(command, log_path, timeout):
    started = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, time.time() - started


def rtl_files(directory):
    files = sorted(glob.glob(os.path.join(directory, "*.sv")))
    package = [path for path in files if os.path.basename(path) == "sbs_pkg.sv"]
    return package + [path for path in files if path not in package]


def nanoseconds(text):
    value = float(text)
    return "-" if value < 0 else f"{value:.1f} ns"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", help="RTL folder; the netlists are used when not given")
    parser.add_argument("--top")
    parser.add_argument("--lane")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--udp", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--sram-core", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", default="wide,narrow")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    started = time.time()
    failures = []
    source = "rtl" if args.rtl else "netlist"

    def finish():
        print(f"run time {time.time() - started:.0f} s")
        for failure in failures:
            print(f"  {failure}")
        print(f"check-reset-x ({source}): {'FAIL' if failures else 'PASS'}")
        sys.exit(1 if failures else 0)

    # DESIGN FILES
    if args.rtl:
        design = rtl_files(args.rtl)
        if not design:
            failures.append(f"no RTL in {args.rtl}")
        print(f"design: RTL of top and lanes from {args.rtl} ({len(design)} files)")
    else:
        design = [path for path in (args.top, args.lane) if path]
        if len(design) != 2:
            failures.append("give --rtl, or --top and --lane")
        print(f"design: top netlist {args.top}")
        print(f"        lane netlist {args.lane}")
    for path in design + BENCH + [args.cells, args.udp, args.sram, args.sram_core]:
        if not os.path.isfile(path):
            failures.append(f"missing input {path}")
    if failures:
        finish()
    os.makedirs(args.work, exist_ok=True)

    # COMPILE
    image = os.path.join(args.work, f"reset_x_{source}.vvp")
    if os.path.exists(image):
        os.remove(image)
    status, seconds = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", "reset_x_tb"]
                          + BENCH + design + [args.cells, args.udp, args.sram, args.sram_core],
                          os.path.join(args.work, f"compile_{source}.log"), args.timeout)
    print(f"Icarus compile {seconds:.0f} s")
    if status != 0 or not os.path.isfile(image):
        failures.append(f"iverilog failed (see {args.work}/compile_{source}.log)")
        finish()

    # SIMULATE
    modes = [mode for mode in args.modes.split(",") if mode]

    def simulate(mode):
        log_path = os.path.join(args.work, f"run_{source}_{mode}.log")
        status, seconds = run(["vvp", "-n", image, f"+mode={mode}"], log_path, args.timeout)
        return mode, status, seconds, log_path

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(simulate, modes))

    # RESULTS
    header = ("mode", "output", "samples", "unknown", "first unknown", "last unknown", "result")
    table = []
    notes = []
    for mode, status, seconds, log_path in results:
        print(f"{mode}: simulated in {seconds:.0f} s, log {log_path}")
        if status is None:
            failures.append(f"{mode}: vvp timed out after {args.timeout} s")
            continue
        with open(log_path) as handle:
            lines = handle.read().splitlines()
        reports = {}
        done = None
        for line in lines:
            match = REPORT.match(line)
            if match:
                reports[match.group(1)] = match.groups()
            elif line.startswith("RESETX DONE"):
                done = line
            elif line.startswith("RESETX ERROR"):
                failures.append(f"{mode}: {line[len('RESETX ERROR '):]}")
        if status != 0 or done is None:
            failures.append(f"{mode}: simulation did not finish (see {log_path})")
            continue
        if not done.endswith(" 0 errors"):
            failures.append(f"{mode}: {done}")
        for name in CONTROL_OUTPUTS + DATA_OUTPUTS:
            if name not in reports:
                failures.append(f"{mode}: no report for {name}")
                continue
            _, _, samples, unknown, first_unknown, last_unknown, _, _ = reports[name]
            if name in DATA_OUTPUTS:
                notes.append((mode, name[5:], samples, unknown, nanoseconds(first_unknown),
                              nanoseconds(last_unknown), "known" if unknown == "0" else "unknown seen"))
                continue
            passed = int(samples) > 0 and unknown == "0"
            if not passed:
                failures.append(f"{mode}: {name} unknown in {unknown} of {samples} samples, "
                                f"first at {nanoseconds(first_unknown)}")
            table.append((mode, name, samples, unknown, nanoseconds(first_unknown),
                           nanoseconds(last_unknown), "PASS" if passed else "FAIL"))

    rows = table + [("", "", "", "", "", "", "")] + notes if notes else table
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    print()
    print("Outputs sampled once per cycle of their clock from the end of their reset "
          "(data outputs are listed, not judged)")
    for row in [header] + rows:
        print("  ".join(cell.ljust(widths[i]) for i, cell in enumerate(row)))
    finish()


if __name__ == "__main__":
    main()
