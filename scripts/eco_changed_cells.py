#!/usr/bin/env python3
"""Lists the cells that the ECO added or rewired: instances of the ECO DEF
that the base DEF lacks, and the spares that the ECO log names."""

import argparse
import re


def instances(path):
    names = set()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match and not re.search(r"(fill|decap|tapvpwrvgnd)", match.group(2)):
                names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("eco_log")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    added = instances(arguments.eco_def) - instances(arguments.base_def)
    spares = set(re.findall(r"on spare (\S+),", open(arguments.eco_log).read()))
    changed = sorted(added | spares)
    if not changed:
        raise SystemExit("no changed cells found")
    with open(arguments.output, "w") as output:
        output.write("\n".join(changed) + "\n")
    print(f"{len(added)} cells added, {len(spares)} spares rewired")


if __name__ == "__main__":
    main()
