#!/usr/bin/env python3
"""Copy a flat netlist with some outputs of its top module turned into wires."""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py NETLIST COPY TOP PORT...")
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"{source}: no module {top}")
    names = re.split(r"\s*,\s*", header.group(1).strip())
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{source}: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]

    body_end = text.index("endmodule", header.end())
    body = text[header.end():body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"{source}: {port} is not declared once as an output of {top}")

    port_list = ",\n    ".join(kept)
    with open(target, "w") as copy:
        copy.write(text[:header.start()] + f"module {top}({port_list});" + body + text[body_end:])


if __name__ == "__main__":
    main()
