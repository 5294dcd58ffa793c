#!/usr/bin/env python3
"""Lichen-FSB kit-update ECO: nets that an ECO stage kept must keep their wire.

Usage: kept_wires.py BEFORE AFTER LABEL

BEFORE and AFTER are eco/kept_wires.tcl's lists of one database each. A net
with a detailed wire in BEFORE is kept by the stage that made AFTER unless
its count of antenna diode pins changed (the antenna rounds route those
nets again). A kept net fails when it has no wire in AFTER, or when it lost
more than 10% and more than 20 um of wire. The router may rip up and
reroute a kept net to clear a violation, so small changes are counted and
listed, not failed. The same comparison holds the clock trunk nets, which
the ECO routes again, to their frozen wire lengths. This is a guard against
wire lost by the router, not a connectivity check: on record 031's routing
stage it flags 26 of the 40 clock trunk nets that sign-off found open.
"""
import sys

LOSS_SHARE = 0.10
LOSS_UM = 20.0


def load(path):
    nets = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            nets[fields[0]] = (float(fields[1]), int(fields[2]))
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    before, after, label = load(sys.argv[1]), load(sys.argv[2]), sys.argv[3]
    counts = {"kept": 0, "same": 0, "longer": 0, "shorter": 0, "antenna": 0}
    failed = []
    for name, (length, diodes) in before.items():
        if name in after and after[name][1] != diodes:
            counts["antenna"] += 1
            continue
        counts["kept"] += 1
        if name not in after:
            failed.append((name, length, 0.0))
            continue
        new = after[name][0]
        if abs(new - length) < 0.005:
            counts["same"] += 1
        elif new > length:
            counts["longer"] += 1
        else:
            counts["shorter"] += 1
            if length - new > LOSS_SHARE * length and length - new > LOSS_UM:
                failed.append((name, length, new))
    print(f"{label}: {counts['kept']} kept nets: {counts['same']} same wire length, "
          f"{counts['longer']} longer, {counts['shorter']} shorter; "
          f"{counts['antenna']} nets with changed diodes routed again")
    for name, length, new in sorted(failed, key=lambda item: item[2] - item[1]):
        print(f"  lost wire: {name} {length:.2f} um -> {new:.2f} um")
    if failed:
        print(f"{label}: FAIL, {len(failed)} kept nets lost more than {LOSS_SHARE:.0%} "
              f"and {LOSS_UM:.0f} um of wire or all of it")
        return 1
    print(f"{label}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
