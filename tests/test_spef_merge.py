#!/usr/bin/env python3
"""Unit test of the merge of an extraction with estimates (flow/spef_merge.tcl).

The B0 ECO times its change on A0's extraction for the nets whose pins did not change and on
estimates for the others. The cases in tests/cases/spef_merge are an extraction in pF and
ohm with a name map, and estimates in fF and kohm with names written out, as OpenROAD writes
each. The merge must keep the unchanged net's extraction, leave out the changed net's
extraction, take the changed and new nets' estimates in the extraction's units, and fail on a
unit that it does not know.
"""

import os
import re
import shutil
import subprocess
import tempfile

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MERGE = os.path.join(ROOT, "flow", "spef_merge.tcl")
CASES = os.path.join(ROOT, "tests", "cases", "spef_merge")


def run_merge(estimate, work):
    """Run merge_spef in OpenROAD's Tcl, and return (exit code, output, merged text)."""
    if shutil.which("openroad") is None:
        pytest.fail("openroad not found, so the merge cannot run")
    merged = os.path.join(work, "merged.spef")
    script = os.path.join(work, "merge.tcl")
    with open(script, "w") as file:
        file.write(f"source {{{MERGE}}}\n"
                   f"set changed [dict create {{changed[0]}} 1 new_net 1]\n"
                   f"puts \"result: [merge_spef {{{os.path.join(CASES, 'extraction.spef')}}} "
                   f"{{{os.path.join(CASES, estimate)}}} $changed {{{merged}}}]\"\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                         capture_output=True, text=True, timeout=120)
    text = open(merged).read() if os.path.exists(merged) else ""
    return run.returncode, run.stdout + run.stderr, text


def net_blocks(text):
    """Return {net name: block lines} of a SPEF text."""
    blocks = {}
    name = None
    for line in text.splitlines():
        found = re.match(r"^\*D_NET\s+(\S+)", line)
        if found:
            name = found.group(1)
            blocks[name] = []
        if name is not None:
            blocks[name].append(line)
            if line.startswith("*END"):
                name = None
    return blocks


def test_merge_keeps_extraction_and_converts_estimates():
    with tempfile.TemporaryDirectory() as work:
        code, output, text = run_merge("estimate.spef", work)
        assert code == 0, output
        assert "result: 2 1 2" in output, output
        blocks = net_blocks(text)
        # The unchanged net keeps its extraction under its name map reference
        assert blocks["*1"][0] == "*D_NET *1 0.004"
        assert "1 *3:Y *1:1 20.0 " in blocks["*1"]
        # The changed net's extraction is left out, and its estimate comes in pF and ohm
        assert "*2" not in blocks
        changed = blocks["changed\\[0\\]"]
        assert re.match(r"^\*D_NET changed\\\[0\\\] 0\.0025\d*$", changed[0]), changed[0]
        assert any(re.match(r"^1 changed\\\[0\\\]:1 0\.0025\d*$", line) for line in changed), changed
        assert any(re.match(r"^1 u_load:Y changed\\\[0\\\]:1 40\.0\d*$", line) for line in changed), changed
        # A name map reference of the estimates is written out
        assert any(re.match(r"^2 changed\\\[0\\\]:1 u_new:A 60\.0\d*$", line) for line in changed), changed
        assert any(line.startswith("*I u_new:A I") for line in changed), changed
        new = blocks["new_net"]
        assert re.match(r"^\*D_NET new_net 0\.00125\d*$", new[0]), new[0]
        assert any(re.match(r"^1 u_new:Y new_net:1 500\.0\d*$", line) for line in new), new
        # An estimate of a net that did not change is not taken
        assert "kept_net" not in blocks


def test_merge_fails_on_an_unknown_unit():
    with tempfile.TemporaryDirectory() as work:
        code, output, _ = run_merge("estimate_unknown_unit.spef", work)
        assert code == 1, output
        assert "check: FAIL unknown SPEF unit '1 XF' for C" in output, output
