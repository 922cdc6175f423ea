#!/usr/bin/env python3
"""Compares the unit bench's log (merge_tb.log) with make_ops.py's expected
tables and items, shape by shape and pass by pass."""

import argparse
import json
import sys


def parse(path):
    shapes = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SHAPE":
            shapes.append({"passes": [], "labels": 0})
        elif words[0] == "LABEL":
            shapes[-1]["labels"] += 1
        elif words[0] == "DUMP":
            shapes[-1]["passes"].append({"regions": {}, "contacts": {}, "items": [],
                                         "overflow": int(words[2])})
        elif words[0] == "R":
            i, peak, comp = map(int, words[1:])
            shapes[-1]["passes"][-1]["regions"][i] = (peak, comp)
        elif words[0] == "G":
            i, root, opened, bottom = map(int, words[1:])
            shapes[-1]["passes"][-1].setdefault("roots", {})[i] = root
        elif words[0] == "C":
            j, a, b, s = map(int, words[1:])
            shapes[-1]["passes"][-1]["contacts"][j] = (min(a, b), max(a, b), s)
        elif words[0] == "ITEM":
            shapes[-1]["passes"][-1]["items"].append(int(words[1]))
        elif words[0] == "TIE":
            shapes[-1].setdefault("ties", []).append(list(map(int, words[1:])))
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("expected")
    parser.add_argument("--show", type=int, default=5)
    arguments = parser.parse_args()
    rtl = parse(arguments.log)
    expected = json.load(open(arguments.expected))
    assert len(rtl) == len(expected), (len(rtl), len(expected))
    bad = 0
    for got, want in zip(rtl, expected):
        problems = []
        if got["labels"]:
            problems.append(f"{got['labels']} labels differ")
        if len(got["passes"]) != len(want["passes"]):
            problems.append(f"rtl logged {len(got['passes'])} passes, model {len(want['passes'])}")
        for k, (g, w) in enumerate(zip(got["passes"], want["passes"])):
            regions = {i: (r[0], 4 if r[1] is None else r[1]) for i, r in enumerate(w["regions"]) if r is not None}
            contacts = {j: (min(c[0], c[1]), max(c[0], c[1]), c[2]) for j, c in enumerate(w["contacts"]) if c is not None}
            if g["regions"] != regions:
                problems.append(f"pass {k}: regions rtl {g['regions']} model {regions}")
            if g["contacts"] != contacts:
                problems.append(f"pass {k}: contacts differ, rtl {len(g['contacts'])} model {len(contacts)}")
            # Group roots: the lowest entry of each group of the snapshot
            parent = {i: i for i in regions}
            def find(i):
                while parent[i] != i:
                    i = parent[i]
                return i
            for c in contacts.values():
                a, b = find(c[0]), find(c[1])
                if a != b:
                    parent[max(a, b)] = min(a, b)
            roots = {i: find(i) for i in regions}
            if g.get("roots", {}) != roots and g["regions"] == regions:
                problems.append(f"pass {k}: roots rtl {g.get('roots')} model {roots}")
            if g["items"] != w["items"]:
                problems.append(f"pass {k}: items rtl {g['items']} model {w['items']}")
        # A directed stream must meet its tie in the fold's cycle, or it tests nothing
        if "ties" in want and got.get("ties", []) != want["ties"]:
            problems.append(f"ties (peak, x compartment, bin compartment) rtl {got.get('ties', [])} "
                            f"expected {want['ties']}")
        if got["passes"] and bool(got["passes"][-1]["overflow"]) != want["overflow"]:
            problems.append(f"overflow rtl {got['passes'][-1]['overflow']} model {want['overflow']}")
        if problems:
            bad += 1
            if bad <= arguments.show:
                print(f"{want['name']}:")
                for p in problems[:4]:
                    print("   ", p[:400])
    print(f"{len(expected) - bad} passed, {bad} failed")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
