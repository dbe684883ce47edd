#!/usr/bin/env python3
"""Fails on negative slack or a router violation of the routed design that signoff/pending does not list.

Reads the stage's timing summary (lines '== STAGE CORNER: setup WNS x ps TNS y ps, hold WNS ...') and
its router report; a negative slack needs a pending row 'NAME:slack', a violation 'NAME:routing'.
"""
import re
import sys


def pending_keys(path):
    keys = set()
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return keys
    for line in lines:
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def listed(keys, name, check):
    return any(key in keys for key in (f"{name}:{check}", f"{name}:*", f"{name}:{check}:*"))


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: route_gate.py NAME TIMING_REPORT DRC_REPORT PENDING")
    name, timing, drc, pending = sys.argv[1:]
    keys = pending_keys(pending)
    failures = []
    lines = [line for line in open(timing) if line.startswith("== ")]
    if not lines:
        sys.exit(f"route_gate: no timing summary in {timing}")
    for line in lines:
        found = re.match(r"== (\S+) (\S+): setup WNS (\S+) ps TNS \S+ ps, hold WNS (\S+) ps", line)
        if not found:
            sys.exit(f"route_gate: unparsed line in {timing}: {line.strip()}")
        stage, corner, setup, hold = found.group(1), found.group(2), float(found.group(3)), float(found.group(4))
        print(f"{stage} {corner}: setup {setup:+.1f} ps, hold {hold:+.1f} ps")
        for check, slack in (("setup", setup), ("hold", hold)):
            if slack < 0 and not listed(keys, name, "slack"):
                failures.append(f"{check} slack {slack:+.1f} ps at {corner}, not in {pending}")
    violations = len(re.findall(r"violation type:", open(drc).read()))
    print(f"router violations: {violations}")
    if violations and not listed(keys, name, "routing"):
        failures.append(f"{violations} router violations, not in {pending}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("route_gate: PASS")


if __name__ == "__main__":
    main()
