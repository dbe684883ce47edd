#!/usr/bin/env python3
"""Write the pin map of the block's abstract as reStructuredText tables."""

import argparse
import collections
import re
import sys

# Signal pins by interface, in the order of the table
INTERFACES = [
    ("brick fill", r"brick_in_(valid|ready|data\[\d+\])"),
    ("brick drain", r"brick_out_(valid|ready|data\[\d+\])"),
    ("descriptors", r"desc_(valid|ready|data\[\d+\])"),
    ("projection out", r"proj_out_(valid|ready|data\[\d+\])"),
    ("projection in", r"proj_in_(valid|ready|data\[\d+\])"),
    ("APB", r"apb_\w+(\[\d+\])?"),
    ("core clock", r"clk"),
    ("core reset", r"rst_n"),
    ("APB clock", r"pclk"),
    ("APB reset", r"presetn"),
    ("scan enable", r"scan_en"),
    ("scan in", r"scan_in\[\d+\]"),
    ("scan out", r"scan_out\[\d+\]"),
]

BEGIN = ".. pin-map begin"
END = ".. pin-map end"
TOLERANCE = 0.0005


class LefError(Exception):
    pass


def read_lef(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    in_obs = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if in_obs:
            if keyword == "END":
                in_obs = False
            continue
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
        elif keyword == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin:
            pin["use"] = words[1]
        elif keyword == "PORT" and pin:
            in_port = True
        elif keyword == "LAYER" and in_port:
            layer = words[1]
        elif keyword == "RECT" and in_port:
            if layer is None or len(words) != 5:
                raise LefError(f"{path}:{number}: rectangle without a layer or with {len(words) - 1} numbers")
            pin["shapes"].append((layer, *map(float, words[1:5])))
        elif keyword == "END" and in_port and len(words) == 1:
            in_port = False
            layer = None
        elif keyword == "END" and pin and len(words) == 2 and words[1] == pin["name"]:
            if not pin["shapes"]:
                raise LefError(f"{path}:{number}: pin {pin['name']} has no shape")
            pins[pin["name"]] = pin
            pin = None
        elif keyword == "OBS":
            in_obs = True
    if size is None:
        raise LefError(f"{path}: no SIZE")
    if pin is not None or in_port:
        raise LefError(f"{path}: pin {pin['name'] if pin else '?'} is not closed")
    return size, pins


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    edges = []
    if abs(x1) < TOLERANCE:
        edges.append(("west", (y1 + y2) / 2))
    if abs(x2 - width) < TOLERANCE:
        edges.append(("east", (y1 + y2) / 2))
    if abs(y1) < TOLERANCE:
        edges.append(("south", (x1 + x2) / 2))
    if abs(y2 - height) < TOLERANCE:
        edges.append(("north", (x1 + x2) / 2))
    return edges


def signal_rows(size, pins):
    width, height = size
    groups = collections.OrderedDict((name, []) for name, _ in INTERFACES)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        interface = next((label for label, pattern in INTERFACES if re.fullmatch(pattern, name)), None)
        if interface is None:
            raise LefError(f"pin {name} belongs to no interface")
        if len(pin["shapes"]) != 1:
            raise LefError(f"pin {name} has {len(pin['shapes'])} shapes")
        edges = edge_of(pin["shapes"][0], width, height)
        if len(edges) != 1:
            raise LefError(f"pin {name} lies on {len(edges)} edges")
        edge, position = edges[0]
        groups[interface].append((pin["direction"], edge, pin["shapes"][0][0], position))

    rows = []
    for interface, members in groups.items():
        if not members:
            raise LefError(f"no pin of the interface '{interface}'")
        keys = sorted({(direction, edge, layer) for direction, edge, layer, _ in members})
        for direction, edge, layer in keys:
            positions = [p for d, e, l, p in members if (d, e, l) == (direction, edge, layer)]
            span = f"{min(positions):.3f}" if len(positions) == 1 else f"{min(positions):.3f} to {max(positions):.3f}"
            rows.append([interface, direction.lower(), str(len(positions)), edge, layer, span])
    return rows


def supply_rows(size, pins):
    width, height = size
    rows = []
    for name in ("VDD", "VSS"):
        if name not in pins:
            raise LefError(f"no supply pin {name}")
        by_layer = collections.defaultdict(list)
        for layer, x1, y1, x2, y2 in pins[name]["shapes"]:
            by_layer[layer].append((x1, y1, x2, y2))
        for layer in sorted(by_layer, reverse=True):
            rects = by_layer[layer]
            upright = [r for r in rects if abs(r[1]) < TOLERANCE and abs(r[3] - height) < TOLERANCE]
            across = [r for r in rects if abs(r[0]) < TOLERANCE and abs(r[2] - width) < TOLERANCE]
            ends = [r for r in rects if r not in upright and r not in across]
            straps = upright + across
            if straps:
                loose = [r for r in ends if not any(inside(r, strap) for strap in straps)]
                if loose:
                    raise LefError(f"{name} on {layer}: {len(loose)} shapes outside the straps")
            if upright:
                centres = sorted((r[0] + r[2]) / 2 for r in upright)
                strap_width = upright[0][2] - upright[0][0]
                rows.append([name, layer, f"{len(upright)} straps, full height",
                             f"{strap_width:.3f}", f"x = {describe(centres)}"])
            if across:
                centres = sorted((r[1] + r[3]) / 2 for r in across)
                strap_width = across[0][3] - across[0][1]
                rows.append([name, layer, f"{len(across)} straps, full width",
                             f"{strap_width:.3f}", f"y = {describe(centres)}"])
            if ends and not upright and not across:
                west = sorted((r[1] + r[3]) / 2 for r in ends if abs(r[0]) < TOLERANCE)
                east = sorted((r[1] + r[3]) / 2 for r in ends if abs(r[2] - width) < TOLERANCE)
                if len(west) + len(east) != len(ends) or west != east:
                    raise LefError(f"{name} on {layer}: shapes that are neither straps nor matching edge stubs")
                strap_width = ends[0][3] - ends[0][1]
                rows.append([name, layer, f"{len(west)} strap ends on each of the west and east edges",
                             f"{strap_width:.3f}", f"y = {describe(west)}"])
    return rows


def inside(shape, outer):
    return (shape[0] >= outer[0] - TOLERANCE and shape[1] >= outer[1] - TOLERANCE
            and shape[2] <= outer[2] + TOLERANCE and shape[3] <= outer[3] + TOLERANCE)


# First centre and pitch when the centres are evenly spaced, else the list
def describe(centres):
    if len(centres) == 1:
        return f"{centres[0]:.3f}"
    steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
    if len(steps) == 1:
        return f"{centres[0]:.3f} + {steps.pop():.1f} k, k = 0 to {len(centres) - 1}"
    return ", ".join(f"{c:.3f}" for c in centres)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def pin_map(path):
    size, pins = read_lef(path)
    lines = [BEGIN, ""]
    lines += table(["interface", "direction", "pins", "edge", "layer", "centres along the edge (um)"],
                   signal_rows(size, pins))
    lines += [""]
    lines += table(["supply", "layer", "shapes", "width (um)", "centres (um)"], supply_rows(size, pins))
    lines += ["", END]
    return lines


def update(path, lines):
    with open(path) as handle:
        text = handle.read().splitlines()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        raise LefError(f"{path} needs exactly one '{BEGIN}' and one '{END}' line")
    first = text.index(BEGIN)
    last = text.index(END)
    if last < first:
        raise LefError(f"{path}: '{END}' comes before '{BEGIN}'")
    with open(path, "w") as handle:
        handle.write("\n".join(text[:first] + lines + text[last + 1:]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--update", metavar="RST", help="replace the block between the pin-map lines of this file")
    args = parser.parse_args()
    try:
        lines = pin_map(args.lef)
        if args.update:
            update(args.update, lines)
        else:
            print("\n".join(lines))
    except (LefError, OSError, ValueError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
