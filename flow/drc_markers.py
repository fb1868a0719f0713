#!/usr/bin/env python3
"""Router markers of a DRC report by layer, and those on one layer within a distance of each die edge."""

import argparse
import collections
import re
import sys

MARKER = re.compile(r"violation type: ([^\n]*)\n.*?bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--within", type=float, default=5.0)
    args = parser.parse_args()
    text = open(args.report).read()
    markers = MARKER.findall(text)
    if text.count("violation type:") != len(markers):
        print("FAIL drc-markers: %d of %d markers in %s could not be read" % (text.count("violation type:") - len(markers),
                                                                            text.count("violation type:"), args.report))
        return 1
    layers = collections.Counter(marker[5] for marker in markers)
    width, height = args.die
    on_layer = [[float(v) for v in marker[1:5]] for marker in markers if marker[5] == args.layer]
    edges = {"west": sum(1 for b in on_layer if b[0] < args.within), "east": sum(1 for b in on_layer if b[2] > width - args.within),
             "south": sum(1 for b in on_layer if b[1] < args.within), "north": sum(1 for b in on_layer if b[3] > height - args.within)}
    print("drc-markers: %d markers, %s" % (len(markers), ", ".join("%s %d" % item for item in layers.most_common())))
    print("drc-markers: %s within %.1f um of the edges: %s" % (args.layer, args.within, ", ".join("%s %d" % item for item in edges.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
