#!/usr/bin/env python3
# Latency at the pins in nanoseconds

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("latency_paths.tcl")
THREADS = 4

SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

# Liberty views of each sign-off corner: cells, pads and SRAMs. The kit has no
# SRAM view at -40 C, so the fast corner takes the -55 C one, as sign-off does.
CORNERS = {
    "slow_1p08V_125C": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "fast_1p32V_m40C": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}

PORTS = ["A", "B", "C"]
PORT_GROUPS = [
    ("data_first_half", "{port}_DATA pin to falling-edge registers (first half)"),
    ("data_fifo", "{port}_DATA pin to FIFO registers (second half)"),
    ("clock_to_pointer", "{port}_CLK pin to write pointer"),
    ("pointer_to_synchroniser", "write pointer to synchroniser, with setup"),
    ("clock_to_synchroniser", "CLK pin to port {port} synchroniser"),
]
OUT_GROUPS = [
    ("clock_forward", "CLK pin to OUT_CLK pin, rising"),
    ("register_to_pad", "output register to OUT_DATA pin"),
    ("data_after_clock", "OUT_DATA pin after OUT_CLK pin"),
]

NUMBER = r"-?\d+\.\d+"
LINE_PATTERNS = {
    "info": re.compile(r"^latency: .*$"),
    "period": re.compile(rf"^latency corner: (\S+) period ({NUMBER})$"),
    "done": re.compile(r"^latency corner: (\S+) done$"),
    "path": re.compile(rf"^latency path: (\S+) late ({NUMBER}) early ({NUMBER}) paths (\d+) "
                       r"worst (\S+) best (\S+)$"),
    "error": re.compile(r"^latency error: (.*)$"),
}


def fail(message):
    print(f"latency paths: FAIL {message}")
    sys.exit(1)


def corner_libs(corner):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    cells, pads, srams = CORNERS[corner]
    libs = [f"{flow_home}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{cells}.lib",
            f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_{pads}.lib"]
    libs += [f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{sram}_{srams}.lib" for sram in SRAMS]
    return libs


def bench_cycles(args):
    if args.cycles is not None:
        return args.cycles, "given"
    report = Path(args.report)
    if not report.is_file():
        fail(f"missing file {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    if "bench_latency_cycles" not in figures:
        fail(f"{report} has no figure bench_latency_cycles")
    return float(figures["bench_latency_cycles"]), str(report)


# Run one corner in a session of its own and read its result lines
def run_corner(args, corner, log_dir):
    layout = Path(args.layout)
    spef = Path(args.parasitics) / f"{corner}.spef"
    env = dict(os.environ)
    env.update(LATENCY_CORNER=corner, LATENCY_LIBS=" ".join(corner_libs(corner)),
               LATENCY_LAYOUT=str(layout), LATENCY_SPEF=str(spef), LATENCY_SDC=args.sdc)
    if layout.suffix == ".def":
        if not args.lefs or not Path(args.lefs).is_file():
            fail(f"a DEF needs a LEF list, and {args.lefs} is missing")
        env["LATENCY_LEFS"] = Path(args.lefs).read_text()
        tool = "openroad"
    else:
        tool = "sta"
    log = log_dir / f"latency_{corner}.log"
    print(f"latency paths: {corner} corner, {tool} session, log {log}", flush=True)
    with open(log, "w") as output:
        status = subprocess.run([tool, "-no_splash", "-threads", str(THREADS), "-exit", str(SCRIPT)],
                                env=env, stdout=output, stderr=subprocess.STDOUT).returncode

    period = None
    done = False
    groups = {}
    for line in log.read_text().splitlines():
        if not line.startswith("latency"):
            continue
        kind, match = next(((kind, pattern.match(line)) for kind, pattern in LINE_PATTERNS.items()
                            if pattern.match(line)), (None, None))
        if kind is None:
            fail(f"{corner}: cannot parse the line '{line}'")
        if kind == "error":
            fail(f"{corner}: {match.group(1)} (log {log})")
        if kind == "period":
            period = float(match.group(2))
        elif kind == "done":
            done = True
        elif kind == "path":
            groups[match.group(1)] = {"late": float(match.group(2)), "early": float(match.group(3)),
                                      "paths": int(match.group(4)), "worst": match.group(5),
                                      "best": match.group(6)}
    if status != 0:
        fail(f"{corner}: session ended with status {status} (log {log})")
    if period is None or not done:
        fail(f"{corner}: the session did not finish its report (log {log})")
    expected = [f"{port}.{key}" for port in PORTS for key, _ in PORT_GROUPS]
    expected += [f"OUT.{key}" for key, _ in OUT_GROUPS]
    missing = [key for key in expected if key not in groups]
    if missing:
        fail(f"{corner}: path groups missing: {', '.join(missing)}")
    return period, groups


# The bench's cycles end at the CLK edge that raises OUT_CLK and start at a port
# edge as the core sees it. The pins move both: the port edge reaches the
# synchroniser later than CLK by the offset, and OUT_CLK leaves its pin after
# the forwarding path.
def latency(period, groups, cycles):
    offsets = {}
    for port in PORTS:
        offsets[port] = {
            "late": groups[f"{port}.clock_to_pointer"]["late"]
            + groups[f"{port}.pointer_to_synchroniser"]["late"]
            - groups[f"{port}.clock_to_synchroniser"]["early"],
            "early": groups[f"{port}.clock_to_pointer"]["early"]
            + groups[f"{port}.pointer_to_synchroniser"]["early"]
            - groups[f"{port}.clock_to_synchroniser"]["late"],
        }
    result = {"base": cycles * period}
    result["offset_late"] = max(offsets[port]["late"] for port in PORTS)
    result["offset_early"] = min(offsets[port]["early"] for port in PORTS)
    for side in ("late", "early"):
        clock = result["base"] + result[f"offset_{side}"] + groups["OUT.clock_forward"][side]
        result[f"clock_{side}"] = clock
        result[f"data_{side}"] = clock + groups["OUT.data_after_clock"][side]
    return offsets, result


def main():
    parser = argparse.ArgumentParser(description="Latency at the pins from the bench's cycles and "
                                     "the port and output paths at the slow and fast corners")
    parser.add_argument("--layout", required=True, help="final netlist (.v) or DEF")
    parser.add_argument("--parasitics", required=True, help="folder of sign-off's <corner>.spef")
    parser.add_argument("--sdc", default="constraints/tcc_func.sdc")
    parser.add_argument("--report", help="sign-off report.json with bench_latency_cycles")
    parser.add_argument("--cycles", type=float, help="bench latency in CLK cycles, in place of --report")
    parser.add_argument("--lefs", help="file listing the LEFs, for a DEF")
    parser.add_argument("--logs", default=".", help="folder for the session logs")
    args = parser.parse_args()

    if args.cycles is None and args.report is None:
        fail("give --report or --cycles")
    for name in (args.layout, args.sdc):
        if not Path(name).is_file():
            fail(f"missing file {name}")
    cycles, source = bench_cycles(args)
    log_dir = Path(args.logs)
    log_dir.mkdir(parents=True, exist_ok=True)
    print(f"latency paths: bench latency {cycles:.2f} cycles ({source})")

    corners = {}
    for corner in CORNERS:
        corners[corner] = run_corner(args, corner, log_dir)

    # Path table, early (smallest) and late (largest) delay of each group in ns
    names = list(CORNERS)
    header = f"{'Path':<52}" + "".join(f"{name.split('_')[0] + ' early':>12}{name.split('_')[0] + ' late':>12}"
                                       for name in names)
    print()
    print(header)
    print("-" * len(header))
    rows = [(f"{port}.{key}", label.format(port=port)) for port in PORTS for key, label in PORT_GROUPS]
    rows += [(f"OUT.{key}", label) for key, label in OUT_GROUPS]
    for key, label in rows:
        values = "".join(f"{corners[name][1][key]['early']:12.3f}{corners[name][1][key]['late']:12.3f}"
                         for name in names)
        print(f"{label:<52}{values}")

    print()
    for name in names:
        period, groups = corners[name]
        offsets, result = latency(period, groups, cycles)
        port_offsets = ", ".join(f"{port} {offsets[port]['early']:+.3f} to {offsets[port]['late']:+.3f}"
                                 for port in PORTS)
        print(f"latency paths: {name}: {cycles:.2f} cycles of {period:.4f} ns = {result['base']:.3f} ns; "
              f"port offset {port_offsets} ns")
        for side, paths in (("late", "longest"), ("early", "shortest")):
            print(f"latency paths: {name}: {paths} paths, {result['base']:.3f} "
                  f"{result[f'offset_{side}']:+.3f} offset {groups['OUT.clock_forward'][side]:+.3f} forwarding"
                  f" = {result[f'clock_{side}']:.3f} ns to OUT_CLK at its pin"
                  f" ({result[f'clock_{side}'] / period:.2f} cycles),"
                  f" {result[f'data_{side}']:.3f} ns to the word's first half settled at OUT_DATA")
    print(f"LATENCY_NS slow {latency(*corners['slow_1p08V_125C'], cycles)[1]['clock_late']:.2f} "
          f"fast {latency(*corners['fast_1p32V_m40C'], cycles)[1]['clock_early']:.2f}")


if __name__ == "__main__":
    main()
