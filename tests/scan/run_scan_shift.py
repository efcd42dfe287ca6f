#!/usr/bin/env python3
"""Scan shift simulation of a stitched store_queue database."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
WRITE_NETLIST = os.path.join(ROOT, "tests", "scan", "write_netlist.tcl")
MACRO_MODELS = ["rtl/models/fakeregfile_32x46.v", "rtl/models/fakeregfile_64x64.v"]
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
FLAVOURS = ["R", "L", "SL"]
ICARUS_MAJOR = 13
CHAINS = 17
CLOCKS = {"clk": 0, "reg_clk": 1}

# Delay every flop and latch output by 10 ps (one step of the models'
# timescale) in the run-time copies. With zero-delay models, a flop whose clock
# passes through more cells than the flop before it could otherwise capture
# that flop's new value.
OUTPUT_DELAY = "#0.01"


def fail(message):
    print("scan: FAIL " + message, flush=True)
    return 1


def check_tools():
    """Return an error text or None."""
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            return f"{tool} not found"
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    match = re.match(r"Icarus Verilog version (\d+)\.", version[0] if version else "")
    if match is None:
        return "cannot read the version of iverilog"
    if int(match.group(1)) < ICARUS_MAJOR:
        return f"{shutil.which('iverilog')} is {version[0]}, Icarus {ICARUS_MAJOR} or later is needed"
    print(f"scan: {shutil.which('iverilog')}, {version[0]}", flush=True)
    return None


def read_chains(path):
    """Return ({index: (clock, length, parity)}, error text or None)."""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 10 and fields[8] == "flops":
                index = int(fields[1])
                current = {"index": index, "clock": fields[3], "count": int(fields[9]),
                           "flops": 0, "inverted": 0, "out": False}
                chains[index] = current
            elif fields[0] == "flop" and len(fields) == 4 and current is not None:
                if int(fields[1]) != current["flops"]:
                    return chains, f"{path}:{number}: flop {fields[1]} out of order"
                if fields[3] not in ("direct", "inverted"):
                    return chains, f"{path}:{number}: unknown polarity {fields[3]}"
                current["flops"] += 1
                current["inverted"] += fields[3] == "inverted"
            elif fields[0] == "out" and len(fields) == 3 and current is not None:
                if fields[2] not in ("direct", "inverted"):
                    return chains, f"{path}:{number}: unknown polarity {fields[2]}"
                current["inverted"] += fields[2] == "inverted"
                current["out"] = True
                current = None
            else:
                return chains, f"{path}:{number}: cannot read '{line.strip()}'"

    # Hold the list to 16 clk chains and one reg_clk chain, each closed by its out line
    for index in range(CHAINS):
        chain = chains.get(index)
        clock = "reg_clk" if index == CHAINS - 1 else "clk"
        if chain is None:
            return chains, f"chain {index} is missing from {path}"
        if chain["clock"] != clock:
            return chains, f"chain {index} is on {chain['clock']}, not {clock}"
        if not chain["out"]:
            return chains, f"chain {index} has no out line"
        if chain["flops"] != chain["count"] or chain["flops"] == 0:
            return chains, f"chain {index} lists {chain['flops']} flops, its header says {chain['count']}"
    extra = sorted(set(chains) - set(range(CHAINS)))
    if extra:
        return chains, f"{path} holds unexpected chains {extra}"
    return chains, None


def prepare_models(kit_dir, out):
    """Write run-time copies of the cell models for each flavour, return (files, error text)."""
    os.makedirs(out, exist_ok=True)
    primitives = {}
    files = []
    for name in CELL_MODELS:
        path = os.path.join(kit_dir, name)
        if not os.path.isfile(path):
            return files, f"cell model {path} not found"
        with open(path) as handle:
            text = handle.read()

        # Keep each primitive once, because every kit file repeats them
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        text = re.sub(r"^primitive \w+.*?^endprimitive\n?", "", text, flags=re.S | re.M)

        # Delay the outputs of flops and latches
        if "SEQ" in name:
            text, count = re.subn(r"\bbuf \((QN?), (int_fwire_\w+)\);",
                                  rf"buf {OUTPUT_DELAY} (\1, \2);", text)
            if count < 20:
                return files, f"only {count} flop outputs found to delay in {path}"

        # Rename the cells for each threshold flavour
        for flavour in FLAVOURS:
            copy = os.path.join(out, name.replace("_RVT_", f"_{flavour}_"))
            with open(copy, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(copy)
    if not primitives:
        return files, "no primitives found in the kit models"
    copy = os.path.join(out, "primitives.v")
    with open(copy, "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + "\n\n".join(primitives.values()) + "\n")
    files.insert(0, copy)
    return files, None


def write_netlist(odb, netlist, case, log_path):
    """Write the netlist of the database, after the case if any, and return an error text or None."""
    environment = dict(os.environ, ODB=odb, NETLIST=netlist, CASE=case or "")
    with open(log_path, "w") as log:
        run = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", WRITE_NETLIST],
                             stdout=log, stderr=subprocess.STDOUT, env=environment)
    with open(log_path) as log:
        for line in log:
            if line.startswith("scan:") or "ERROR" in line:
                print(line.rstrip(), flush=True)
    if run.returncode != 0 or not os.path.isfile(netlist):
        return f"openroad exited with {run.returncode}, log in {log_path}"
    return None


def compile_bench(files, image, log_path):
    """Build the bench with Icarus, return an error text or None."""
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image] + files
    run = subprocess.run(command, capture_output=True, text=True)
    with open(log_path, "w") as log:
        log.write(run.stdout + run.stderr)
    messages = [line for line in (run.stdout + run.stderr).splitlines() if line.strip()]
    sorry = [line for line in messages if "sorry: ifnone with an edge-sensitive path" in line]
    others = [line for line in messages if line not in sorry]

    # The models' specify blocks are not simulated, so their 'sorry' lines are only counted
    if sorry:
        print(f"scan: note: {len(sorry)} 'ifnone with an edge-sensitive path' lines from the models' specify blocks")
    for line in others[:20]:
        print("scan: iverilog: " + line, flush=True)
    if run.returncode != 0:
        return f"iverilog exited with {run.returncode}, log in {log_path}"
    return None


def run_bench(image, chain_list, log_path, time_limit):
    """Run the bench and stream its progress, return (verdict line or None, error text or None)."""
    command = ["vvp", "-n", image, f"+chains={chain_list}"]
    verdict = None
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        expired = threading.Event()
        timer = threading.Timer(time_limit, lambda: (expired.set(), process.kill()))
        timer.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan:"):
                print(line.rstrip(), flush=True)
            if line.startswith("scan: PASS") or re.match(r"scan: FAIL \d+ failures", line):
                verdict = line.strip()
        status = process.wait()
        timer.cancel()
    if expired.is_set():
        return None, f"simulation did not finish in {time_limit} s"
    if verdict is None:
        return None, f"simulation ended without a verdict (exit {status}), log in {log_path}"
    if verdict.startswith("scan: PASS") and status != 0:
        return None, f"simulation passed but exited with {status}"
    return verdict, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="stitched database")
    parser.add_argument("--chains", required=True, help="chain file of the stitch stage")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--case", help="Tcl case that damages the database before the netlist is written")
    parser.add_argument("--must-fail", action="store_true",
                        help="pass only when the simulation runs to a verdict and finds a failing chain")
    parser.add_argument("--time-limit", type=int, default=1800)
    options = parser.parse_args()
    start = time.time()
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)
    label = os.path.basename(options.case) if options.case else "good database"
    print(f"scan: {label}: {options.odb}, chains from {options.chains}", flush=True)

    # Check the tools and inputs
    error = check_tools()
    if error:
        return fail(error)
    kit_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    inputs = [options.odb, options.chains, BENCH, WRITE_NETLIST] + [os.path.join(ROOT, name) for name in MACRO_MODELS]
    if options.case:
        inputs.append(options.case)
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        return fail("missing " + ", ".join(missing))

    # Read the chain file
    chains, error = read_chains(options.chains)
    if error:
        return fail(error)
    chain_list = os.path.join(out, "chain_list.txt")
    with open(chain_list, "w") as handle:
        for index in range(CHAINS):
            chain = chains[index]
            handle.write(f"{index} {CLOCKS[chain['clock']]} {chain['flops']} {chain['inverted'] % 2}\n")
    lengths = [chains[index]["flops"] for index in range(CHAINS)]
    print(f"scan: {CHAINS} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain", flush=True)

    # Write the netlist and the models
    step = time.time()
    netlist = os.path.join(out, "store_queue.v")
    error = write_netlist(os.path.abspath(options.odb), netlist, options.case and os.path.abspath(options.case),
                          os.path.join(out, "write_netlist.log"))
    if error:
        return fail(error)
    models, error = prepare_models(kit_dir, os.path.join(out, "models"))
    if error:
        return fail(error)
    print(f"scan: netlist and {len(models)} model files written in {time.time() - step:.0f} s", flush=True)

    # Compile and run
    step = time.time()
    image = os.path.join(out, "scan_shift.vvp")
    files = models + [os.path.join(ROOT, name) for name in MACRO_MODELS] + [netlist, BENCH]
    error = compile_bench(files, image, os.path.join(out, "iverilog.log"))
    if error:
        return fail(error)
    print(f"scan: compiled in {time.time() - step:.0f} s", flush=True)
    step = time.time()
    verdict, error = run_bench(image, chain_list, os.path.join(out, "simulation.log"), options.time_limit)
    if error:
        return fail(error)
    print(f"scan: simulated in {time.time() - step:.0f} s, {time.time() - start:.0f} s in all", flush=True)

    passed = verdict.startswith("scan: PASS")
    if options.must_fail:
        if passed:
            return fail(f"{label} was not rejected")
        print(f"scan: {label} rejected as expected", flush=True)
        return 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
