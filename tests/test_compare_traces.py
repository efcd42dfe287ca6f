"""The trace comparison reads a compressed reference, rejects a damaged one and leaves out only the ports named."""

import gzip
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).parent / "trace" / "compare_traces.py"
HEADER = "cycle clk a b\n"


def run(reference, current):
    return subprocess.run([sys.executable, str(SCRIPT), str(reference), str(current)],
                          capture_output=True, text=True)


def write(path, text):
    if path.suffix == ".gz":
        with gzip.open(path, "wt") as handle:
            handle.write(text)
    else:
        path.write_text(text)


def test_compressed_reference_identical(tmp_path):
    body = HEADER + "1 1 0 f\n2 1 1 e\n"
    write(tmp_path / "ref.trace.gz", body)
    write(tmp_path / "cur.trace", body)
    result = run(tmp_path / "ref.trace.gz", tmp_path / "cur.trace")
    assert result.returncode == 0, result.stdout
    assert "identical" in result.stdout


def test_compressed_reference_differs(tmp_path):
    write(tmp_path / "ref.trace.gz", HEADER + "1 1 0 f\n2 1 1 e\n")
    write(tmp_path / "cur.trace", HEADER + "1 1 0 f\n2 1 1 d\n")
    result = run(tmp_path / "ref.trace.gz", tmp_path / "cur.trace")
    assert result.returncode == 1
    assert "first difference at cycle 2" in result.stdout


def test_truncated_compressed_reference_is_broken(tmp_path):
    write(tmp_path / "ref.trace.gz", HEADER + "1 1 0 f\n2 1 1 e\n")
    data = (tmp_path / "ref.trace.gz").read_bytes()
    (tmp_path / "cut.trace.gz").write_bytes(data[: len(data) // 2])
    write(tmp_path / "cur.trace", HEADER + "1 1 0 f\n2 1 1 e\n")
    result = run(tmp_path / "cut.trace.gz", tmp_path / "cur.trace")
    assert result.returncode == 2, result.stdout


def test_missing_reference_is_broken(tmp_path):
    write(tmp_path / "cur.trace", HEADER + "1 1 0 f\n")
    result = run(tmp_path / "none.trace.gz", tmp_path / "cur.trace")
    assert result.returncode == 2


WAIT_PORTS = "fw0_wait,fw0_wait_index,fw1_wait,fw1_wait_index"
FREEZE_TRACE = Path(__file__).parent / "cases" / "freeze" / "rtl-freeze.trace.gz"
WAIT_HEADER = "cycle fw0_status fw0_wait fw0_wait_index sd_ready fw1_wait fw1_wait_index\n"


def run_leaving_out(reference, current, ports=WAIT_PORTS):
    return subprocess.run([sys.executable, str(SCRIPT), str(reference), str(current), "--leave-out", ports],
                          capture_output=True, text=True)


def test_left_out_ports_may_differ(tmp_path):
    write(tmp_path / "ref.trace", WAIT_HEADER + "1 2 0 00 1 0 00\n2 2 0 00 1 0 00\n")
    write(tmp_path / "cur.trace", WAIT_HEADER + "1 2 1 0d 1 0 00\n2 2 0 00 1 1 1f\n")
    result = run_leaving_out(tmp_path / "ref.trace", tmp_path / "cur.trace")
    assert result.returncode == 0, result.stdout
    assert "the ports left out differ in 2 cycles" in result.stdout
    assert "2 cycles, 2 ports, identical" in result.stdout
    assert run(tmp_path / "ref.trace", tmp_path / "cur.trace").returncode == 1


def test_other_port_still_compared(tmp_path):
    write(tmp_path / "ref.trace", WAIT_HEADER + "1 2 0 00 1 0 00\n2 2 0 00 1 0 00\n")
    write(tmp_path / "cur.trace", WAIT_HEADER + "1 2 1 0d 1 0 00\n2 2 0 00 0 0 00\n")
    result = run_leaving_out(tmp_path / "ref.trace", tmp_path / "cur.trace")
    assert result.returncode == 1, result.stdout
    assert "first difference at cycle 2, in 1 of 2 ports" in result.stdout
    assert "sd_ready" in result.stdout


def test_unknown_left_out_port_is_broken(tmp_path):
    write(tmp_path / "ref.trace", WAIT_HEADER + "1 2 0 00 1 0 00\n")
    result = run_leaving_out(tmp_path / "ref.trace", tmp_path / "ref.trace", WAIT_PORTS + ",fw2_wait")
    assert result.returncode == 2
    assert "fw2_wait" in result.stdout


def test_nothing_left_to_compare_is_broken(tmp_path):
    write(tmp_path / "ref.trace", "cycle fw0_wait\n1 0\n")
    result = run_leaving_out(tmp_path / "ref.trace", tmp_path / "ref.trace", "fw0_wait")
    assert result.returncode == 2


def b0_like_trace(path, change=None):
    """Write the frozen trace with the wait pins set on every level-one REPLAY, like a trace of B0.

    change names a port whose value is changed in cycle 900.
    """
    with gzip.open(FREEZE_TRACE, "rt") as handle:
        lines = handle.read().splitlines()
    header = lines[0].split()
    column = {name: index for index, name in enumerate(header)}
    rows = [line.split() for line in lines[1:]]
    waits = 0
    for row in rows:
        for pipe in (0, 1):
            if row[column[f"fw{pipe}_valid"]] == "1" and row[column[f"fw{pipe}_status"]] == "2":
                row[column[f"fw{pipe}_wait"]] = "1"
                row[column[f"fw{pipe}_wait_index"]] = f"{int(row[0]) % 16:02x}"
                waits += 1
    if change is not None:
        value = rows[899][column[change]]
        rows[899][column[change]] = "0" * (len(value) - 1) + ("1" if value[-1] == "0" else "0")
    path.write_text("\n".join([lines[0]] + [" ".join(row) for row in rows]) + "\n")
    return waits


def test_b0_like_trace_against_freeze(tmp_path):
    assert b0_like_trace(tmp_path / "b0.trace") > 100
    result = run_leaving_out(FREEZE_TRACE, tmp_path / "b0.trace")
    assert result.returncode == 0, result.stdout
    assert "51 ports, identical" in result.stdout
    assert run(FREEZE_TRACE, tmp_path / "b0.trace").returncode == 1


@pytest.mark.parametrize("port", ["fw1_status", "sd_ready", "dc_data", "st_age", "reg_rdata"])
def test_b0_like_trace_with_another_port_changed(tmp_path, port):
    b0_like_trace(tmp_path / "b0.trace", change=port)
    result = run_leaving_out(FREEZE_TRACE, tmp_path / "b0.trace")
    assert result.returncode == 1, result.stdout
    assert "first difference at cycle 900, in 1 of 51 ports" in result.stdout
    assert f"  {port} " in result.stdout
