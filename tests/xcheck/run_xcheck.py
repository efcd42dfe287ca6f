#!/usr/bin/env python3
"""Four-state reset check."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(REPOSITORY, "tests", "xcheck", "xcheck_tb.sv")

# Folder of the design.json and RTL under test, the repository unless --root names a copy
ROOT = REPOSITORY
MODELS = ["rtl/models/fakeregfile_32x46.v", "rtl/models/fakeregfile_64x64.v"]
CHECKS = ["control_known", "data_known", "zero_in_reset", "traffic_ran"]
TIME_LIMIT_S = 50

# Icarus 12 did not finish the good run in 120 s, so older versions are refused
ICARUS_MAJOR = 13

# The broken copy replaces one design file and must fail this check
BROKEN_FILE = os.path.join(REPOSITORY, "tests", "cases", "xcheck", "sq_commit_no_reset.sv")
BROKEN_REPLACES = "rtl/sq_commit.sv"
BROKEN_MUST_FAIL = "control_known"


def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)["files"]


def check_tools():
    """Return an error text or None, and print the Icarus version used."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return f"{tool} not found"
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    match = re.match(r"Icarus Verilog version (\d+)\.", version[0] if version else "")
    if match is None:
        return "cannot read the version of iverilog"
    print(f"xcheck: {shutil.which('iverilog')}, {version[0]}")
    if int(match.group(1)) < ICARUS_MAJOR:
        return f"Icarus {ICARUS_MAJOR} or later is needed"
    return None


def compile_bench(files, image):
    """Build the bench with Icarus, return an error text or None."""
    missing = [name for name in files if not os.path.isfile(os.path.join(ROOT, name))]
    if missing:
        return "missing source files: " + ", ".join(missing)
    command = ["iverilog", "-g2012", "-s", "xcheck_tb", "-o", image] + files + [BENCH]
    build = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    messages = (build.stdout + build.stderr).splitlines()

    # Show each place once, because Icarus repeats a 'sorry' for every instance
    places = []
    for line in messages:
        line = re.sub(r" \(the process will be sensitive.*", "", line)
        if line.strip() and line not in places:
            places.append(line)
    if build.returncode != 0:
        return "iverilog failed:\n      " + "\n      ".join(places[:20])
    for line in places:
        print("    note: " + line)
    return None


def run_bench(image, log_path):
    """Run the bench, return ({check: verdict}, error text or None)."""
    try:
        run = subprocess.run(["vvp", "-n", image], cwd=ROOT, capture_output=True, text=True,
                             timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        return {}, f"simulation did not finish in {TIME_LIMIT_S} s"
    with open(log_path, "w") as handle:
        handle.write(run.stdout + run.stderr)
    verdicts = {}
    finished = False
    for line in run.stdout.splitlines():
        if line.startswith("xcheck:") or line.startswith("XFAIL"):
            print("    " + line)
        elif line.startswith("CHECK "):
            fields = line.split()
            if len(fields) < 3 or fields[2] not in ("PASS", "FAIL"):
                return verdicts, "unparsed line: " + line
            verdicts[fields[1]] = fields[2] == "PASS"
            print("    " + line)
        elif line == "DONE":
            finished = True
    if run.returncode != 0 or not finished:
        return verdicts, f"simulation ended without DONE (exit {run.returncode}), log in {log_path}"
    absent = [name for name in CHECKS if name not in verdicts]
    if absent:
        return verdicts, "no verdict for " + ", ".join(absent)
    return verdicts, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "build", "xcheck"))
    parser.add_argument("--root", default=REPOSITORY,
                        help="folder holding the design.json and RTL to check, such as a patched copy")
    options = parser.parse_args()
    global ROOT
    ROOT = os.path.abspath(options.root)
    print(f"xcheck: design from {os.path.join(ROOT, 'design.json')}")
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)
    passed = 0
    failed = 0

    # Check the simulator
    error = check_tools()
    if error:
        print("  FAIL " + error)
        print("0 passed, 1 failed")
        return 1

    # Run the design as listed in design.json
    files = design_files() + MODELS
    print("xcheck: compiling store_queue with iverilog -g2012")
    error = compile_bench(files, os.path.join(out, "design.vvp"))
    verdicts = {}
    if error is None:
        print("xcheck: simulating")
        verdicts, error = run_bench(os.path.join(out, "design.vvp"), os.path.join(out, "design.log"))
    for name in CHECKS:
        verdict = verdicts.get(name)
        if verdict is None:
            continue
        print(f"  {'PASS' if verdict else 'FAIL'} {name}")
        passed += verdict
        failed += not verdict
    if error:
        print("  FAIL " + error)
        failed += 1

    # Run the broken copy, which must be caught
    print(f"xcheck: broken copy {BROKEN_FILE} in place of {BROKEN_REPLACES} (must fail)")
    if BROKEN_REPLACES not in files:
        print(f"  FAIL {BROKEN_REPLACES} is no longer a design file")
        failed += 1
    else:
        broken_files = [BROKEN_FILE if name == BROKEN_REPLACES else name for name in files]
        error = compile_bench(broken_files, os.path.join(out, "broken.vvp"))
        verdicts = {}
        if error is None:
            verdicts, error = run_bench(os.path.join(out, "broken.vvp"), os.path.join(out, "broken.log"))
        if error:
            print("  FAIL broken copy did not run to a verdict: " + error)
            failed += 1
        elif verdicts.get(BROKEN_MUST_FAIL) is False:
            print(f"  PASS broken copy rejected by {BROKEN_MUST_FAIL}")
            passed += 1
        else:
            print(f"  FAIL broken copy passed {BROKEN_MUST_FAIL}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
