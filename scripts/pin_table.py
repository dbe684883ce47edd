#!/usr/bin/env python3
"""Write the signal pins of one macro of a LEF file as a pin table."""

import argparse
import re
import shlex
import subprocess
import sys

NUMBER = re.compile(r"-?\d+(\.\d+)?$")
SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


def lef_text(path, commit):
    if commit is None:
        with open(path) as handle:
            return handle.read()
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise LefError(f"git show {commit}:{path}: {result.stderr.strip()}")
    return result.stdout


# A line that is not one statement known to this reader stops it, so that no
# shape it does not understand is left out of the table.
def read_pins(text, source, macro):
    pins = []
    found = False
    context = ["library"]
    current = None
    layer = None

    def fail(number, message):
        raise LefError(f"{source}:{number}: {message}")

    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        keyword = words[0]
        statement = words[-1] == ";"
        arguments = words[1:-1] if statement else words[1:]
        where = context[-1]

        if where == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and statement:
                continue
            if keyword == "UNITS" and not arguments:
                context.append("units")
            elif keyword == "MACRO" and len(arguments) == 1 and not statement:
                context.append("macro")
                current_macro = arguments[0]
                found = found or current_macro == macro
            elif keyword == "END" and arguments == ["LIBRARY"]:
                context.pop()
            else:
                fail(number, f"cannot parse '{line.strip()}'")
        elif where == "units":
            if keyword == "DATABASE" and statement and len(arguments) == 2:
                continue
            if keyword == "END" and arguments == ["UNITS"]:
                context.pop()
            else:
                fail(number, f"cannot parse '{line.strip()}' in UNITS")
        elif where == "macro":
            if keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE") and statement:
                continue
            if keyword == "PIN" and len(arguments) == 1 and not statement:
                context.append("pin")
                current = {"name": arguments[0], "direction": None, "use": "SIGNAL", "ports": 0,
                           "shapes": [], "line": number}
            elif keyword == "OBS" and not arguments:
                context.append("obs")
            elif keyword == "END" and arguments == [current_macro]:
                context.pop()
            else:
                fail(number, f"cannot parse '{line.strip()}' in MACRO {current_macro}")
        elif where == "pin":
            if keyword == "DIRECTION" and statement and len(arguments) == 1:
                current["direction"] = arguments[0]
            elif keyword == "USE" and statement and len(arguments) == 1:
                current["use"] = arguments[0]
            elif keyword == "SHAPE" and statement and len(arguments) == 1:
                pass
            elif keyword == "PORT" and not arguments and not statement:
                context.append("port")
                current["ports"] += 1
                layer = None
            elif keyword == "END" and arguments == [current["name"]]:
                context.pop()
                if current_macro == macro:
                    pins.append(current)
                current = None
            else:
                fail(number, f"cannot parse '{line.strip()}' in PIN {current['name']}")
        elif where in ("port", "obs"):
            if keyword == "LAYER" and statement and len(arguments) == 1:
                layer = arguments[0]
            elif keyword == "RECT" and statement and len(arguments) == 4 and all(NUMBER.match(a) for a in arguments):
                if layer is None:
                    fail(number, "RECT before any LAYER")
                if where == "port":
                    current["shapes"].append((layer, *arguments))
            elif keyword == "END" and not arguments and not statement:
                context.pop()
                layer = None
            else:
                fail(number, f"cannot parse '{line.strip()}' in {where.upper()}")

    if context:
        raise LefError(f"{source}: file ends inside {context[-1].upper()}")
    if not found:
        raise LefError(f"{source}: no MACRO {macro}")
    return pins


def signal_rows(pins, source):
    rows = []
    names = set()
    for pin in pins:
        name = pin["name"]
        if pin["ports"] == 0:
            raise LefError(f"{source}:{pin['line']}: pin {name} has no PORT")
        if pin["use"] in SUPPLY_USES:
            continue
        if len(pin["shapes"]) != 1:
            raise LefError(f"{source}:{pin['line']}: pin {name} has {len(pin['shapes'])} rectangles, not one")
        if pin["direction"] is None:
            raise LefError(f"{source}:{pin['line']}: pin {name} has no DIRECTION")
        if name in names:
            raise LefError(f"{source}:{pin['line']}: pin {name} appears twice")
        names.add(name)
        layer, llx, lly, urx, ury = pin["shapes"][0]
        if float(llx) >= float(urx) or float(lly) >= float(ury):
            raise LefError(f"{source}:{pin['line']}: pin {name} has an empty rectangle")
        rows.append([name, pin["direction"], layer, llx, lly, urx, ury])
    if not rows:
        raise LefError(f"{source}: no signal pin")
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("macro")
    parser.add_argument("--commit", help="read the LEF as this commit holds it (git show)")
    parser.add_argument("--output", "-o", help="table file (default standard output)")
    args = parser.parse_args()

    source = args.lef if args.commit is None else f"{args.lef} of commit {args.commit}"
    command = " ".join(shlex.quote(word) for word in ["python3", "scripts/pin_table.py"] + sys.argv[1:])
    try:
        rows = signal_rows(read_pins(lef_text(args.lef, args.commit), source, args.macro), source)
    except (LefError, OSError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1

    lines = [f"# Generated by '{command}' from {source}; do not edit.",
             "# name\tdirection\tlayer\tllx\tlly\turx\tury (um)"]
    lines += ["\t".join(row) for row in rows]
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
