#!/usr/bin/env python3
"""Timing table generator on broken copies of a sign-off run"""

import filecmp
import json
import os
import shutil
import subprocess
import sys


# Copy a run's report without every item and figure of one mode
def drop_mode(run_dir, case_dir, mode):
    with open(os.path.join(run_dir, "report.json")) as report_file:
        report = json.load(report_file)
    for check in report["checks"].values():
        check["items"] = [item for item in check["items"] if f"/{mode}/" not in item["name"] + "/"]
        check["figures"] = {name: value for name, value in check["figures"].items() if f"_{mode}_" not in name}
    report["figures"] = {name: value for name, value in report["figures"].items() if f"_{mode}_" not in name}
    with open(os.path.join(case_dir, "report.json"), "w") as report_file:
        json.dump(report, report_file)
    os.symlink(os.path.abspath(os.path.join(run_dir, "timing")), os.path.join(case_dir, "timing"))


# Link a run's sessions, with one session's endpoint slack left out
def drop_slack(run_dir, case_dir, mode, corner):
    shutil.copy(os.path.join(run_dir, "report.json"), case_dir)
    timing = os.path.join(run_dir, "timing")
    for each_mode in os.listdir(timing):
        os.makedirs(os.path.join(case_dir, "timing", each_mode))
        for each_corner in os.listdir(os.path.join(timing, each_mode)):
            source = os.path.abspath(os.path.join(timing, each_mode, each_corner))
            target = os.path.join(case_dir, "timing", each_mode, each_corner)
            if (each_mode, each_corner) != (mode, corner):
                os.symlink(source, target)
                continue
            os.makedirs(target)
            with open(os.path.join(source, "sta.tsv")) as session, \
                    open(os.path.join(target, "sta.tsv"), "w") as copy:
                copy.writelines(line for line in session if not line.startswith("slack\t"))


def main():
    if len(sys.argv) != 3:
        print("usage: run_cases.py RUN_DIR WORK_DIR")
        return 2
    run_dir, work = sys.argv[1:]
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # case name, edit, text the generator must fail with
    cases = [
        ("no_scan_mode", lambda case: drop_mode(run_dir, case, "scan"), "no slack item setup/scan/"),
        ("no_endpoint_slack", lambda case: drop_slack(run_dir, case, "capture", "fast_1p32V_m40C"),
         "capture/fast_1p32V_m40C/sta.tsv has no setup slack"),
    ]

    failed = 0
    for name, edit, expected in cases:
        case = os.path.join(work, name)
        os.makedirs(case)
        edit(case)
        doc = os.path.join(work, f"{name}.rst")
        shutil.copy("doc/timing.rst", doc)
        print(f"timing table cases: {name}, expecting '{expected}'")
        result = subprocess.run([sys.executable, "scripts/timing_table.py", case, "--run", name,
                                 "--commit", "none", "--doc", doc], capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if "FAIL" in line]
        if result.returncode == 0:
            print(f"timing table cases: FAIL {name}: the generator wrote a table")
            failed += 1
        elif not any(expected in line for line in lines):
            print(f"timing table cases: FAIL {name}: the generator failed otherwise: {lines or result.stderr[-300:]}")
            failed += 1
        elif not filecmp.cmp(doc, "doc/timing.rst", shallow=False):
            print(f"timing table cases: FAIL {name}: the generator failed but changed the document")
            failed += 1
        else:
            print(f"timing table cases: ok {name}: {lines[0]}")

    if failed:
        print(f"TIMING TABLE CASES FAIL: {failed}")
        return 1
    print("TIMING TABLE CASES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
