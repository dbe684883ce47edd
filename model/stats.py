#!/usr/bin/env python3
"""Arbiter statistics and a sustained-throughput estimate from generated cases."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import groundsel_model as gm  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_items(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def load_case(folder):
    counts = read_items(os.path.join(folder, "count.hex"))

    def apb(name):
        return [(item >> 32, item & gm.MASK32) for item in read_items(os.path.join(folder, name))]

    return dict(
        counts=counts,
        apb_pre=apb("apb_pre.hex"),
        fill=read_items(os.path.join(folder, "fill.hex")),
        desc=read_items(os.path.join(folder, "desc.hex")),
        corr=read_items(os.path.join(folder, "corr.hex")),
        apb_mid=apb("apb_mid.hex"),
        mid_index=counts[10],
        apb_post=apb("apb_post.hex"),
        out=read_items(os.path.join(folder, "out.hex")),
        drain=read_items(os.path.join(folder, "drain.hex")),
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=["workload_fwd", "workload_tr"],
                        help="cases played in order on one model")
    parser.add_argument("--dir", default=os.path.join(REPO, "tests", "cases"))
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--forward-target", type=float, default=1.2, help="channel-steps a cycle at 8 lanes")
    parser.add_argument("--transpose-target", type=float, default=0.5, help="channel-steps a cycle at 8 lanes")
    parser.add_argument("--margin", type=float, default=0.2)
    parser.add_argument("--no-targets", action="store_true", help="print the figures without judging them")
    args = parser.parse_args()

    model = gm.Groundsel(lanes=args.lanes)
    results = {}
    replay_ok = True
    for name in args.cases:
        case = load_case(os.path.join(args.dir, name))
        first_step = len(model.step_log)
        outputs, drain = gm.play_case(model, case)
        if outputs != case["out"] or drain != case["drain"]:
            print(f"{name}: replay of the case files differs from out.hex or drain.hex")
            replay_ok = False
        mode = case["counts"][8]
        log = model.step_log[first_step:]
        slots = sum(record.slots for record in log)
        results[name] = dict(
            mode=mode,
            descriptors=len(case["desc"]),
            channel_steps=case["counts"][7],
            steps=len(log),
            slots=slots,
            extra=slots - len(log),
            outside=sum(record.outside for record in log),
            histogram=collections.Counter(record.slots for record in log),
            conflict_steps=sum(1 for record in log if record.slots > 1),
            cycles=slots * (2 if mode else 1),
        )

    print(f"lanes {args.lanes}")
    header = (f"{'case':14s} {'mode':>9s} {'desc':>5s} {'ch-steps':>8s} {'steps':>6s} {'slots':>6s} "
              f"{'conflicts':>9s} {'outside':>7s} {'cycles':>6s} {'ch-steps/cycle':>14s}  slots per step")
    print(header)
    for name, r in results.items():
        histogram = " ".join(f"{k}:{v}" for k, v in sorted(r["histogram"].items()))
        rate = r["channel_steps"] / r["cycles"] if r["cycles"] else 0.0
        r["rate"] = rate
        print(f"{name:14s} {'transpose' if r['mode'] else 'forward':>9s} {r['descriptors']:5d} "
              f"{r['channel_steps']:8d} {r['steps']:6d} {r['slots']:6d} {r['extra']:9d} {r['outside']:7d} "
              f"{r['cycles']:6d} {rate:14.3f}  {histogram}")
    print("conflicts are extra arbiter slots, outside counts sub-rays whose footprint leaves the group window")

    failed = not replay_ok
    if not args.no_targets:
        failed |= any(r["outside"] for r in results.values())
        scale = args.lanes / 8
        for mode, target in ((0, args.forward_target), (1, args.transpose_target)):
            rates = [r["rate"] for r in results.values() if r["mode"] == mode]
            if not rates:
                continue
            needed = target * scale * (1 + args.margin)
            rate = min(rates)
            verdict = "reached" if rate >= needed else "MISSED"
            label = "transpose" if mode else "forward"
            print(f"{label}: {rate:.3f} channel-steps a cycle against {target * scale:.2f} "
                  f"with {args.margin:.0%} margin ({needed:.2f}): {verdict}")
            failed |= rate < needed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
