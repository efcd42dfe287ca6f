#!/usr/bin/env python3
"""Port trace of a store_queue netlist."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HARNESS = os.path.join(ROOT, "tests", "trace", "trace_harness.sv")
MACRO_MODELS = os.path.join(ROOT, "rtl", "models")
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))
from run_scan_shift import prepare_models  # noqa: E402

# Start every flop of the kit with QN at 1. The flops store the complement of D and
# synthesis feeds D with the register's next value, so the register starts at 0, as
# the RTL trace starts with --x-initial 0.
FLOP_PRIMITIVE = "altos_dff"
FLOP_START = "1'b1"

# Compile the model in many small files. Verilator otherwise makes one file for each
# compile job, and one file of the whole netlist took over 4 GB in the compiler.
OUTPUT_GROUPS = 48


def fail(message):
    print("gate-trace: FAIL " + message, flush=True)
    return 1


def start_flops_at_zero(primitives):
    """Give the flop primitive an initial value, return an error text or None."""
    with open(primitives) as handle:
        text = handle.read()
    pattern = rf"(^primitive {FLOP_PRIMITIVE} \(q,.*?\n\s*reg q;\n)"
    text, count = re.subn(pattern, rf"\1\tinitial q = {FLOP_START};\n", text, flags=re.S | re.M)
    if count != 1:
        return f"found {count} definitions of {FLOP_PRIMITIVE} in {primitives}, expected 1"
    with open(primitives, "w") as handle:
        handle.write(text)
    return None


def bench_files(bench_root):
    """Return the testbench files, include options, top and clock period of design.json."""
    design = json.load(open(os.path.join(bench_root, "design.json")))
    bench = design["bench"]
    files = [os.path.join(bench_root, name) for name in bench["files"]]
    includes = ["-I" + os.path.join(bench_root, name) for name in bench["inc"]]
    return files, includes, bench["top"], design["clocks"][0]["period_ns"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the final database")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--trace", required=True, help="trace file to write")
    parser.add_argument("--bench-root", default=ROOT, help="tree that holds the testbench and its design.json")
    parser.add_argument("--plusargs", default="", help="more plusargs for the run, such as +stepping=B0")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs")
    parser.add_argument("--time-limit", type=int, default=3600, help="seconds for the run")
    options = parser.parse_args()
    start = time.time()
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)
    print(f"gate-trace: {options.netlist}, testbench of {options.bench_root}", flush=True)

    # Check the tools and inputs
    for tool in ("verilator", "timeout"):
        if shutil.which(tool) is None:
            return fail(f"{tool} not found")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    print(f"gate-trace: {shutil.which('verilator')}, {version}", flush=True)
    macros = sorted(os.path.join(MACRO_MODELS, name) for name in os.listdir(MACRO_MODELS) if name.endswith(".v"))
    try:
        files, includes, top, period_ns = bench_files(options.bench_root)
    except (OSError, KeyError, ValueError) as error:
        return fail(f"cannot read the testbench list: {error}")
    missing = [path for path in [options.netlist, HARNESS] + macros + files if not os.path.isfile(path)]
    if missing or not macros:
        return fail("missing " + (", ".join(missing) or f"register file models in {MACRO_MODELS}"))

    # Write the run-time copies of the kit's cell models
    kit_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    models, error = prepare_models(kit_dir, os.path.join(out, "models"))
    if error:
        return fail(error)
    error = start_flops_at_zero(models[0])
    if error:
        return fail(error)
    print(f"gate-trace: {len(models)} model files written to {out}/models", flush=True)

    # Build the testbench around the netlist, with the recorder bound to store_queue
    # Every X and initial value is 0, as in the RTL trace, so the register files start empty.
    step = time.time()
    build_log = os.path.join(out, "build.log")
    print(f"gate-trace: building {top} (log in {build_log})", flush=True)
    shutil.rmtree(os.path.join(out, "obj"), ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-SPECIFYIGN", "--x-assign", "0", "--x-initial", "0", "--threads", "1", "-j", str(options.jobs),
               "--output-groups", str(OUTPUT_GROUPS),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", top, "-Mdir", os.path.join(out, "obj"), "-o", "gate_bench"]
    command += includes + models + macros + [os.path.abspath(options.netlist)] + files + [HARNESS]
    with open(build_log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(build_log) as log:
            for line in log.readlines()[-20:]:
                print("    " + line.rstrip())
        return fail(f"build failed with exit {status}, log in {build_log}")
    print(f"gate-trace: built in {time.time() - step:.0f} s", flush=True)

    # Run the workload test with the scan enable at 0, as the testbench drives it
    step = time.time()
    trace = os.path.abspath(options.trace)
    os.makedirs(os.path.dirname(trace), exist_ok=True)
    if os.path.exists(trace):
        os.remove(trace)
    run_log = os.path.join(out, "run.log")
    command = ["timeout", str(options.time_limit), os.path.join(out, "obj", "gate_bench"),
               "+verilator+rand+reset+0", "+test=workload", f"+period_ns={period_ns:g}", f"+trace={trace}"]
    command += options.plusargs.split()
    print(f"gate-trace: running {' '.join(command[3:])} (limit {options.time_limit} s)", flush=True)
    with open(run_log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(run_log) as log:
        lines = log.read().splitlines()
    for line in lines:
        if not line.startswith("- "):
            print("    " + line)
    if status == 124:
        return fail(f"run did not finish in {options.time_limit} s")
    if status != 0:
        return fail(f"run failed with exit {status}, log in {run_log}")
    if not any("cycles recorded in total" in line for line in lines):
        return fail("run ended without closing the trace")
    if not os.path.isfile(trace) or os.path.getsize(trace) == 0:
        return fail("no trace written")
    print(f"gate-trace: simulated in {time.time() - step:.0f} s, {time.time() - start:.0f} s in all", flush=True)

    # The trace stays usable when the testbench reports errors, so only say so
    if not any(line.startswith("BENCH PASS") for line in lines):
        print("gate-trace: note, the testbench did not pass on this netlist", flush=True)
    with open(trace) as handle:
        cycles = sum(1 for _ in handle) - 1
    print(f"gate-trace: wrote {trace} ({cycles} cycles)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
