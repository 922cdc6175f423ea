#!/usr/bin/env python3
"""Compares the ECO revision's test cases with the base revision's."""

import argparse
import sys
from pathlib import Path

RULE_BIT = 1 << 16
INPUTS = ("stream.hex", "images.hex", "ring.hex")


def records(path):
    words = [int(line, 16) for line in path.read_text().split()]
    count = words[0]
    return [words[1 + 4 * n:5 + 4 * n] for n in range(count)]


def compare(base, eco):
    """Returns the faults of one run, and the records that the rule bit lets differ."""
    faults = []
    for name in INPUTS:
        if (base / name).read_bytes() != (eco / name).read_bytes():
            faults.append(f"{name} differs")
    old = records(base / "expected.hex")
    new = records(eco / "expected.hex")
    if len(old) != len(new):
        faults.append(f"{len(new)} records against {len(old)}")
        return faults, []
    changed = []
    for n, (first, second) in enumerate(zip(old, new)):
        if first == second:
            continue
        lane = first[0] >> 30
        if first[0] & RULE_BIT and second[0] & RULE_BIT:
            changed.append(f"record {n} (lane {lane})")
        else:
            faults.append(f"record {n} (lane {lane}) differs with the rule bit clear")
    return faults, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", type=Path, help="the base revision's case folders")
    parser.add_argument("eco", type=Path, help="the ECO revision's case folders")
    parser.add_argument("runs", nargs="*", help="runs to compare, every base run by default")
    arguments = parser.parse_args()
    runs = arguments.runs or sorted(p.name for p in arguments.base.iterdir() if (p / "expected.hex").exists())

    failed = False
    for run in runs:
        faults, changed = compare(arguments.base / run, arguments.eco / run)
        if faults:
            failed = True
            print(f"{run}: FAIL, {'; '.join(faults)}")
        elif changed:
            print(f"{run}: inputs equal, with the rule bit set {', '.join(changed)} changed")
        else:
            print(f"{run}: equal")
    print("some base results changed" if failed else "every result with the rule bit clear is the base revision's")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
