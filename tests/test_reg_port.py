#!/usr/bin/env python3
"""Register port bridge unit test."""

import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "sq_reg_port_tb.sv")
BRIDGE = os.path.join(ROOT, "rtl", "sq_reg_port.sv")
BROKEN_BRIDGE = os.path.join(ROOT, "tests", "cases", "sq_reg_port_broken.sv")
SYNCHRONIZER = os.path.join(ROOT, "rtl", "synchronizer.sv")

# Start reg_clk at several offsets against clk; the phase also drifts within each run.
PHASES_PS = [0, 2500, 5000, 7777]
TIME_LIMIT_S = 120


def simulate(bridge, phase, work):
    """Compile and run the bench, return (case results, error text or None)."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return {}, f"{tool} not found"
    image = os.path.join(work, os.path.basename(bridge) + ".vvp")
    if not os.path.exists(image):
        build = subprocess.run(
            ["iverilog", "-g2012", "-o", image, BENCH, bridge, SYNCHRONIZER],
            capture_output=True, text=True)
        if build.returncode != 0:
            return {}, "compile failed:\n" + build.stdout + build.stderr
    try:
        run = subprocess.run(["vvp", "-n", image, f"+phase={phase}"],
                             capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        return {}, "simulation timed out"
    results = {}
    finished = False
    details = 0
    for line in run.stdout.splitlines():
        if line.startswith("CASE "):
            results[line.split()[1]] = None
        elif line.startswith("PASS "):
            results[line.split()[1]] = True
        elif re.match(r"FAIL \S+: \d+ errors$", line):
            results[line.split()[1].rstrip(":")] = False
        elif line.startswith("FAIL "):
            details += 1
            if details <= 5:
                print("    " + line)
        elif line.startswith("RESULT "):
            finished = True
    if details > 5:
        print(f"    ... {details - 5} more failure lines")
    if run.returncode != 0 or not finished:
        return results, "simulation did not finish:\n" + run.stderr
    unfinished = [name for name, passed in results.items() if passed is None]
    if unfinished:
        return results, "cases without a verdict: " + ", ".join(unfinished)
    return results, None


def main():
    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory(prefix="sq_reg_port_") as work:
        for phase in PHASES_PS:
            print(f"bridge, reg_clk phase {phase} ps")
            results, error = simulate(BRIDGE, phase, work)
            if error:
                print("  FAIL " + error)
                failed += 1
            for name, verdict in results.items():
                if verdict is None:
                    continue
                print(f"  {'PASS' if verdict else 'FAIL'} {name}")
                passed += verdict
                failed += not verdict

        # Run the broken copy, which must fail
        print("broken bridge, reg_clk phase 0 ps (must fail)")
        results, error = simulate(BROKEN_BRIDGE, 0, work)
        rejected = [name for name, verdict in results.items() if verdict is False]
        if error and not results:
            print("  FAIL " + error)
            failed += 1
        elif rejected:
            print("  PASS broken copy rejected by " + ", ".join(rejected))
            passed += 1
        else:
            print("  FAIL broken copy passed every case")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def test_reg_port():
    assert main() == 0


if __name__ == "__main__":
    sys.exit(main())
