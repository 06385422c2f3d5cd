#!/usr/bin/env python3
# Current into each edge's feed points, from sign-off's IR results:
# feed_currents.py IR_FOLDER SOURCES_TOML

import csv
import re
import sys

# A feed point and the node of its strap end can stand up to 2 um apart.
REACH_UM = 2.0


def feed_points(toml, net):
    match = re.search(r"sources\.%s = \[(.*?)\]\n" % net, toml)
    if not match:
        sys.exit(f"{net}: no feed points in the sources file")
    return [(float(x), float(y)) for x, y in re.findall(r'\["met5", ([0-9.]+), ([0-9.]+)\]', match.group(1))]


def near(node, points):
    return any(abs(node[0] - x) <= REACH_UM and abs(node[1] - y) <= REACH_UM for x, y in points)


def main():
    folder, sources = sys.argv[1:3]
    toml = open(sources).read()
    for net in ("VDD", "VSS"):
        points = feed_points(toml, net)
        west = east = 0.0
        segments = 0
        with open(f"{folder}/{net}.current.csv") as stream:
            for row in csv.DictReader(stream):
                if row["Node0 Layer"] != "met5" or row["Node1 Layer"] != "met5":
                    continue
                first = (float(row["Node0 X location"]), float(row["Node0 Y location"]))
                second = (float(row["Node1 X location"]), float(row["Node1 Y location"]))
                if near(first, points) == near(second, points):
                    continue
                feed = first if near(first, points) else second
                segments += 1
                if feed[0] < 100.0:
                    west += abs(float(row["Current"]))
                else:
                    east += abs(float(row["Current"]))
        if segments == 0:
            sys.exit(f"{net}: no met5 segment at a feed point")
        print(f"{net} {segments} feed segments, west {west * 1e3:.2f} mA, east {east * 1e3:.2f} mA, "
              f"total {(west + east) * 1e3:.2f} mA")


main()
