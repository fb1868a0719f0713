#!/usr/bin/env python3
"""Global-route congestion by band, from the viewer's routing congestion map (CSV of gcells and their
usage in percent) and the placed DEF's macros: the south band below the macro row's top edge (keep-out,
macros and channels left out), the channels, and the north band above the row."""

import argparse
import re
import sys

KEEPOUT_UM = 25.0
MACRO = "fakeregfile_128x64"


def macro_boxes(path, width, height):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for x, y in re.findall(r"\s%s\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(\d+)\s+(\d+)\s*\)" % MACRO, text):
        boxes.append((int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height))
    return sorted(boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="CSV written by gui::dump_heatmap Routing")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-size", nargs=2, type=float, default=[8.36, 33.6])
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    boxes = macro_boxes(args.def_file, *args.macro_size)
    if len(boxes) != 10:
        print("FAIL band-congestion: %d macros in %s, expected 10" % (len(boxes), args.def_file))
        return 1
    gap = min(b[0] - a[2] for a, b in zip(boxes, boxes[1:]))
    row = (boxes[0][0] - gap, boxes[0][1], boxes[-1][2], boxes[0][3])
    bands = {"south": [], "channels": [], "north": []}
    lines = open(args.map).read().splitlines()
    if not lines or not lines[0].startswith("x0,y0,x1,y1"):
        print("FAIL band-congestion: %s is not a congestion map" % args.map)
        return 1
    for number, line in enumerate(lines[1:], 2):
        try:
            x0, y0, x1, y1, value = [float(v) for v in line.split(",")]
        except ValueError:
            print("FAIL band-congestion: %s line %d: cannot read '%s'" % (args.map, number, line))
            return 1
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if x < KEEPOUT_UM and y < KEEPOUT_UM:
            continue
        if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
            continue
        if y >= row[3]:
            bands["north"].append(value)
        elif row[0] <= x <= row[2] and row[1] <= y:
            bands["channels"].append(value)
        else:
            bands["south"].append(value)
    for band, values in bands.items():
        if not values:
            print("FAIL band-congestion: no gcells in the %s band" % band)
            return 1
        values.sort()
        print("band-congestion %s%s: %d gcells, mean %.1f%%, 90th percentile %.1f%%, 99th %.1f%%, worst %.1f%%, over 90%%: %d, over 100%%: %d"
              % (args.label, band, len(values), sum(values) / len(values), values[int(0.9 * len(values))],
                 values[int(0.99 * len(values))], values[-1], sum(1 for v in values if v > 90), sum(1 for v in values if v > 100)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
