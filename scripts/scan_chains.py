#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write their lengths.

Each chain is followed from scan_in[k] through the buffers and inverters that
repair puts on the scan paths, from SCD to Q of each scan flop, until it
reaches scan_out[k]. The lengths go to a plusarg file for the shift bench. For the bench's
negative test, --tie writes a copy of the netlist in which one flop of a chain
takes a constant 0 on its scan input.
"""
import argparse
import re
import sys

CHAINS = 9

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+|1'b[01])\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)
BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")


def read_netlist(path):
    text = open(path).read()
    loads = {}
    flops = {}
    stages = {}
    for master, name, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        if "SCD" in pins and "Q" in pins:
            flops[name] = pins
        elif BUFFER.search(master) and "A" in pins and "X" in pins:
            stages[name] = (pins["X"], 0)
        elif INVERTER.search(master) and "A" in pins and "Y" in pins:
            stages[name] = (pins["Y"], 1)
        else:
            continue
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for left, right in ASSIGN.findall(text):
        aliases.setdefault(right, []).append(left)
    return loads, flops, stages, aliases


def reach(net, loads, stages, aliases):
    """Nets reached from net through buffers, inverters and assigns, with parity."""
    queue = [(net, 0)]
    seen = {(net, 0)}
    for current, parity in queue:
        following = [(alias, parity) for alias in aliases.get(current, [])]
        for name, pin in loads.get(current, []):
            if name in stages and pin == "A":
                output, inverts = stages[name]
                following.append((output, parity ^ inverts))
        for item in following:
            if item not in seen:
                seen.add(item)
                queue.append(item)
    return queue


def trace(chain, loads, flops, stages, aliases):
    port = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    order = []
    parity = 0
    while len(order) <= len(flops):
        successors = []
        ends = None
        for reached, step_parity in reach(net, loads, stages, aliases):
            if reached == port:
                ends = parity ^ step_parity
            for name, pin in loads.get(reached, []):
                if pin == "SCD" and name in flops:
                    successors.append((name, parity ^ step_parity))
        if ends is not None:
            return order, ends, None
        if len(successors) != 1:
            return order, parity, f"{len(successors)} scan inputs after {order[-1] if order else 'the port'}"
        name, parity = successors[0]
        order.append(name)
        net = flops[name]["Q"]
    return order, parity, "loop"


def tie_scan_input(path, flop, output):
    text = open(path).read()
    start = text.index(f" {flop} ")
    end = text.index(");", start)
    body = re.sub(r"\.SCD\s*\(.*?\)", ".SCD(1'b0)", text[start:end], count=1, flags=re.S)
    with open(output, "w") as out:
        out.write(text[:start] + body + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="write +length_K and +inverted_K lines here")
    parser.add_argument("--tie", nargs=3, metavar=("CHAIN", "POSITION", "COPY"),
                        help="write a copy with the scan input of that flop tied low")
    args = parser.parse_args()

    loads, flops, stages, aliases = read_netlist(args.netlist)
    failures = 0
    chained = set()
    lines = []
    for chain in range(CHAINS):
        order, inverted, problem = trace(chain, loads, flops, stages, aliases)
        chained.update(order)
        if problem:
            failures += 1
            print(f"chain {chain}: broken after {len(order)} flops: {problem}")
            continue
        print(f"chain {chain}: {len(order)} flops, {'inverting' if inverted else 'not inverting'}, ends on {order[-1]}")
        lines += [f"+length_{chain}={len(order)}", f"+inverted_{chain}={inverted}"]
    missing = len(flops) - len(chained)
    print(f"scan flops: {len(flops)}, on chains: {len(chained)}")
    if missing:
        failures += 1
        print(f"{missing} scan flops are on no chain")
    if failures:
        return 1
    if args.plusargs:
        with open(args.plusargs, "w") as out:
            out.write("\n".join(lines) + "\n")
    if args.tie:
        chain, position, copy = int(args.tie[0]), int(args.tie[1]), args.tie[2]
        flop = trace(chain, loads, flops, stages, aliases)[0][position - 1]
        tie_scan_input(args.netlist, flop, copy)
        print(f"{copy}: scan input of {flop}, flop {position} of chain {chain}, tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
