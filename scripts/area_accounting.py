#!/usr/bin/env python3
"""Standard-cell area of a netlist by unit and by class.

Usage:
  area_accounting.py --lef FILE... --netlist NET.v [--def LAYOUT.def]
                     [--reference SYNTH.v] [--json OUT.json] [--stage NAME]

Sizes come from the LEF macros. The netlist gives the connectivity; a DEF,
where given, adds the cells that the netlist leaves out (taps, fill).

Class of a cell, first rule that applies:
  macro            an SRAM (a LEF macro of class BLOCK)
  tap, fill        tap cells; fill and decap cells
  spare            spare gates (spare_*)
  clock tree       the tree's buffers (clkbuf_*, *clock_buffer, clk_*_delay*)
  clock gate       latch-based clock gates (*dlclkp*)
  flop, scan flop  registers; scan flop where the master is a scan twin
  lockup latch     latches (dlx*)
  hold             hold buffers (hold*), split by the mode whose paths they
                   serve: shift where every register pin that the buffer
                   reaches through buffers is a scan-data pin, func otherwise
  SRAM pin buffer  buffers at SRAM pins (u_*_u_macro_*buffer*)
  port buffer      input* and output*
  antenna          antenna diodes and buffers (ANTENNA_*, antbuf*, antload*)
  repair buffer    buffers and inverters that placement repair added
                   (rebuffer*, load_slew*, max_cap*)
  repair remap     gates that placement repair put in for synthesized ones
                   (remap*)
  logic            every other cell: synthesized gates, buffers and
                   inverters kept apart as "synthesis buffer"

Unit of a cell: a register's from its name; every other cell takes the unit
of the nearest register, SRAM or output port that it feeds, by a search
backward from all of them at once, one gate level at a time (ties go to the
first unit in the order of the rules below). Cells that feed none go to
"unreached".

With --reference (the synthesized netlist), the growth of synthesized cells
that placement repair resized is reported as "upsizing" apart.
"""

import argparse
import collections
import json
import re
import sys

UNIT_RULES = [
    (r"^u_lane(\d)\.u_merge_table\.fold_", "lane{0} merge table: fold engine"),
    (r"^u_lane(\d)\.u_merge_table\.", "lane{0} merge table: entries and update"),
    (r"^u_lane(\d)\.u_band_pass\.", "lane{0} band pass"),
    (r"^u_lane(\d)\.u_chamfer_forward\.", "lane{0} forward transform"),
    (r"^u_lane(\d)\.u_(tray_map|compartment_sum)\.", "lane{0} registration and sums"),
    (r"^u_lane(\d)\.u_(band|label)_sram\.", "lane{0} SRAM wrappers"),
    (r"^u_lane(\d)\.", "lane{0} control and count"),
    (r"^u_(intake|binning)\.", "intake and binning"),
    (r"^u_verdict\.", "verdict"),
    (r"^u_(regs|ring_node)\.", "ring and registers"),
    (r"^u_rst_", "resets"),
]
UNIT_ORDER = []
for lane in range(4):
    for pattern in ("lane{0} merge table: fold engine", "lane{0} merge table: entries and update",
                    "lane{0} band pass", "lane{0} forward transform", "lane{0} registration and sums",
                    "lane{0} SRAM wrappers", "lane{0} control and count"):
        UNIT_ORDER.append(pattern.format(lane))
UNIT_ORDER += ["intake and binning", "verdict", "ring and registers", "resets", "ports", "clock tree",
               "unreached", "other"]

CLASS_ORDER = ["scan flop", "flop", "lockup latch", "clock gate", "logic", "synthesis buffer",
               "repair remap", "repair buffer", "upsizing", "hold func", "hold shift", "SRAM pin buffer",
               "port buffer", "antenna", "clock tree", "spare", "tap", "fill", "macro"]
STANDARD = [c for c in CLASS_ORDER if c not in ("fill", "macro")]


def unit_of_name(name):
    name = name.replace("/", ".")
    for pattern, label in UNIT_RULES:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


def read_lefs(paths):
    """Master name -> (width, height, class, {pin: direction})."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = [0.0, 0.0, "", {}]
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name][2] = words[1]
            elif words[0] == "SIZE" and pin is None:
                masters[name][0] = float(words[1])
                masters[name][1] = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name][3][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


IDENT = r"(\\\S+|[A-Za-z_][\w$]*)"


def clean(identifier):
    identifier = identifier.strip()
    if identifier.startswith("\\"):
        identifier = identifier[1:]
    return identifier


def read_netlist(path, masters):
    """Instances {name: master}, pins {name: [(pin, net)]}, output ports."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+\S+", text)
    body = text[module.start():]
    statements = body.split(";")
    instances = {}
    connections = {}
    outputs = set()
    assigns = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("output",):
            for name in re.findall(IDENT + r"\s*(?:,|$)", statement.split(None, 1)[1]):
                outputs.add(clean(name))
            continue
        if head in ("module", "input", "wire", "inout", "endmodule", "reg"):
            continue
        if head == "assign":
            match = re.match(r"assign\s+" + IDENT + r"(\[\d+\])?\s*=\s*" + IDENT + r"(\[\d+\])?", statement)
            if match:
                assigns.append((clean(match.group(1)) + (match.group(2) or ""),
                                clean(match.group(3)) + (match.group(4) or "")))
            continue
        if head not in masters:
            if re.match(r"\S+\s+" + IDENT + r"\s*\(", statement):
                sys.exit(f"area_accounting: no LEF macro for cell type {head}")
            continue
        match = re.match(r"(\S+)\s+" + IDENT + r"\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"area_accounting: cannot read instance statement '{statement[:120]}'")
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        instances[name] = master
        pairs = []
        directions = masters[master][3]
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if not net:
                continue
            if pin not in directions and pin + "[0]" in directions:
                # A bus pin of a macro: its bits, most significant first
                bits = [bit for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    bit = bit.strip()
                    if bit.startswith("\\"):
                        bit = bit[1:].strip()
                    if bit and not re.match(r"^\d+'", bit):
                        pairs.append((f"{pin}[{index}]", bit))
                continue
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:].strip()
            pairs.append((pin, net))
        connections[name] = pairs
    return instances, connections, outputs, assigns


def read_def_components(path):
    components = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
    return components


def is_buffer(master):
    return re.search(r"__(buf|clkbuf|inv|clkinv|clkinvlp|dlygate|clkdlybuf|dlymetal)", master) is not None


def class_of(name, master, info, hold_mode):
    kind = info[2]
    base = name.split(".")[-1]
    if kind.startswith("BLOCK"):
        return "macro"
    if "tapvpwrvgnd" in master:
        return "tap"
    if re.search(r"__(fill|decap|fakediode)", master) or base.startswith(("FILLER_", "PLAIN_FILL")):
        return "fill"
    if base.startswith("spare_"):
        return "spare"
    if base.startswith("clkbuf_") or "clock_buffer" in base or re.match(r"clk_\w+_delay", base):
        return "clock tree"
    if "dlclkp" in master:
        return "clock gate"
    if re.search(r"__s?e?df", master):
        return "scan flop" if re.search(r"__s(e)?df", master) else "flop"
    if re.search(r"__dlx", master):
        return "lockup latch"
    if base.startswith("hold"):
        return "hold " + hold_mode.get(name, "func")
    if re.search(r"u_macro_\w*buffer", base):
        return "SRAM pin buffer"
    if base.startswith(("input", "output")):
        return "port buffer"
    if base.startswith(("ANTENNA", "antbuf", "antload")) or "diode" in master:
        return "antenna"
    if base.startswith(("rebuffer", "load_slew", "max_cap", "split", "wire")):
        return "repair buffer"
    if base.startswith("remap"):
        return "repair remap"
    if is_buffer(master):
        return "synthesis buffer"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--reference")
    parser.add_argument("--json")
    parser.add_argument("--stage", default="")
    parser.add_argument("--units-out", help="file of 'cell unit class' lines, for a picture")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    instances, connections, outputs, assigns = read_netlist(args.netlist, masters)
    if not instances:
        sys.exit("area_accounting: no instances read from " + args.netlist)

    # Net drivers and loads
    drivers = {}
    loads = collections.defaultdict(list)
    for name, pairs in connections.items():
        directions = masters[instances[name]][3]
        for pin, net in pairs:
            direction = directions.get(pin)
            if direction is None:
                sys.exit(f"area_accounting: pin {pin} of {instances[name]} has no direction in the LEFs")
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            elif direction == "INPUT":
                loads[net].append((name, pin))
    alias = {}
    for left, right in assigns:
        alias[left] = right

    def is_register(name):
        master = instances[name]
        return re.search(r"__(s?e?df|dlx|dlclkp|sdlclkp)", master) is not None \
            or masters[master][2].startswith("BLOCK")

    # Units: registers and macros by name, other cells by a backward search
    unit = {}
    frontier = []
    rank = {label: index for index, label in enumerate(UNIT_ORDER)}
    for name in instances:
        if is_register(name):
            label = unit_of_name(name) or "other"
            unit[name] = label
            frontier.append((name, label))
    for port in outputs:
        net = alias.get(port, port)
        if net in drivers:
            driver = drivers[net][0]
            if driver not in unit:
                unit[driver] = "ports"
                frontier.append((driver, "ports"))
    # Inputs of registers and port drivers are the start; walk to drivers
    while frontier:
        candidates = {}
        for name, label in frontier:
            for pin, net in connections[name]:
                if masters[instances[name]][3].get(pin) != "INPUT":
                    continue
                if net not in drivers:
                    continue
                driver = drivers[net][0]
                if driver in unit:
                    continue
                if driver not in candidates or rank.get(label, 99) < rank.get(candidates[driver], 99):
                    candidates[driver] = label
        frontier = []
        for driver, label in candidates.items():
            unit[driver] = label
            frontier.append((driver, label))

    # Hold buffers: mode by the register pins they reach through buffers
    hold_mode = {}
    for name in instances:
        if not name.split(".")[-1].startswith("hold"):
            continue
        sinks = []
        seen = set()
        stack = [name]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin, net in connections[current]:
                if masters[instances[current]][3].get(pin) != "OUTPUT":
                    continue
                for load, load_pin in loads.get(net, []):
                    if is_buffer(instances[load]) and not is_register(load):
                        stack.append(load)
                    else:
                        sinks.append(load_pin)
        hold_mode[name] = "shift" if sinks and all(pin == "SCD" for pin in sinks) else "func"

    # Cells that the netlist leaves out
    cells = dict(instances)
    if args.def_path:
        for name, master in read_def_components(args.def_path).items():
            if name not in cells:
                cells[name] = master
        missing = [name for name in instances if name not in cells]
        if missing:
            sys.exit(f"area_accounting: {len(missing)} netlist cells are not in the DEF")

    reference = {}
    if args.reference:
        reference, _, _, _ = read_netlist(args.reference, masters)

    table = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    listing = open(args.units_out, "w") if args.units_out else None
    for name, master in cells.items():
        if master not in masters:
            sys.exit(f"area_accounting: no LEF size for {master}")
        info = masters[master]
        area = info[0] * info[1]
        kind = class_of(name, master, info, hold_mode)
        label = unit.get(name)
        if label is None:
            label = "clock tree" if kind == "clock tree" else "unreached"
        if kind in ("tap", "fill", "spare", "macro") and label in ("unreached",):
            label = "other"
        if listing:
            listing.write(f"{name}\t{label}\t{kind}\n")
        if kind == "logic" and name in reference and reference[name] != master:
            old = masters[reference[name]]
            old_area = old[0] * old[1]
            table[label]["logic"][0] += 1
            table[label]["logic"][1] += old_area
            table[label]["upsizing"][1] += area - old_area
            continue
        table[label][kind][0] += 1
        table[label][kind][1] += area

    if listing:
        listing.close()

    # Report
    print(f"area accounting{': ' + args.stage if args.stage else ''} of {args.netlist}"
          + (f" with {args.def_path}" if args.def_path else ""))
    print(f"{'unit':44s} {'cells':>8s} {'um2':>12s}  largest classes (um2)")
    totals = collections.defaultdict(lambda: [0, 0.0])
    units = sorted(table, key=lambda label: rank.get(label, 99))
    for label in units:
        row = table[label]
        count = sum(row[c][0] for c in STANDARD)
        area = sum(row[c][1] for c in STANDARD)
        for kind, (n, a) in row.items():
            totals[kind][0] += n
            totals[kind][1] += a
        top = sorted(((row[c][1], c) for c in STANDARD if row[c][1] > 0), reverse=True)[:4]
        print(f"{label:44s} {count:8d} {area:12.0f}  " + ", ".join(f"{c} {a:.0f}" for a, c in top))
    print()
    print(f"{'class':44s} {'cells':>8s} {'um2':>12s}")
    standard_area = 0.0
    for kind in CLASS_ORDER:
        if kind in totals:
            n, a = totals[kind]
            print(f"{kind:44s} {n:8d} {a:12.0f}")
            if kind in STANDARD:
                standard_area += a
    print(f"{'standard cells (without fill and SRAMs)':44s} {'':8s} {standard_area:12.0f}")
    if args.json:
        out = {"stage": args.stage, "netlist": args.netlist, "def": args.def_path,
               "units": {label: {kind: list(v) for kind, v in table[label].items()} for label in units},
               "classes": {kind: list(v) for kind, v in totals.items()},
               "standard_um2": standard_area}
        with open(args.json, "w") as handle:
            json.dump(out, handle, indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
