#!/usr/bin/env python3
"""Exhaustive check of the brick bank map."""

import argparse
import itertools
import sys

SPEC_BANK = "x2^y0^y1,x0^x2^y0,y1^w0,x1^y2^w1"


def parse_bank(expression):
    """Bank bits from XOR terms such as x2^y0, bit 3 first."""
    bits = []
    for term in expression.split(","):
        factors = []
        for name in term.strip().split("^"):
            name = name.strip()
            if name[0] not in "xyw" or not name[1:].isdigit():
                raise ValueError(f"bad term {name!r}")
            factors.append(("xyw".index(name[0]), int(name[1:])))
        bits.append(factors)
    if len(bits) != 4:
        raise ValueError("a bank needs four bits")

    def bank(x, y, w):
        coordinates = (x, y, w)
        value = 0
        for factors in bits:
            bit = 0
            for which, index in factors:
                bit ^= (coordinates[which] >> index) & 1
            value = value << 1 | bit
        return value

    return bank


def address(x, y):
    return (x >> 1) << 4 | (y >> 1)


class Checker:
    def __init__(self, bank):
        self.bank = bank
        self.failures = 0
        self.checks = 0

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures += 1
            if self.failures <= 10:
                print("FAIL", message)

    def distinct_banks(self, words, message):
        """Distinct words of a set must sit in distinct banks."""
        words = set(words)
        banks = [self.bank(x, y, w) for x, y, w in words]
        self.expect(len(set(banks)) == len(banks), message)


def word_of(z, layout):
    return z >> 2 if layout == "forward" else z >> 1


def run(bank_expression):
    bank = parse_bank(bank_expression)
    check = Checker(bank)
    columns = list(itertools.product(range(32), range(32)))

    # one-to-one
    seen = {}
    for x, y in columns:
        for w in range(4):
            key = (bank(x, y, w), address(x, y))
            check.expect(key not in seen, f"words {seen.get(key)} and {(x, y, w)} share bank and address {key}")
            seen[key] = (x, y, w)
    check.expect(len(seen) == 16 * 256, "map does not cover 16 banks of 256 words")

    # fill beats
    for x, y in columns:
        check.distinct_banks([(x, y, w) for w in range(4)], f"fill beat x={x} y={y}")

    # 2x2 footprints in every plane, both layouts
    for layout, depth in (("forward", 16), ("transpose", 8)):
        for x, y in columns:
            for z in range(depth):
                for plane in "xyz":
                    corners = []
                    for a, b in itertools.product((0, 1), repeat=2):
                        if plane == "x":
                            point = (x, y + a, z + b)
                        elif plane == "y":
                            point = (x + a, y, z + b)
                        else:
                            point = (x + a, y + b, z)
                        if point[0] < 32 and point[1] < 32 and point[2] < depth:
                            corners.append((point[0], point[1], word_of(point[2], layout)))
                    check.distinct_banks(corners, f"{layout} footprint in {plane} plane at {(x, y, z)}")

    # every slice reaches all banks
    for index in range(32):
        check.expect(len({bank(index, y, w) for y in range(32) for w in range(4)}) == 16, f"x slice {index}")
        check.expect(len({bank(x, index, w) for x in range(32) for w in range(4)}) == 16, f"y slice {index}")
    for w in range(4):
        check.expect(len({bank(x, y, w) for x, y in columns}) == 16, f"z slice of word {w}")

    # conflict-free windows: 8 rows by 2 words in x and y slices
    for fixed in range(32):
        for row in range(32 - 7):
            for w in range(3):
                rows = range(row, row + 8)
                words = (w, w + 1)
                where = f"slice {fixed} rows {row}+8 words {w}+2"
                check.distinct_banks([(fixed, r, v) for r in rows for v in words], f"x {where}")
                check.distinct_banks([(r, fixed, v) for r in rows for v in words], f"y {where}")

    # conflict-free windows in z slices: 3 x 3, 4 x 2 and 2 x 4 words
    for w in range(4):
        for width, height in ((3, 3), (4, 2), (2, 4)):
            for x in range(33 - width):
                for y in range(33 - height):
                    window = [(x + a, y + b, w) for a in range(width) for b in range(height)]
                    check.distinct_banks(window, f"z slice word {w} window {width}x{height} at {(x, y)}")

    return check


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", default=SPEC_BANK,
                        help=f"bank bits as XOR terms, bit 3 first (default {SPEC_BANK})")
    args = parser.parse_args()
    try:
        check = run(args.bank)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    print(f"bank map {args.bank}: {check.checks} checks, {check.failures} failures")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
