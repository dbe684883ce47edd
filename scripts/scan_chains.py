#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and write their lengths and polarities."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    masters = {}
    pins = {}
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        masters[name] = master
        pins[name] = dict(PIN.findall(body))
        for pin, net in pins[name].items():
            loads[net].append((name, pin))
    return masters, pins, loads


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_inverter(master):
    return re.match(r"(CK)?INV", master) is not None


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


# Next SI pin or scan_out port behind a net, through the buffers and
# inverters that repair put on it; returns (kind, item, inversions)
def next_stages(net, masters, pins, loads):
    found = []
    frontier = [(net, 0)]
    for _ in range(16):
        further = []
        for current, inversions in frontier:
            if current.startswith("scan_out["):
                found.append(("port", current, inversions))
            for inst, pin in loads.get(current, []):
                master = masters[inst]
                if pin == "SI" and is_scan_flop(master):
                    found.append(("flop", inst, inversions))
                elif pin == "A" and (is_buffer(master) or is_inverter(master)):
                    output = pins[inst].get("Y")
                    if output:
                        further.append((output, inversions + is_inverter(master)))
        frontier = further
        if not frontier:
            break
    return found


def trace(chain, masters, pins, loads):
    net = f"scan_in[{chain}]"
    flops = []
    inverters = 0
    seen = set()
    while True:
        stages = next_stages(net, masters, pins, loads)
        if len(stages) != 1:
            where = flops[-1] if flops else net
            names = ", ".join(item for _, item, _ in stages) or "nothing"
            raise ValueError(f"chain {chain} after {where} reaches {names}")
        kind, item, inversions = stages[0]
        inverters += inversions
        if kind == "port":
            if item != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} ends on {item}")
            return flops, inverters
        if item in seen:
            raise ValueError(f"chain {chain} meets {item} twice")
        seen.add(item)
        flops.append(item)
        net = pins[item].get("QN")
        if not net:
            raise ValueError(f"chain {chain} stops at {item}, whose QN is open")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("header", help="SystemVerilog include with the chains' lengths and polarities")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    masters, pins, loads = read_netlist(args.netlist)
    lengths = []
    polarities = []
    on_chain = 0
    for chain in range(args.chains):
        try:
            flops, inverters = trace(chain, masters, pins, loads)
        except ValueError as error:
            print(f"FAIL: {error}")
            return 1
        # SDFH has only QN, so each flop inverts as well
        inverts = (len(flops) + inverters) % 2
        lengths.append(len(flops))
        polarities.append(inverts)
        on_chain += len(flops)
        print(f"Chain {chain}: {len(flops)} flops, {inverters} inverters between them, "
              f"scan_out {'inverted' if inverts else 'true'}")

    scan_flops = sum(1 for master in masters.values() if is_scan_flop(master))
    print(f"{on_chain} of {scan_flops} scan flops on chains")
    if on_chain != scan_flops:
        print("FAIL: scan flops off the chains")
        return 1

    with open(args.header, "w") as handle:
        handle.write(f"localparam int Chains = {args.chains};\n")
        handle.write(f"localparam int ChainLength [Chains] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit ChainInverts [Chains] = '{{{', '.join(map(str, polarities))}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
