#!/usr/bin/env python3
"""Port trace comparison."""

import argparse
import gzip
import sys

PORTS_SHOWN = 12

# Exit codes: identical, different, not comparable
SAME = 0
DIFFERENT = 1
BROKEN = 2


class TraceError(Exception):
    pass


def read_trace(path):
    """Return the header fields and the rows, checking every line."""
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            lines = handle.read().splitlines()
    except (OSError, EOFError) as error:
        raise TraceError(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")
    if not lines:
        raise TraceError(f"{path} is empty")
    header = lines[0].split()
    if not header or header[0] != "cycle":
        raise TraceError(f"{path}: the header line does not start with 'cycle'")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != len(header):
            raise TraceError(f"{path} line {number}: {len(fields)} fields, header has {len(header)}")
        if not fields[0].isdigit() or int(fields[0]) != len(rows) + 1:
            raise TraceError(f"{path} line {number}: cycle '{fields[0]}', expected {len(rows) + 1}")
        for name, value in zip(header[1:], fields[1:]):
            if any(digit not in "0123456789abcdef" for digit in value):
                raise TraceError(f"{path} line {number}: {name} value '{value}' is not hex")
        rows.append(fields)
    if not rows:
        raise TraceError(f"{path} has no cycles")
    return header, rows


def compared_columns(header, left_out):
    """Return the columns to compare, every port but those left out."""
    unknown = [name for name in left_out if name not in header[1:]]
    if unknown:
        raise TraceError(f"ports to leave out not in the traces: {' '.join(unknown)}")
    columns = [index for index in range(1, len(header)) if header[index] not in left_out]
    if not columns:
        raise TraceError("every port is left out, nothing to compare")
    return columns


def compare(reference_path, current_path, left_out=()):
    reference_header, reference_rows = read_trace(reference_path)
    current_header, current_rows = read_trace(current_path)
    if reference_header != current_header:
        print("trace-compare: the two traces record different ports")
        print("  reference: " + " ".join(reference_header))
        print("  current:   " + " ".join(current_header))
        return DIFFERENT
    columns = compared_columns(reference_header, left_out)
    left_out_columns = [index for index in range(1, len(reference_header)) if index not in columns]
    if left_out_columns:
        print(f"trace-compare: leaving out {' '.join(reference_header[index] for index in left_out_columns)}")

    # Find the first cycle where any compared port differs
    differing_cycles = 0
    left_out_cycles = 0
    first = None
    for reference, current in zip(reference_rows, current_rows):
        if any(reference[index] != current[index] for index in columns):
            differing_cycles += 1
            if first is None:
                first = (reference, current)
        if any(reference[index] != current[index] for index in left_out_columns):
            left_out_cycles += 1
    if left_out_columns:
        print(f"trace-compare: the ports left out differ in {left_out_cycles} cycles")

    if first is not None:
        reference, current = first
        ports = [index for index in columns if reference[index] != current[index]]
        print(f"trace-compare: first difference at cycle {reference[0]}, in {len(ports)} of {len(columns)} ports")
        print(f"  {'port':<16} {'reference':>18} {'current':>18}")
        for index in ports[:PORTS_SHOWN]:
            print(f"  {reference_header[index]:<16} {reference[index]:>18} {current[index]:>18}")
        if len(ports) > PORTS_SHOWN:
            print(f"  ... {len(ports) - PORTS_SHOWN} more ports")
        print(f"trace-compare: {differing_cycles} of {min(len(reference_rows), len(current_rows))} common cycles differ")
    if len(reference_rows) != len(current_rows):
        print(f"trace-compare: reference has {len(reference_rows)} cycles, current {len(current_rows)}")
    if first is not None or len(reference_rows) != len(current_rows):
        return DIFFERENT

    print(f"trace-compare: {len(current_rows)} cycles, {len(columns)} ports, identical")
    return SAME


def main():
    parser = argparse.ArgumentParser(description="Compare two port traces cycle by cycle.")
    parser.add_argument("reference", metavar="REFERENCE_TRACE")
    parser.add_argument("current", metavar="CURRENT_TRACE")
    parser.add_argument("--leave-out", metavar="PORTS", action="append", default=[],
                        help="comma-separated ports not to compare, which must be in both traces")
    arguments = parser.parse_args()
    left_out = [name for group in arguments.leave_out for name in group.split(",") if name]
    try:
        return compare(arguments.reference, arguments.current, left_out)
    except TraceError as error:
        print(f"trace-compare: {error}")
        return BROKEN


if __name__ == "__main__":
    sys.exit(main())
