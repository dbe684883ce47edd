#!/usr/bin/env python3
"""Design file of a speed grade, generated from design.json.

The grade's configuration sets the functional mode's core period (CORE_PERIOD_PS
in the vars of its [[mode]] func); the design file gives the bench and sign-off
the same period for clk, and is otherwise equal to design.json.

    grade_design.py design.json signoff/groundsel-1500.toml design-1500.json
    grade_design.py --check design.json signoff/groundsel-1500.toml design-1500.json
    grade_design.py --period signoff/groundsel-1500.toml       prints the period in ps
"""
import json
import sys
import tomllib


def core_period_ps(config):
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    periods = [mode.get("vars", {}).get("CORE_PERIOD_PS") for mode in data.get("mode", []) if mode.get("name") == "func"]
    if len(periods) != 1 or periods[0] is None:
        sys.exit(f"grade_design: {config} has no [[mode]] func with vars CORE_PERIOD_PS")
    try:
        period = int(periods[0])
    except ValueError:
        sys.exit(f"grade_design: {config}: CORE_PERIOD_PS {periods[0]!r} is not a whole number of ps")
    if not 100 <= period <= 10000:
        sys.exit(f"grade_design: {config}: CORE_PERIOD_PS {period} ps is out of range")
    return period


def graded(base, period):
    design = json.loads(json.dumps(base))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit("grade_design: design.json has no single clock on port clk")
    clocks[0]["period_ns"] = period / 1000
    clocks[0]["target_ns"] = period / 1000
    return json.dumps(design, indent=2) + "\n"


def main():
    args = sys.argv[1:]
    if args[:1] == ["--period"] and len(args) == 2:
        print(core_period_ps(args[1]))
        return
    check = args[:1] == ["--check"]
    if check:
        args = args[1:]
    if len(args) != 3:
        sys.exit(__doc__)
    base_path, config, out_path = args
    with open(base_path) as handle:
        text = graded(json.load(handle), core_period_ps(config))
    if check:
        try:
            current = open(out_path).read()
        except FileNotFoundError:
            sys.exit(f"FAIL: {out_path} is missing; make grade-design writes it")
        if current != text:
            sys.exit(f"FAIL: {out_path} differs from design.json with the period of {config}; make grade-design writes it")
        print(f"grade_design: {out_path} is design.json with clk at {core_period_ps(config)} ps")
        return
    with open(out_path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
