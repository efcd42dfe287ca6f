#!/bin/bash
# Port trace of one source tree
set -euo pipefail

[ $# -eq 3 ] || { echo "usage: $0 SOURCE_ROOT WORK_DIR TRACE_FILE"; exit 1; }
source_root=$1
work_dir=$2
trace_file=$3
project_root="$(cd "$(dirname "$0")/../.." && pwd)"
harness="$project_root/tests/trace/trace_harness.sv"
threads=${CHECK_THREADS:-2}
python=${PYTHON:-python3}
run_seconds=${TRACE_SECONDS:-60}
# A patched copy, such as stepping B0's, can bring its own testbench and plusargs
bench_root=${TRACE_BENCH_ROOT:-$project_root}
plusargs=${TRACE_PLUSARGS:-}

# Check the tools
for tool in verilator timeout "$python"; do
    command -v "$tool" > /dev/null || { echo "trace: $tool not found"; exit 1; }
done
[ -f "$source_root/design.json" ] || { echo "trace: $source_root/design.json not found"; exit 1; }
[ -f "$harness" ] || { echo "trace: $harness not found"; exit 1; }
echo "trace: $(command -v verilator), $(verilator --version)"

# List the RTL of the traced tree, and the testbench and clock period of the project
sources=$("$python" - "$source_root" "$bench_root" <<'EOF'
import json, os, sys
root, project = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(root, "design.json")))
models = os.path.join(root, "rtl", "models")
files = [os.path.join(root, name) for name in design["files"]]
files += sorted(os.path.join(models, name) for name in os.listdir(models) if name.endswith(".v"))
bench = json.load(open(os.path.join(project, "design.json")))
print("rtl " + " ".join(files))
print("bench " + " ".join(os.path.join(project, name) for name in bench["bench"]["files"]))
print("include " + " ".join("-I" + os.path.join(project, name) for name in bench["bench"]["inc"]))
print("top " + bench["bench"]["top"])
print("period %g" % bench["clocks"][0]["period_ns"])
EOF
) || { echo "trace: cannot read the file lists"; exit 1; }
field() { sed -n "s/^$1 //p" <<< "$sources"; }
rtl_files=$(field rtl)
bench_files=$(field bench)
include_options=$(field include)
bench_top=$(field top)
period_ns=$(field period)
for file in $rtl_files $bench_files; do
    [ -f "$file" ] || { echo "trace: $file is listed but missing"; exit 1; }
done

# Build the testbench with the recorder bound to store_queue, with every X and initial value at 0.
# The C++ is compiled at -O0, which halves the build time. The run takes under a second either way.
echo "trace: building $bench_top with the RTL of $source_root (log in $work_dir/build.log)"
mkdir -p "$work_dir" "$(dirname "$trace_file")"
rm -rf "$work_dir/obj"
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal \
    --x-assign 0 --x-initial 0 --threads 1 -j "$threads" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module "$bench_top" -Mdir "$work_dir/obj" -o trace_bench \
    $include_options $rtl_files $bench_files "$harness" > "$work_dir/build.log" 2>&1 \
    || { tail -20 "$work_dir/build.log"; echo "trace: build failed, log in $work_dir/build.log"; exit 1; }
echo "trace: built in $((SECONDS - start)) s"

# Run the workload test
echo "trace: running +test=workload +period_ns=$period_ns $plusargs (limit $run_seconds s)"
rm -f "$trace_file"
status=0
timeout "$run_seconds" "$work_dir/obj/trace_bench" +verilator+rand+reset+0 +test=workload \
    +period_ns="$period_ns" +trace="$trace_file" $plusargs > "$work_dir/run.log" 2>&1 || status=$?
grep -v "^- " "$work_dir/run.log" | sed 's/^/    /' || true
if [ $status -eq 124 ]; then
    echo "trace: run did not finish in $run_seconds s"; exit 1
fi
if [ $status -ne 0 ]; then
    echo "trace: run failed with exit status $status, log in $work_dir/run.log"; exit 1
fi
grep -q "cycles recorded in total" "$work_dir/run.log" || { echo "trace: run ended without closing the trace"; exit 1; }
[ -s "$trace_file" ] || { echo "trace: no trace written"; exit 1; }

# The trace stays usable for a comparison when the testbench reports errors, so only say so
if ! grep -q "^BENCH PASS" "$work_dir/run.log"; then
    echo "trace: note, the testbench did not pass on this RTL"
fi
echo "trace: wrote $trace_file ($(($(wc -l < "$trace_file") - 1)) cycles)"
