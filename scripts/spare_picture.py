#!/usr/bin/env python3
"""Mark the spare clusters of a layout on its picture.

Reads the clusters (cells named spare_NNN_*) from the layout's DEF, and draws a
circle at each cluster's centre on the picture that the flow's picture script
wrote, whose die is centred in the image at the given microns per pixel. Core
clock clusters are yellow, register clock clusters cyan. Writes the draw
commands for ImageMagick's convert.
"""

import argparse
import re
import subprocess
import sys


def clusters(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    found = {}
    for match in re.finditer(r"^\s*- (spare_\d+)_(\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        cluster, _, master, x, y = match.groups()
        found.setdefault(cluster, []).append((master, int(x), int(y)))
    return units, die, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("out")
    parser.add_argument("--resolution", type=float, default=2.0, help="microns per pixel of the picture")
    parser.add_argument("--reg-clock-clusters", default="", help="names of the clusters whose flop is on reg_clk")
    args = parser.parse_args()
    units, die, found = clusters(args.def_file)
    if not found:
        print("spare picture: no spare clusters in %s" % args.def_file, file=sys.stderr)
        return 1
    size = subprocess.run(["identify", "-format", "%w %h", args.picture], check=True, capture_output=True, text=True)
    width, height = (int(value) for value in size.stdout.split())
    die_width = (die[2] - die[0]) / units / args.resolution
    die_height = (die[3] - die[1]) / units / args.resolution
    left = (width - die_width) / 2
    bottom = (height - die_height) / 2
    reg = set(args.reg_clock_clusters.split())
    draws = []
    for cluster, cells in sorted(found.items()):
        x = sum(cell[1] for cell in cells) / len(cells) / units
        y = sum(cell[2] for cell in cells) / len(cells) / units
        px = left + (x - die[0] / units) / args.resolution
        py = height - bottom - (y - die[1] / units) / args.resolution
        colour = "cyan" if cluster in reg else "yellow"
        draws += ["-fill", colour, "-stroke", "black", "-strokewidth", "2",
                  "-draw", "circle %.1f,%.1f %.1f,%.1f" % (px, py, px + 7, py)]
    subprocess.run(["convert", args.picture] + draws + [args.out], check=True)
    print("spare picture: %d clusters marked" % len(found))
    return 0


if __name__ == "__main__":
    sys.exit(main())
