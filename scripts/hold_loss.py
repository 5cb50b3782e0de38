#!/usr/bin/env python3
"""Hold loss between a stage's estimate and the routed figure"""

import csv
import sys


def read(path):
    slacks = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or not {"pin", "kind", "hold_ps"} <= set(reader.fieldnames):
            sys.exit(f"hold_loss: {path} has no pin, kind and hold_ps columns")
        for row in reader:
            try:
                slacks[row["pin"]] = (row["kind"], float(row["hold_ps"]))
            except ValueError:
                sys.exit(f"hold_loss: {path}: unreadable line {row}")
    if not slacks:
        sys.exit(f"hold_loss: {path} holds no endpoint")
    return slacks


def quantile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: hold_loss.py STAGE.csv ROUTED.csv WINDOW_PS")
    stage = read(sys.argv[1])
    routed = read(sys.argv[2])
    window = float(sys.argv[3])
    common = [pin for pin in stage if pin in routed]
    print(f"hold_loss: {len(stage)} endpoints at the stage, {len(routed)} routed, {len(common)} in both")

    # Loss of the endpoints that the stage left near its margin, by kind
    near = [pin for pin in common if stage[pin][1] <= window]
    kinds = sorted({stage[pin][0] for pin in near})
    print(f"hold_loss: {len(near)} endpoints at or under {window:.1f} ps at the stage")
    print(f"{'kind':8s} {'count':>6s} {'mean':>7s} {'p90':>7s} {'p99':>7s} {'max':>7s} {'routed<0':>8s}")
    for kind in kinds + ["all"]:
        pins = [pin for pin in near if kind == "all" or stage[pin][0] == kind]
        losses = [stage[pin][1] - routed[pin][1] for pin in pins]
        failing = sum(1 for pin in pins if routed[pin][1] < 0)
        print(f"{kind:8s} {len(pins):6d} {sum(losses) / len(losses):7.1f} {quantile(losses, 0.9):7.1f} "
              f"{quantile(losses, 0.99):7.1f} {max(losses):7.1f} {failing:8d}")


if __name__ == "__main__":
    main()
