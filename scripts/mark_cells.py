#!/usr/bin/env python3
"""Draws a red box round each changed cell over the ECO pictures."""

import argparse
import subprocess


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("boxes", help="x1 y1 x2 y2 of each cell, um")
    parser.add_argument("areas", help="the whole and the close picture's area, um")
    parser.add_argument("pictures", nargs=2, help="whole and close picture")
    arguments = parser.parse_args()
    boxes = [list(map(float, line.split())) for line in open(arguments.boxes) if line.strip()]
    areas = [list(map(float, line.split())) for line in open(arguments.areas) if line.strip()]
    for picture, (ax1, ay1, ax2, ay2) in zip(arguments.pictures, areas):
        size = subprocess.run(["identify", "-format", "%w %h", picture], check=True,
                              capture_output=True, text=True).stdout.split()
        width, height = int(size[0]), int(size[1])
        scale = min(width / (ax2 - ax1), height / (ay2 - ay1))
        draws = []
        for x1, y1, x2, y2 in boxes:
            if x2 < ax1 or x1 > ax2 or y2 < ay1 or y1 > ay2:
                continue
            left = (x1 - ax1) * scale
            right = (x2 - ax1) * scale
            top = height - (y2 - ay1) * scale
            bottom = height - (y1 - ay1) * scale
            # Cells of a few pixels get a box of at least 6 pixels
            grow = max(0.0, (6 - (right - left)) / 2)
            draws += ["-draw", f"rectangle {left - grow:.1f},{top - grow:.1f} {right + grow:.1f},{bottom + grow:.1f}"]
        if not draws:
            raise SystemExit(f"no changed cell inside {picture}")
        subprocess.run(["convert", picture, "-fill", "none", "-stroke", "red", "-strokewidth", "2", *draws, picture],
                       check=True)
        print(f"{picture}: {len(draws) // 2} cells marked")


if __name__ == "__main__":
    main()
