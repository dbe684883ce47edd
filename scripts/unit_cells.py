#!/usr/bin/env python3
"""Sums a synthesis cell report by module into cells per unit (instances of one module together)."""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py REPORT")
    count = None
    units = {}
    for line in open(sys.argv[1]):
        found = re.match(r"\s+(\d+)\s+[\d.]+\s+cells$", line)
        if found:
            count = int(found.group(1))
            continue
        found = re.search(r"Chip area for module '\\?([^']+)'", line)
        if found and count is not None:
            unit = re.split(r"\$|__", found.group(1))[0]
            units[unit] = units.get(unit, 0) + count
            count = None
    if not units:
        sys.exit("unit_cells.py: no module counts in " + sys.argv[1])
    for unit, cells in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{unit:24s} {cells:8d}")
    print(f"{'total':24s} {sum(units.values()):8d}")


if __name__ == "__main__":
    main()
