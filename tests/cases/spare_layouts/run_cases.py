#!/usr/bin/env python3
"""Spare check on a good DEF and on its planted faults"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
CHECK = os.path.join(ROOT, "scripts", "check_spares.py")
sys.dont_write_bytecode = True
sys.path.insert(0, HERE)
import plant  # noqa: E402

TIE_CASE = "tie_on_metal3"
TIE_LINE = re.compile(r"spare check: (?:PASS|FAIL) tie net layers: (\d+) of (\d+) tie nets")
LAYER = re.compile(r"(?:ROUTED|NEW)\s+(\S+)")
VIA = re.compile(r"\)\s+([A-Za-z]\w*)")
UPPER_LAYERS = ("TopMetal1", "TopMetal2")
AFTER_USE = "spare_coverage_after_use_"
AFTER_USE_CHECK = "coverage after use "


def run_check(layout, args, log, pending, used=None, summary=None):
    command = [sys.executable, CHECK, layout, args.recipe]
    if args.lef:
        command.append(args.lef)
    if pending:
        command += ["--pending", pending]
    if used:
        command += ["--used", used]
    if summary:
        command += ["--summary", summary]
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    with open(log, "w") as log_file:
        log_file.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    return result.returncode, lines, time.time() - started


def on_lower_layers(text):
    if "+ ROUTED" not in text:
        return False
    wiring = "ROUTED" + text.split("+ ROUTED", 1)[1]
    vias = [via for via in VIA.findall(wiring) if via not in ("NEW", "RECT", "VIRTUAL", "MASK")]
    return set(LAYER.findall(wiring)) <= {"Metal1", "Metal2"} and all(via.startswith("Via1_") for via in vias)


# Plant the tie net layer case against the good layout's own count
def plant_tie_case(good, path, good_line):
    counts = TIE_LINE.search(good_line or "")
    if not counts:
        raise plant.PlantError("the good layout printed no tie net layers line to compare with")
    passing, total = int(counts.group(1)), int(counts.group(2))
    layout = plant.Layout(good)
    case = plant.Case(layout)
    clean = [net for net in layout.tie_nets if on_lower_layers(layout.text(net))]

    # Give the Metal3 edit a net that the router kept on Metal1 and Metal2, so that one more net offends
    if clean:
        layout.tie_nets = clean
        change = plant.tie_on_metal3(layout, case)
        pattern = rf"FAIL tie net layers: {passing - 1} of {total} tie nets .* also on .*\bMetal3\b"

    # Add a layer that no tie net uses when every tie net already offends
    else:
        layer = next((layer for layer in UPPER_LAYERS if not re.search(rf"\b{layer}\b", good_line)), None)
        if layer is None:
            raise plant.PlantError(f"no tie net on Metal1 and Metal2 only, and {' and '.join(UPPER_LAYERS)} "
                                   f"already used")
        net = layout.tie_nets[0]
        text = case.current(net)
        point = re.search(r"\+ ROUTED \S+ \( (\d+) (\d+)", text)
        if not point:
            raise plant.PlantError(f"{net} has no routed wiring")
        x, y = int(point.group(1)), int(point.group(2))
        case.replace_net(net, text.rstrip().rstrip(";").rstrip()
                         + f"\n      NEW {layer} ( {x} {y} ) ( {x + 1920} * ) ;")
        change = f"{net} given a 1.92 um {layer} wire at ({x / 1000}, {y / 1000}) um"
        pattern = rf"FAIL tie net layers: {passing} of {total} tie nets .* also on .*\b{layer}\b"
    case.write(path)
    return change, pattern


# Check a good layout and the planted faults of plant.py, all with the same pending file and used list
def run_set(good, work, args, pending, used, label):
    failed = 0
    with_list = f" and {used}" if used else ""
    status, lines, seconds = run_check(good, args, os.path.join(work, "good.log"), pending, used)
    verdict = lines[-1] if lines else "no output"
    if status == 0 and verdict in ("SPARE CHECK PASS", "SPARE CHECK OPEN"):
        print(f"spare cases: ok {label} ended {verdict.split()[-1]} with {pending}{with_list} in {seconds:.1f} s")
        for line in lines:
            if line.startswith("spare check: OPEN"):
                print(f"    {line}")
    else:
        print(f"spare cases: FAIL {label} exited {status} with {pending}{with_list}: {verdict}")
        for line in lines:
            if line.startswith("spare check: FAIL") or line.startswith("spare check: OPEN"):
                print(f"    {line}")
        failed += 1
    good_line = next((line for line in lines if TIE_LINE.match(line)), None)

    # Plant the faults
    command = [sys.executable, os.path.join(HERE, "plant.py"), good, work]
    if args.lef:
        command += ["--lef", args.lef]
    if subprocess.run(command).returncode != 0:
        print(f"spare cases: FAIL the faults could not be planted in {label}")
        return failed + 1, 1
    with open(os.path.join(work, "expected.txt")) as expected:
        cases = [line.rstrip("\n").split("\t") for line in expected if line.strip()]

    # Plant the tie net layer case again, on a net that does not offend in the good layout
    names = [case[0] for case in cases]
    at = names.index(TIE_CASE) if TIE_CASE in names else len(cases)
    del cases[at:at + 1]
    runs = len(cases) + 2
    try:
        change, pattern = plant_tie_case(good, os.path.join(work, f"{TIE_CASE}.def"), good_line)
        cases.insert(at, [TIE_CASE, pattern, change])
        with open(os.path.join(work, "expected.txt"), "w") as expected:
            expected.writelines("\t".join(case) + "\n" for case in cases)
        print(f"spare cases: wrote {TIE_CASE}.def again, {change}", flush=True)
    except (OSError, plant.PlantError) as error:
        print(f"spare cases: FAIL {TIE_CASE} could not be planted: {error}")
        failed += 1

    # Check each planted layout, which must fail with its own line
    for name, pattern, change in cases:
        layout = os.path.join(work, f"{name}.def")
        case_pending = None if name == TIE_CASE else pending
        status, lines, seconds = run_check(layout, args, os.path.join(work, f"{name}.log"), case_pending, used)
        failed += not expect_failure(name, change, pattern, status, lines, seconds)
    return failed, runs


def expect_failure(name, change, pattern, status, lines, seconds):
    matched = [line for line in lines if re.search(pattern, line)]
    if status != 0 and lines and lines[-1] == "SPARE CHECK FAIL" and matched:
        print(f"spare cases: ok {name} ({change}) failed in {seconds:.1f} s: {matched[0]}")
        return True
    print(f"spare cases: FAIL {name} ({change}) exited {status}, no line matching '{pattern}'")
    for line in lines:
        if line.startswith("spare check: FAIL") or line.startswith("SPARE CHECK"):
            print(f"    {line}")
    return False


# Write the used layout's own pending file
# The given file's coverage-after-use rows are for the release's own used
# spares, so they make way for a row for each used kind whose coverage the
# planted change breaks, as a real change here would. Other failures get none.
def used_pending(args, work, used_list):
    rows = []
    if args.pending:
        with open(args.pending) as source:
            rows = [line.rstrip("\n") + "\n" for line in source if line.strip() and not line.startswith(AFTER_USE)]
    path = os.path.join(work, "pending")
    with open(path, "w") as target:
        target.writelines(rows)

    # Read the kinds of the used spares
    with open(used_list) as listed:
        names = [line.split()[0] for line in listed if line.strip() and not line.startswith("#")]
    used = {}
    for name in names:
        match = plant.CLUSTER_CELL.match(name)
        if match and match.group(2) != "tie":
            used.setdefault(match.group(2), []).append(name)

    # Check the used layout once without rows for it
    summary = os.path.join(work, "used_good_coverage.json")
    status, lines, seconds = run_check(os.path.join(work, "used_good.def"), args,
                                       os.path.join(work, "used_good_coverage.log"), path, used_list, summary)
    try:
        with open(summary) as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as error:
        raise plant.PlantError(f"the check of used_good.def wrote no summary ({error}), "
                               f"last line '{lines[-1] if lines else 'no output'}'")
    if not any(check["check"].startswith(AFTER_USE_CHECK) for check in checks):
        raise plant.PlantError("the check of used_good.def reported no coverage after use")

    # Add a row for each kind whose coverage the use breaks
    added = []
    for check in checks:
        kind = check["check"][len(AFTER_USE_CHECK):] if check["check"].startswith(AFTER_USE_CHECK) else None
        if kind in used and check["status"] == "FAIL":
            key = AFTER_USE + kind
            added.append(f"{key}  the used layout of the spare cases uses {', '.join(used[kind])}, "
                         f"and the {kind} spares that are left give {check['result']}\n")
    with open(path, "a") as target:
        target.writelines(added)
    word = "row" if len(added) == 1 else "rows"
    print(f"spare cases: used layout checked in {seconds:.1f} s, {len(added)} coverage-after-use {word} added "
          f"to {path}", flush=True)
    for row in added:
        print(f"    {row.rstrip()}")
    return path


# Plant the layout with used spares and its own cases, then the first faults again on it
def run_used(args):
    work = os.path.join(args.work, "used")
    os.makedirs(work)
    command = [sys.executable, os.path.join(HERE, "plant.py"), args.good, work, "--used-cases"]
    if args.lef:
        command += ["--lef", args.lef]
    if args.used:
        command += ["--used", args.used]
    if subprocess.run(command).returncode != 0:
        print("spare cases: FAIL the used spare layouts could not be planted")
        return 1, 1
    with open(os.path.join(work, "expected.txt")) as expected:
        cases = [line.rstrip("\n").split("\t") for line in expected if line.strip()]
    used_list = os.path.join(work, "used_good.txt")
    try:
        pending = used_pending(args, work, used_list)
    except (OSError, plant.PlantError) as error:
        print(f"spare cases: FAIL the used layout's pending file could not be written: {error}")
        return 1, 1

    # Check the used layout's own cases
    failed = 0
    for name, pattern, change, used in cases[1:]:
        used = os.path.join(work, used) if used else None
        status, lines, seconds = run_check(os.path.join(work, f"{name}.def"), args, os.path.join(work, f"{name}.log"),
                                           pending, used)
        failed += not expect_failure(name, change, pattern, status, lines, seconds)

    print(f"spare cases: the first faults again, on the used layout ({cases[0][2]}) with its list")
    folder = os.path.join(work, "faults")
    os.makedirs(folder)
    more_failed, runs = run_set(os.path.join(work, "used_good.def"), folder, args, pending, used_list, "used layout")
    return failed + more_failed, len(cases) - 1 + runs


def main():
    parser = argparse.ArgumentParser(description="Run the spare check on a good DEF and on planted faults.")
    parser.add_argument("good", help="good routed DEF, which must pass or stand open")
    parser.add_argument("work", help="folder for the planted DEFs and the logs")
    parser.add_argument("--recipe", default=os.path.join(ROOT, "flow", "spare_cluster.txt"))
    parser.add_argument("--lef", help="standard-cell LEF")
    parser.add_argument("--pending", default=os.path.join(ROOT, "tb", "pending"),
                        help="pending file for the good DEF and every case but the tie net layer one")
    parser.add_argument("--used", help="spares that the good DEF uses, '<instance> <master> <role>' a line")
    args = parser.parse_args()

    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    failed, runs = run_set(args.good, args.work, args, args.pending, args.used, "good layout")
    used_failed, used_runs = run_used(args)

    failed += used_failed
    if failed:
        print(f"SPARE CASES FAIL: {failed} of {runs + used_runs}")
        return 1
    print(f"SPARE CASES PASS: good layout and used layout passed or stood open, {runs + used_runs - 2} planted "
          f"layouts failed as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
