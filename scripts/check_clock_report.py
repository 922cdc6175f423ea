#!/usr/bin/env python3
"""Hold each SRAM clock pin near the register mean in the flow's clock report.

The sign-off's clock figures count registers only, so the SRAM clock pins,
which the plan balances against the registers of their branch, are checked
here: at each corner every one of the nine must lie within the sign-off's
port allowance with macros (500 ps) of the clk_core register mean.
"""
import re
import sys

LIMIT_NS = 0.5
SRAMS = 9


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_clock_report.py CLOCK_REPORT")
    text = open(sys.argv[1]).read()
    section = text.split("== SRAM clock pins against the register mean (ns)")
    if len(section) != 2:
        raise SystemExit(f"{sys.argv[1]}: no SRAM clock pin section")
    corners = re.findall(r"^(\w+): register mean ([-\d.]+)\n((?:  \S+\s+[-\d.]+\s+\([-+\d.]+\)\n)+)",
                         section[1], re.M)
    if len(corners) < 2:
        raise SystemExit(f"{sys.argv[1]}: expected a slow and a fast corner, found {len(corners)}")
    failures = 0
    for corner, mean, body in corners:
        pins = re.findall(r"^  (\S+)\s+([-\d.]+)\s+\(([-+\d.]+)\)", body, re.M)
        if len(pins) != SRAMS:
            print(f"FAIL {corner}: {len(pins)} SRAM clock pins, expected {SRAMS}")
            failures += 1
        worst = max(pins, key=lambda pin: abs(float(pin[2])))
        for name, arrival, offset in pins:
            if abs(float(offset)) > LIMIT_NS:
                print(f"FAIL {corner}: {name} at {arrival} ns, {offset} ns from the register mean {mean}")
                failures += 1
        print(f"{corner}: register mean {mean} ns, worst SRAM clock pin {worst[0]} at {worst[2]} ns")
    if failures:
        print(f"check_clock_report: {failures} failed")
        sys.exit(1)
    print(f"check_clock_report: nine SRAM clock pins within {LIMIT_NS} ns of the register mean at every corner")


if __name__ == "__main__":
    main()
