#!/usr/bin/env python3
# ============================================================================
# compare_revisions.py
# Registers and scan chains of both revisions
# ============================================================================

import argparse
import csv
import re
import sys

FLOP = re.compile(r"^\s*(sg13g2_s?df\w+)\s+(\\\S+|\S+)\s*\(", re.M)
COLUMNS = ["chain", "scan_in", "scan_out", "clock", "edge", "length", "position", "instance"]


def registers(path):
    with open(path) as handle:
        found = {name.lstrip("\\"): master for master, name in FLOP.findall(handle.read())}
    if not found:
        raise SystemExit(f"REVISIONS FAIL no flip-flops in {path}")
    return found


def chains(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise SystemExit(f"REVISIONS FAIL {path} has columns {reader.fieldnames}")
        rows = [tuple(row[column] for column in COLUMNS) for row in reader]
    if not rows:
        raise SystemExit(f"REVISIONS FAIL no chain rows in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist_a")
    parser.add_argument("netlist_b")
    parser.add_argument("chains_a")
    parser.add_argument("chains_b")
    args = parser.parse_args()

    failures = []

    # Register names, with scan and plain flip-flops told apart
    flops_a = registers(args.netlist_a)
    flops_b = registers(args.netlist_b)
    for name in sorted(set(flops_a) - set(flops_b)):
        failures.append(f"register {name} only in revision A")
    for name in sorted(set(flops_b) - set(flops_a)):
        failures.append(f"register {name} only in revision B")
    for name in sorted(set(flops_a) & set(flops_b)):
        scan_a = flops_a[name].startswith("sg13g2_sdf")
        scan_b = flops_b[name].startswith("sg13g2_sdf")
        if scan_a != scan_b:
            failures.append(f"register {name} is a scan flip-flop in one revision only")

    # Chain tables, row by row
    rows_a = chains(args.chains_a)
    rows_b = chains(args.chains_b)
    if len(rows_a) != len(rows_b):
        failures.append(f"chain tables have {len(rows_a)} and {len(rows_b)} rows")
    for row_a, row_b in zip(rows_a, rows_b):
        if row_a != row_b:
            failures.append(f"chain {row_a[0]}: position {row_a[6]} is {row_a[7]} in A and "
                            f"chain {row_b[0]} position {row_b[6]} {row_b[7]} in B")
    chained = {row[7] for row in rows_a}
    for name in sorted(set(flops_a) - chained):
        if flops_a[name].startswith("sg13g2_sdf"):
            failures.append(f"scan flip-flop {name} is in no chain of revision A")

    for line in failures[:50]:
        print(f"DIFF {line}")
    if len(failures) > 50:
        print(f"DIFF ... {len(failures) - 50} more")
    print(f"{len(flops_a)} registers in A, {len(flops_b)} in B, {len(rows_a)} chain positions")
    print("REVISIONS FAIL" if failures else "REVISIONS PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
