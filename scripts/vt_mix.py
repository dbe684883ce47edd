#!/usr/bin/env python3
"""Vt mix of an ASAP7 netlist (Verilog or DEF), against the SLVT limit."""

import argparse
import collections
import re
import sys

FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
# Taps, fill and decap hold no logic, so they stay out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(\w+)\s+\S+\s*\(", re.MULTILINE)
DEF_CELL = re.compile(r"^\s*-\s+\S+\s+(\w+)_ASAP7_75t_(\w+)\b", re.MULTILINE)


def count_flavors(text):
    pattern = DEF_CELL if re.search(r"^\s*COMPONENTS\s+\d+", text, re.MULTILINE) else VERILOG_CELL
    counts = collections.Counter()
    for cell, flavor in pattern.findall(text):
        if not PHYSICAL.match(cell):
            counts[FLAVORS.get(flavor, flavor)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist or DEF")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"vt_mix: {error}", file=sys.stderr)
        return 2
    counts = count_flavors(text)
    total = sum(counts.values())
    if total == 0:
        print(f"vt_mix: no kit cells found in {args.netlist}", file=sys.stderr)
        return 2

    print(f"{'flavor':8} {'cells':>8} {'share':>8}")
    for flavor, count in counts.most_common():
        print(f"{flavor:8} {count:8d} {100.0 * count / total:7.2f}%")
    print(f"{'total':8} {total:8d}")
    slvt = 100.0 * counts["SLVT"] / total
    if slvt > args.max_slvt:
        print(f"FAIL: SLVT is {slvt:.2f}% of cells, over {args.max_slvt:g}%")
        return 1
    print(f"PASS: SLVT is {slvt:.2f}% of cells, at most {args.max_slvt:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
