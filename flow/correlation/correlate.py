import argparse
import pathlib
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def worst_endpoints(tsv, side, count):
    rows = []
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side:
            rows.append((float(fields[4]), fields[5]))
    if not rows:
        sys.exit(f"no {side} slack in {tsv}")
    return sorted(rows)[:count]


def flow_slack(arguments, corner, scale, endpoints):
    out = arguments.out / f"{corner}_{scale}"
    out.mkdir(parents=True, exist_ok=True)
    (out / "endpoints.txt").write_text("\n".join(name for _, name in endpoints) + "\n")
    libraries = arguments.slow_libraries if corner == "slow" else arguments.fast_libraries
    environment = {
        "CORRELATION_CORNER": corner, "CORRELATION_LIBRARIES": " ".join(libraries),
        "CORRELATION_ODB": str(arguments.odb), "CORRELATION_RULES": str(arguments.rules),
        "CORRELATION_FLOW": str(pathlib.Path(__file__).resolve().parents[1]),
        "CORRELATION_SCALE": scale, "CORRELATION_OUT": str(out), "CORRELATION_SDC": str(arguments.sdc),
        "CORRELATION_ENDPOINTS": str(out / "endpoints.txt"),
    }
    script = pathlib.Path(__file__).with_name("endpoint_slack.tcl")
    with open(out / "session.log", "w") as log:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                       env={**__import__("os").environ, **environment}, stdout=log, stderr=subprocess.STDOUT,
                       check=True)
    slack = {}
    for line in (out / "slack.tsv").read_text().splitlines():
        name, value = line.split("\t")
        slack[name] = None if value == "none" else float(value)
    missing = [name for _, name in endpoints if slack.get(name) is None]
    if missing:
        sys.exit(f"{corner} {scale}: no path to {', '.join(missing)}")
    return slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=pathlib.Path, required=True)
    parser.add_argument("--signoff-timing", type=pathlib.Path, required=True, help="sign-off's timing/MODE folder")
    parser.add_argument("--sdc", type=pathlib.Path, required=True)
    parser.add_argument("--rules", type=pathlib.Path, required=True)
    parser.add_argument("--slow-libraries", nargs="+", required=True)
    parser.add_argument("--fast-libraries", nargs="+", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()

    for corner, side, check in (("slow", "max", "setup"), ("fast", "min", "hold")):
        endpoints = worst_endpoints(arguments.signoff_timing / CORNERS[corner] / "sta.tsv", side, arguments.count)
        before = flow_slack(arguments, corner, "1", endpoints)
        after = flow_slack(arguments, corner, "corner", endpoints)
        print(f"\n.. list-table:: {check} at the {corner} corner (ns)\n   :header-rows: 1\n")
        print("   * - endpoint\n     - sign-off\n     - flow, capacitance at 1.0\n     - flow, corner factor")
        for signoff, name in endpoints:
            print(f"   * - ``{name}``\n     - {signoff:+.3f}\n     - {before[name]:+.3f}\n     - {after[name]:+.3f}")
        worst_gap = max(abs(after[name] - signoff) for signoff, name in endpoints)
        print(f"\n{check} at {corner}: largest gap to sign-off with the corner factor {worst_gap * 1000:.1f} ps")


if __name__ == "__main__":
    main()
