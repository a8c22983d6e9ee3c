#!/usr/bin/env python3
# Mask XOR check on planted GDS copies

import argparse
import json
import pathlib
import shutil
import subprocess
import sys
import time

here = pathlib.Path(__file__).resolve().parent
check = here.parents[2] / "scripts" / "check_mask_xor.py"

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="sealed and filled GDS to plant the cases in")
parser.add_argument("--work", required=True, help="folder for the planted copies and the reports")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

work = pathlib.Path(args.work)
misses = []


def say(message):
    print(f"mask xor cases: {message}", flush=True)


# Plant the copies
say(f"planting into {work}")
if subprocess.run([sys.executable, str(here / "plant.py"), args.reference,
                   "--work", str(work)]).returncode:
    say("FAIL planting stopped")
    print("MASK XOR CASES FAIL", flush=True)
    sys.exit(1)
cases = json.loads((work / "cases.json").read_text())["cases"]
empty_estimate = work / "empty.estimate.txt"
empty_estimate.write_text("# no metal change expected\n")


# Check one planted copy against its expectation
def judge(case, returncode, output, report):
    problems = []
    verdict_lines = [line for line in output.splitlines() if line.startswith("MASK XOR ")]
    verdict = verdict_lines[-1] if verdict_lines else "no verdict line"
    wanted = "MASK XOR PASS" if case["expect"] == "pass" else "MASK XOR FAIL"
    if verdict != wanted:
        problems.append(f"ended with {verdict!r}, expected {wanted!r}")
    if (returncode == 0) != (case["expect"] == "pass"):
        problems.append(f"exit code {returncode}")
    if "message" in case:
        if not any(case["message"] in failure for failure in report.get("failures", [])):
            problems.append(f"no failure mentions {case['message']!r}")
        return problems

    layers = {entry["name"]: entry for entry in report.get("layers", [])}
    entry = layers.get(case["layer"])
    if entry is None:
        return problems + [f"{case['layer']} is not in the report"]
    if abs(entry["xor_area_um2"] - case["area_um2"]) > 1e-3:
        problems.append(f"{case['layer']} xor {entry['xor_area_um2']} um2, "
                        f"planted {case['area_um2']} um2")
    if "texts" in case and entry["text_changes"] != case["texts"]:
        problems.append(f"{case['layer']} has {entry['text_changes']} text changes, "
                        f"planted {case['texts']}")
    if case["expect"] == "fail" and not entry["status"].startswith("FAIL"):
        problems.append(f"{case['layer']} has status {entry['status']!r}")
    if "estimate_um2" in case and abs(entry.get("estimate_um2", -1) - case["estimate_um2"]) > 1e-6:
        problems.append(f"{case['layer']} estimate read as {entry.get('estimate_um2')} um2, "
                        f"given {case['estimate_um2']} um2")
    if case["expect"] == "pass" and not entry["status"].startswith("OVER ESTIMATE"):
        problems.append(f"{case['layer']} is not marked over its estimate: {entry['status']!r}")

    # Only the moved cell may change more than its one layer
    changed = sorted(name for name, item in layers.items()
                     if item["xor_area_um2"] > 0 or item["text_changes"] > 0)
    if case["name"] != "moved_cell" and changed != [case["layer"]]:
        problems.append(f"changed layers {changed}, expected only {case['layer']}")
    return problems


results = []
for case in cases:
    report = work / case["name"]
    shutil.rmtree(report, ignore_errors=True)
    estimate = case.get("estimate", str(empty_estimate))
    command = [sys.executable, str(check), args.reference, case["gds"], "--estimate", estimate,
               "--report", str(report), "--threads", str(args.threads)]
    say(f"{case['name']}: expected to {case['expect']}, log in {report}.log")
    started = time.time()
    with open(f"{report}.log", "w") as log:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(run.stdout)
    seconds = time.time() - started
    summary = {}
    if (report / "mask_xor.json").is_file():
        summary = json.loads((report / "mask_xor.json").read_text())
    problems = judge(case, run.returncode, run.stdout, summary)
    for line in summary.get("failures", [])[:3]:
        say(f"  {line}")
    if problems:
        misses.append(case["name"])
        for problem in problems:
            say(f"  MISS {problem}")
    say(f"{case['name']}: {'MISS' if problems else 'as expected'}, {seconds:.0f} s")
    results.append({"case": case["name"], "expect": case["expect"], "returncode": run.returncode,
                    "seconds": round(seconds, 1), "problems": problems})

(work / "cases_result.json").write_text(json.dumps(results, indent=2) + "\n")
if misses:
    say(f"{len(misses)} of {len(cases)} cases missed: {' '.join(misses)}")
    print("MASK XOR CASES FAIL", flush=True)
    sys.exit(1)
say(f"all {len(cases)} cases as expected")
print("MASK XOR CASES PASS", flush=True)
