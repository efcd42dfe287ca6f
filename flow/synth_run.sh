#!/bin/bash
# Repeatable synthesis run
#
# Usage: flow/synth_run.sh OUT_DIR [SOURCE_ROOT]
#
# Yosys keeps different equivalent bits from run to run unless it runs on one thread, without
# address randomization, from the same path and with the same environment. So the sources and
# scripts are copied to one fixed folder and synthesized there, one run at a time on a machine,
# and the results are copied to OUT_DIR.
set -euo pipefail

out_dir=$1
source_root=${2:-.}
stage=/tmp/store_queue-synth
yosys=$(command -v "${YOSYS:-yosys}") || { echo "synth: ${YOSYS:-yosys} not found"; exit 1; }
python=$(command -v python3) || { echo "synth: python3 not found"; exit 1; }
mkdir -p "$out_dir"

# Wait for any other synthesis run on this machine
exec 9> /tmp/store_queue-synth.lock
flock 9

# Copy the scripts, design.json and its files
rm -rf "$stage"
mkdir -p "$stage/flow" "$stage/build/synth"
cp flow/setup.tcl flow/synth.tcl flow/clock_gate_map.v "$stage/flow/"
cp "$source_root/design.json" "$stage/"
for file in $("$python" -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
        "$source_root/design.json"); do
    mkdir -p "$stage/$(dirname "$file")"
    cp "$source_root/$file" "$stage/$file"
done

# Run Yosys on one thread, in a fixed environment, without address randomization
settings=(BUILD=build "L1_DEPTH=${L1_DEPTH:-}" THREADS=1 YOSYS_MAX_THREADS=1)
for name in SYNTH_ADDER SYNTH_ABC_SEARCH SYNTH_ABC SYNTH_VT_SEARCH SYNTH_VT_LOGIC \
        SYNTH_DELAY_SEARCH SYNTH_DELAY; do
    if [ -n "${!name+set}" ]; then
        settings+=("$name=${!name}")
    fi
done
status=0
(cd "$stage" && env -i PATH="$(dirname "$yosys"):/usr/local/bin:/usr/bin:/bin" HOME="$stage" \
    LC_ALL=C TMPDIR=/tmp "${settings[@]}" \
    setarch "$(uname -m)" -R "$yosys" -q -l build/synth/synth.log -c flow/synth.tcl) || status=$?

# Copy the results, the log too when Yosys failed
cp "$stage"/build/synth/* "$out_dir/"
rm -rf "$stage"
if [ $status -ne 0 ]; then
    echo "synth: yosys exited $status, log in $out_dir/synth.log"
    exit $status
fi
