#!/usr/bin/env python3
"""RAM wrapper and macro model unit test."""

import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "ram_wrappers_tb.sv")
WRAPPERS = [os.path.join(ROOT, "rtl", "ram_32x46.sv"), os.path.join(ROOT, "rtl", "ram_64x64.sv")]
SMALL_MODEL = os.path.join(ROOT, "rtl", "models", "fakeregfile_32x46.v")
LARGE_MODEL = os.path.join(ROOT, "rtl", "models", "fakeregfile_64x64.v")
BROKEN_SMALL_MODEL = os.path.join(ROOT, "tests", "cases", "fakeregfile_32x46_or_write.v")
SEEDS = [1, 2, 3]


def simulate(small_model, seed, work):
    """Return the failure count of one run, or None with a reason when it could not run."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return None, f"{tool} not found"
    image = os.path.join(work, os.path.basename(small_model) + ".vvp")
    if not os.path.exists(image):
        build = subprocess.run(
            ["iverilog", "-g2012", "-o", image, BENCH, *WRAPPERS, small_model, LARGE_MODEL],
            capture_output=True, text=True)
        if build.returncode != 0:
            return None, "compile failed:\n" + build.stdout + build.stderr
    try:
        run = subprocess.run(["vvp", "-n", image, f"+seed={seed}"],
                             capture_output=True, text=True, timeout=60)
    except subprocess.TimeoutExpired:
        return None, "simulation timed out"
    for line in run.stdout.splitlines():
        found = re.match(r"RESULT (\d+) failures", line)
        if found:
            return int(found.group(1)), None
    return None, "no RESULT line:\n" + run.stdout[-2000:] + run.stderr


def main():
    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory(prefix="ram_wrappers_") as work:
        for seed in SEEDS:
            failures, error = simulate(SMALL_MODEL, seed, work)
            if error or failures:
                print(f"FAIL seed {seed}: {error or f'{failures} mismatches'}")
                failed += 1
            else:
                print(f"PASS seed {seed}")
                passed += 1

        # Run the model that ORs writes, which must fail
        failures, error = simulate(BROKEN_SMALL_MODEL, 1, work)
        if error:
            print(f"FAIL broken model: {error}")
            failed += 1
        elif failures:
            print(f"PASS broken model rejected with {failures} mismatches")
            passed += 1
        else:
            print("FAIL broken model passed")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def test_ram_wrappers():
    assert main() == 0


if __name__ == "__main__":
    sys.exit(main())
