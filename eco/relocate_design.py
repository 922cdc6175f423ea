#!/usr/bin/env python3
"""Writes the ECO copy's design file with its paths taken from the project root."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="the patched copy, such as build/eco/src")
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()
    source = arguments.source

    # A path moves into the copy only where the copy holds it, so the flow
    # files and constraints stay those of the base revision.
    def moved(path):
        return str(source / path) if (source / path).exists() else path

    design = json.loads((source / "design.json").read_text())
    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])

    # The bench runs from the project root and reads tests/cases by default
    cases = source / "tests" / "cases"
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]

    missing = [path for path in design["files"] + bench["files"] if not path.startswith(str(source))]
    if missing:
        raise SystemExit(f"not in the copy: {' '.join(missing)}")
    arguments.output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
