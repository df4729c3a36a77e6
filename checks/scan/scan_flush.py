#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chains  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_flush_tb.sv")
LEAD_ZEROS = 8
MARGIN_CYCLES = 256


def chain_name(k):
    if k < 8:
        return f"lane {k // 2} chain {k % 2}"
    return "top clk_core" if k == 8 else "top clk_axi"


def expected_domain(k):
    return "clk_axi_int" if k == 9 else "clk_core"


def prbs9(seed, count):
    state = seed & 0x1FF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 8) ^ (state >> 4)) & 1
        state = ((state << 1) | bit) & 0x1FF
        bits.append(bit)
    return bits


def pattern(k):
    bits = [0] * LEAD_ZEROS + [1] + [0] * 15
    for position in range(8):
        bits += [1 if i == position else 0 for i in range(8)]
    for position in range(8):
        bits += [0 if i == position else 1 for i in range(8)]
    return bits + prbs9(37 * k + 11, 511)


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--udp", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--sram-core", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    started = time.time()
    failures = []

    def finish():
        print(f"run time {time.time() - started:.0f} s")
        if failures:
            for failure in failures:
                print(f"  {failure}")
            print("check-scan-flush: FAIL")
            sys.exit(1)
        print("check-scan-flush: PASS")
        sys.exit(0)

    for path in (args.top, args.lane, args.cells, args.udp, args.sram, args.sram_core, BENCH):
        if not os.path.isfile(path):
            failures.append(f"missing input {path}")
    if failures:
        finish()
    os.makedirs(args.work, exist_ok=True)
    print(f"top netlist  {args.top}")
    print(f"lane netlist {args.lane}")

    # NETLIST CHAINS
    try:
        traced, census = chains.trace(args.top, args.lane, [args.cells, args.sram])
    except ValueError as error:
        failures.append(f"netlist not traced: {error}")
        finish()
    print()
    print("Scan flops counted in the netlists (cells with SCD and SCE)")
    print(f"  lane: {census['lane_scan_flops']} scan flops, clock {', '.join(census['lane_domains'])}, "
          f"chains {census['lane_chain_lengths'][0]} + {census['lane_chain_lengths'][1]}, "
          f"{len(census['lane_plain_flops'])} flops without scan")
    domains = ", ".join(f"{count} on {root}" for root, count in sorted(census["top_domains"].items()))
    print(f"  top:  {census['top_scan_flops']} scan flops ({domains}), "
          f"{len(census['top_plain_flops'])} flops without scan (clock selection and reset synchronizers)")
    unscanned = census["lane_plain_flops"] + [
        name for name in census["top_plain_flops"]
        if not re.match(r"\\?(u_clock_select/|u_\w+_reset_sync/)", name)]
    if unscanned:
        failures.append(f"flops without scan outside the clock selection and reset synchronizers: {unscanned[:5]}")
    if sum(census["lane_chain_lengths"]) != census["lane_scan_flops"]:
        failures.append(f"lane chains hold {sum(census['lane_chain_lengths'])} of {census['lane_scan_flops']} scan flops")
    if census["lane_domains"] != ["clk_core"]:
        failures.append(f"lane scan flops clocked from {census['lane_domains']}")
    for k, root in ((8, "clk_core"), (9, "clk_axi_int")):
        if traced[k]["length"] != census["top_domains"].get(root, 0):
            failures.append(f"chain {k} holds {traced[k]['length']} of the top's "
                            f"{census['top_domains'].get(root, 0)} scan flops on {root}")
    extra = set(census["top_domains"]) - {"clk_core", "clk_axi_int"}
    if extra:
        failures.append(f"top scan flops on other clocks: {sorted(extra)}")
    for record in traced:
        k = record["chain"]
        for error in record["errors"]:
            failures.append(f"chain {k} netlist: {error}")
        if record["domains"] != {expected_domain(k)}:
            failures.append(f"chain {k} clocks {sorted(record['domains'])}, expected {expected_domain(k)}")
        if record["enables"] != {("scan_en", 0)}:
            failures.append(f"chain {k} scan enables from {sorted(record['enables'])}")
        if record["inversions"] % 2:
            failures.append(f"chain {k} inverts the data ({record['inversions']} inverters)")

    # STIMULUS
    patterns = [pattern(k) for k in range(chains.TOP_CHAINS)]
    longest = max(record["length"] for record in traced)
    cycles = len(patterns[0]) + longest + MARGIN_CYCLES
    stimulus = [[(patterns[k][t] if t < len(patterns[k]) else 0) for k in range(chains.TOP_CHAINS)]
                for t in range(cycles)]
    stimulus_path = os.path.join(args.work, "stimulus.mem")
    response_path = os.path.join(args.work, "response.txt")
    with open(stimulus_path, "w") as handle:
        for row in stimulus:
            handle.write("".join(str(row[k]) for k in reversed(range(chains.TOP_CHAINS))) + "\n")
    if os.path.exists(response_path):
        os.remove(response_path)

    # SIMULATION
    image = os.path.join(args.work, "scan_flush.vvp")
    compile_log = os.path.join(args.work, "compile.log")
    compile_started = time.time()
    status = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", "scan_flush_tb",
                  BENCH, args.top, args.lane, args.cells, args.udp, args.sram, args.sram_core],
                 compile_log, args.timeout)
    compile_seconds = time.time() - compile_started
    if status != 0 or not os.path.isfile(image):
        failures.append(f"iverilog failed (see {compile_log})")
        finish()
    simulate_log = os.path.join(args.work, "simulate.log")
    simulate_started = time.time()
    status = run(["vvp", "-n", image, f"+stimulus={stimulus_path}", f"+response={response_path}",
                  f"+cycles={cycles}"], simulate_log, args.timeout)
    simulate_seconds = time.time() - simulate_started
    print()
    print(f"Icarus: compile {compile_seconds:.0f} s, {cycles} shift cycles of 40 ns in {simulate_seconds:.0f} s")
    if status is None:
        failures.append(f"vvp timed out after {args.timeout} s")
        finish()
    with open(simulate_log) as handle:
        done = any(line.startswith("SCAN FLUSH BENCH DONE") for line in handle)
    if status != 0 or not done or not os.path.isfile(response_path):
        failures.append(f"simulation did not finish (see {simulate_log})")
        finish()
    with open(response_path) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != chains.TOP_CHAINS for row in rows):
        failures.append(f"response has {len(rows)} lines, expected {cycles} of {chains.TOP_CHAINS} bits")
        finish()

    # COMPARISON
    print()
    header = ("chain", "specification", "netlist path", "clock", "netlist flops", "measured", "bits compared", "mismatches", "X or Z", "result")
    table = []
    for k in range(chains.TOP_CHAINS):
        observed = [row[chains.TOP_CHAINS - 1 - k] for row in rows]
        expected = [str(bit) for bit in patterns[k]] + ["0"] * (cycles - len(patterns[k]))
        netlist_length = traced[k]["length"]
        marker = next((t for t, value in enumerate(observed) if value == "1"), None)
        measured = None if marker is None else marker - LEAD_ZEROS + 1
        compared = mismatches = unknown = 0
        if measured is not None and measured >= 1:
            for t in range(measured - 1, cycles):
                compared += 1
                if observed[t] not in "01":
                    unknown += 1
                elif observed[t] != expected[t - measured + 1]:
                    mismatches += 1
        passed = (measured == netlist_length and mismatches == 0 and unknown == 0
                  and compared >= len(patterns[k]) and not traced[k]["errors"])
        if not passed:
            failures.append(f"chain {k}: netlist {netlist_length}, measured {measured}, "
                            f"{mismatches} mismatches, {unknown} X or Z")
        domain = ",".join(sorted(traced[k]["domains"]))
        path = " ".join(f"{name}:{count}" for name, count in traced[k]["segments"]
                        if name != "top" or count)
        table.append((str(k), chain_name(k), path, domain, str(netlist_length),
                      "none" if measured is None else str(measured),
                      str(compared), str(mismatches), str(unknown), "PASS" if passed else "FAIL"))
    widths = [max(len(row[i]) for row in table + [header]) for i in range(len(header))]
    for row in [header] + table:
        print("  ".join(cell.ljust(widths[i]) for i, cell in enumerate(row)))
    print(f"pattern per chain: {len(patterns[0])} bits (marker, walking 1 and 0, PRBS9), "
          f"then 0 to the end")
    finish()


if __name__ == "__main__":
    main()
