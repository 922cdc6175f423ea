#!/usr/bin/env python3
"""Copy a generated view under a first line that says how it was made."""

import argparse
import re

COMMENT = {"lef": "# {}", "sdc": "# {}", "pins": "# {}", "lib": "/* {} */"}

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=sorted(COMMENT))
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--text", required=True)
arguments = parser.parse_args()

lines = open(arguments.source).read().splitlines(keepends=True)

# The writers' own banners would otherwise come first. LEF and SDC lose their
# leading comment lines, Liberty every comment that fills a line.
if arguments.kind in ("lef", "sdc"):
    while lines and (lines[0].startswith("#") or not lines[0].strip()):
        lines.pop(0)
elif arguments.kind == "lib":
    lines = [line for line in lines if not re.fullmatch(r"\s*/\*.*\*/\s*", line)]

# The SDC writer repeats a derate for every corner that read the same SRAM
# view. An exact repeat of a whole one-line command changes nothing.
if arguments.kind == "sdc":
    seen = set()
    kept = []
    for index, line in enumerate(lines):
        whole = line[:1].isalpha() and not line.rstrip().endswith("\\") \
            and not (index and lines[index - 1].rstrip().endswith("\\"))
        if whole and line in seen:
            continue
        seen.add(line)
        kept.append(line)
    lines = kept
if not lines:
    raise SystemExit(f"stamp_view: nothing left of {arguments.source}")

with open(arguments.target, "w") as target:
    target.write(COMMENT[arguments.kind].format(arguments.text) + "\n")
    target.writelines(lines)
