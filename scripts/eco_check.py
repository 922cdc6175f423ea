#!/usr/bin/env python3
"""Check a routed ECO layout against its base for the customer's ECO limits."""

import argparse
import re
import sys
from pathlib import Path

from eco_cones import read_libraries

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|FIRM|COVER)"
                       r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Components as {name: (master, x, y, orient)} and pins as {name: {pin: net}}."""
    components = {}
    pins = {}
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                net = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    body = stripped[2 + len(net):]
                elif net is not None and stripped.startswith("("):
                    body = stripped
                else:
                    net = None
                    continue
                for instance, pin in CONNECTION.findall(body.split(" + ")[0]):
                    if instance != "PIN":
                        pins.setdefault(instance, {})[pin] = net
                if " + " in body or body.endswith(";"):
                    net = None
    if not components:
        raise SystemExit(f"{path}: no placed components")
    return components, pins


def read_slack(path, stage=None):
    """Merge-table slacks as {(lane, path): slack}. The ECO run's own report
    holds both stages, so one of them is picked."""
    figures = {}
    pattern = re.compile(r"(?:(before|after) )?lane (\d) (update|decision) ([-+]\d+\.\d+)")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) == stage:
            figures[(int(match.group(2)), match.group(3))] = float(match.group(4))
    if len(figures) != 8:
        raise SystemExit(f"{path}: {len(figures)} of 8 merge-table slacks")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="routed base DEF")
    parser.add_argument("eco", help="routed ECO DEF")
    parser.add_argument("--cones", required=True, help="cone list of the ECO")
    parser.add_argument("--slack", required=True, help="merge-table slacks of the ECO run")
    parser.add_argument("--routed-slack", nargs=2, metavar=("BASE", "ECO"), required=True,
                        help="merge-table slacks of the routed base and ECO layouts")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--fill", action="append", default=[], help="a fill master, not counted")
    parser.add_argument("--diode", default="sky130_fd_sc_hd__diode_2")
    parser.add_argument("--max-gates", type=int, default=150)
    parser.add_argument("--max-flops", type=int, default=1)
    parser.add_argument("--max-moved-pct", type=float, default=1.0)
    parser.add_argument("--slack-loss", type=float, default=0.0,
                        help="worst update slack, ns, that the ECO may lose")
    arguments = parser.parse_args()

    cells = read_libraries(arguments.liberty)
    base, base_pins = read_def(arguments.base)
    eco, eco_pins = read_def(arguments.eco)
    fill = set(arguments.fill)
    failures = []

    def counted(components):
        return {name for name, (master, *_rest) in components.items() if master not in fill}

    base_cells = counted(base)
    eco_cells = counted(eco)
    added = sorted(eco_cells - base_cells)
    removed = sorted(base_cells - eco_cells)
    kept = sorted(base_cells & eco_cells)

    # Cells
    flops = [name for name in added if cells.get(eco[name][0], {}).get("sequential")]
    diodes = [name for name in added if eco[name][0] == arguments.diode]
    new_gates = [name for name in added if name not in flops and name not in diodes]
    moved = [name for name in kept if base[name][1:] != eco[name][1:]]
    resized = [name for name in kept if base[name][0] != eco[name][0]]
    rewired = [name for name in kept if base_pins.get(name, {}) != eco_pins.get(name, {})]
    spares = [name for name in rewired if name.startswith("spare_")]
    gates = len(new_gates) + len(spares)
    moved_pct = 100.0 * len(moved) / len(base_cells)

    # Cone list
    cone_gates = sum(1 for line in Path(arguments.cones).read_text().splitlines() if line.startswith("gate "))

    # Merge-table slack, from the ECO run's global routes and from the routed
    # layouts with the sign-off's extraction
    timings = [("global-route estimate", read_slack(arguments.slack, "before"), read_slack(arguments.slack, "after")),
               ("routed, extracted", *map(read_slack, arguments.routed_slack))]

    print("ECO against the base layout")
    print(f"  gates in the cone list             {cone_gates}")
    print(f"  gates added or changed             {gates} ({len(new_gates)} new, {len(spares)} spares used)")
    print(f"  flops added                        {len(flops)}")
    print(f"  antenna diodes added               {len(diodes)}")
    print(f"  base cells removed                 {len(removed)}")
    print(f"  base cells resized                 {len(resized)}")
    print(f"  base cells rewired, spares too     {len(rewired)}")
    print(f"  base cells moved                   {len(moved)} of {len(base_cells)} ({moved_pct:.3f}%)")
    for title, before, after in timings:
        print(f"  merge table ({title}), ns")
        print("    lane   update before  after   decision before  after")
        for lane in range(4):
            print(f"    {lane}             {before[(lane, 'update')]:+7.3f} {after[(lane, 'update')]:+7.3f}"
                  f"            {before[(lane, 'decision')]:+7.3f} {after[(lane, 'decision')]:+7.3f}")

    # Limits
    if cone_gates > arguments.max_gates:
        failures.append(f"the cone list has {cone_gates} gates, more than {arguments.max_gates}")
    if gates > arguments.max_gates:
        failures.append(f"{gates} gates added or changed, more than {arguments.max_gates}")
    if len(flops) > arguments.max_flops:
        failures.append(f"{len(flops)} flops added, more than {arguments.max_flops}")
    if moved_pct > arguments.max_moved_pct:
        failures.append(f"{moved_pct:.2f}% of the base cells moved, more than {arguments.max_moved_pct}% "
                        f"(first {moved[0]})")
    # The update is judged by its worst lane, as the table's figure is, since
    # rerouted neighbours move single lanes by a few picoseconds either way.
    for title, before, after in timings:
        worst_before = min(before[(lane, "update")] for lane in range(4))
        worst_after = min(after[(lane, "update")] for lane in range(4))
        print(f"  merge update ({title}): worst {worst_before:+.3f} before, {worst_after:+.3f} after")
        if worst_after < worst_before - arguments.slack_loss:
            failures.append(f"merge update slack ({title}) fell from {worst_before:+.3f} to {worst_after:+.3f} ns")
        for lane in range(4):
            if after[(lane, "decision")] < 0:
                failures.append(f"lane {lane} merge decision ({title}) misses setup by "
                                f"{-after[(lane, 'decision')]:.3f} ns")
    for failure in failures:
        print(f"FAIL {failure}")
    print("ECO check: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
