import re

from netlist import Connectivity, port_directions, read_modules

LANE_INSTANCES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
TOP_CHAINS = 10
SCAN_PINS = {"SCD", "SCE"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate\w+|inv)_\d+$")


def is_inverter(cell):
    return cell.startswith("sg13g2_inv_")


def is_flop(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


class Level:
    """One netlist level: its connectivity and its flops."""

    def __init__(self, module, directions):
        self.module = module
        self.net = Connectivity(module, directions)
        self.scan_flops = [name for name, (cell, pins) in module.instances.items()
                           if is_flop(cell) and SCAN_PINS <= set(pins)]
        self.plain_flops = [name for name, (cell, pins) in module.instances.items()
                            if is_flop(cell) and not SCAN_PINS <= set(pins)]

    def back(self, bit):
        """Walk back from a net through buffers and inverters to its source."""
        inversions = 0
        for _ in range(1000):
            driver = self.net.driver.get(bit)
            if driver is None:
                if bit.startswith("1'b"):
                    return ("constant", bit, None), inversions
                return ("undriven", bit, None), inversions
            kind, name, pin = driver
            if kind == "assign":
                bit = name
                continue
            if kind == "cell":
                cell = self.module.instances[name][0]
                if PASS_THROUGH.match(cell):
                    inversions += is_inverter(cell)
                    bit = self.net.pin_net(name, "A")
                    continue
                # A scan output gate passes A in test mode
                if cell.startswith("sg13g2_and2_") and self.net.pin_net(name, "B") == "test_mode":
                    bit = self.net.pin_net(name, "A")
                    continue
            return driver, inversions
        return ("loop", bit, None), inversions


def trace_level_chain(level, start_bit, is_end):
    """Flops from an output net back to the input port where is_end holds."""
    flops = []
    inversions = 0
    bit = start_bit
    seen = set()
    while True:
        (kind, name, pin), flips = level.back(bit)
        inversions += flips
        if kind == "cell" and name in level.scan_flops and pin == "Q":
            if name in seen:
                return flops, inversions, ("loop", name)
            seen.add(name)
            flops.append(name)
            bit = level.net.pin_net(name, "SCD")
            continue
        if kind == "port" and is_end(pin):
            return flops, inversions, ("port", pin)
        if kind == "cell" and pin is not None:
            cell = level.module.instances[name][0]
            return flops, inversions, ("cell", f"{cell} {name}/{pin}")
        return flops, inversions, (kind, name)


def net_root(level, bit):
    (kind, name, pin), _ = level.back(bit)
    if kind == "cell":
        cell, pins = level.module.instances[name]
        if cell.startswith("sg13g2_mux2"):
            return pins["X"][0]
        return f"{name}/{pin}"
    return name


def net_source(level, bit):
    (kind, name, pin), inversions = level.back(bit)
    label = name if kind in ("port", "constant", "undriven") else f"{name}/{pin}"
    return label, inversions % 2


def clock_root(level, flop):
    return net_root(level, level.net.pin_net(flop, "CLK"))


def enable_source(level, flop):
    return net_source(level, level.net.pin_net(flop, "SCE"))


def trace(top_path, lane_path, cell_paths):
    directions = {}
    for path in cell_paths:
        directions.update(port_directions(path))
    top_modules = read_modules(top_path)
    lane_modules = read_modules(lane_path)
    if "sbs_top" not in top_modules:
        raise ValueError(f"no module sbs_top in {top_path}")
    if "sbs_lane" not in lane_modules:
        raise ValueError(f"no module sbs_lane in {lane_path}")
    lane_module = lane_modules["sbs_lane"]
    directions["sbs_lane"] = dict(lane_module.ports)
    top = Level(top_modules["sbs_top"], directions)
    lane = Level(lane_module, directions)
    for instance in LANE_INSTANCES:
        if top.module.instances.get(instance, ("",))[0] != "sbs_lane":
            raise ValueError(f"top netlist has no sbs_lane instance {instance}")

    # LANE CHAINS
    lane_chains = {}
    for j in range(2):
        flops, inversions, end = trace_level_chain(
            lane, f"scan_out[{j}]", lambda pin: pin.startswith("scan_in["))
        if end[0] == "port" and end[1] != f"scan_in[{j}]":
            end = ("port mismatch", f"lane scan_out[{j}] starts at {end[1]}")
        lane_chains[j] = {"flops": flops, "inversions": inversions, "end": end}

    # TOP CHAINS
    chains = []
    for k in range(TOP_CHAINS):
        record = {"chain": k, "segments": [], "length": 0, "inversions": 0, "errors": [],
                  "domains": set(), "enables": set()}
        bit = f"scan_out[{k}]"
        visited = set()
        while True:
            flops, inversions, end = trace_level_chain(
                top, bit, lambda pin: pin.startswith("scan_in["))
            record["inversions"] += inversions
            record["length"] += len(flops)
            record["segments"].append(("top", len(flops)))
            for flop in flops:
                record["domains"].add(clock_root(top, flop))
                record["enables"].add(enable_source(top, flop))
            if end[0] == "port":
                if end[1] != f"scan_in[{k}]":
                    record["errors"].append(f"ends at top port {end[1]}")
                break
            lane_pin = None
            if end[0] == "cell":
                match = re.fullmatch(r"sbs_lane (\S+)/scan_out\[(\d)\]", end[1])
                if match:
                    lane_pin = (match.group(1), int(match.group(2)))
            if lane_pin is None:
                record["errors"].append(f"broken at {end[0]} {end[1]}")
                break
            if lane_pin in visited:
                record["errors"].append(f"passes {lane_pin[0]} scan_out[{lane_pin[1]}] twice")
                break
            visited.add(lane_pin)
            instance, j = lane_pin
            segment = lane_chains[j]
            record["inversions"] += segment["inversions"]
            record["length"] += len(segment["flops"])
            record["segments"].append((f"{instance}.{j}", len(segment["flops"])))
            if segment["end"][0] != "port":
                record["errors"].append(f"{instance} chain {j} broken at {segment['end'][0]} {segment['end'][1]}")
                break
            lane_in = segment["end"][1]
            root = net_root(top, top.net.pin_net(instance, "clk_core"))
            lane_roots = {clock_root(lane, flop) for flop in segment["flops"]}
            record["domains"].add(root if lane_roots == {"clk_core"} else f"{root} via {sorted(lane_roots)}")
            lane_enables = {enable_source(lane, flop) for flop in segment["flops"]}
            if lane_enables != {("scan_en", 0)}:
                record["errors"].append(f"{instance} chain {j} scan enable from {sorted(lane_enables)}")
            record["enables"].add(net_source(top, top.net.pin_net(instance, "scan_en")))
            bit = top.net.pin_net(instance, lane_in)
            if bit is None:
                record["errors"].append(f"{instance} {lane_in} unconnected")
                break
        lanes = [name for name, _ in record["segments"] if name != "top"]
        expected = [f"{LANE_INSTANCES[k // 2]}.{k % 2}"] if k < 8 else []
        if not record["errors"] and lanes != expected:
            record["errors"].append(f"runs through {lanes or 'no lane'}, expected {expected or 'no lane'}")
        chains.append(record)

    # SCAN FLOPS PER DOMAIN
    top_domains = {}
    for flop in top.scan_flops:
        root = clock_root(top, flop)
        top_domains[root] = top_domains.get(root, 0) + 1
    census = {
        "lane_scan_flops": len(lane.scan_flops),
        "lane_plain_flops": sorted(lane.plain_flops),
        "lane_chain_lengths": [len(lane_chains[j]["flops"]) for j in range(2)],
        "lane_domains": sorted({clock_root(lane, flop) for flop in lane.scan_flops}),
        "top_scan_flops": len(top.scan_flops),
        "top_domains": top_domains,
        "top_plain_flops": sorted(top.plain_flops),
    }
    return chains, census

