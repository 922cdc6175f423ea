#!/usr/bin/env python3
"""Check that each lane's active rule-enable flop is in a netlist and drives logic.

The ECO needs one active copy of the reserved rule bit per lane, so these four
flops must survive synthesis and layout even though the base revision gives
the bit no effect.
"""
import re
import sys

PACKAGE = "rtl/xip_pkg.sv"


def rule_bit():
    """Bit index of rule_enable in the packed recipe_t, counted from bit 0."""
    text = open(PACKAGE).read()
    body = re.search(r"typedef struct packed \{(.*?)\}\s*recipe_t;", text, re.S).group(1)
    fields = []
    for line in body.splitlines():
        line = line.strip().rstrip(";")
        if not line.startswith("logic"):
            continue
        dims = re.findall(r"\[(\d+):(\d+)\]", line)
        name = line.split()[-1]
        width = 1
        for high, low in dims:
            width *= int(high) - int(low) + 1
        fields.append((name, width))
    position = sum(width for _, width in fields)
    for name, width in fields:
        position -= width
        if name == "rule_enable":
            return position
    raise SystemExit(f"{PACKAGE}: recipe_t has no rule_enable")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_rule_flops.py NETLIST")
    netlist = open(sys.argv[1]).read()
    bit = rule_bit()

    # Instances with their connections
    instances = re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", netlist, re.S | re.M)
    if not instances:
        raise SystemExit(f"{sys.argv[1]}: no cell instances found")
    loads = {}
    for _, _, pins in instances:
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            if pin not in ("Q", "Q_N", "X", "Y"):
                loads[net.strip()] = loads.get(net.strip(), 0) + 1

    missing = []
    for lane in range(4):
        pattern = re.compile(rf"u_regs\.g_lane\[{lane}\]\.active\[{bit}\]")
        flops = [(cell, name, pins) for cell, name, pins in instances
                 if pattern.search(name) and re.search(r"df|sdf", cell)]
        if len(flops) != 1:
            missing.append(f"lane {lane}: {len(flops)} flops named active[{bit}]")
            continue
        cell, name, pins = flops[0]
        output = re.search(r"\.Q\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins)
        if not output or loads.get(output.group(1).strip(), 0) == 0:
            missing.append(f"lane {lane}: {name} drives nothing")
            continue
        print(f"lane {lane}: {cell} {name.strip()} drives {loads[output.group(1).strip()]} pins")

    if missing:
        for line in missing:
            print("FAIL", line)
        sys.exit(1)
    print("rule-enable flops: 4 of 4 present and loaded")


if __name__ == "__main__":
    main()
