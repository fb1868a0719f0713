#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the base's abstract")
parser.add_argument("--layers", nargs="+", required=True)
parser.add_argument("--region", nargs=4, type=float, required=True, help="x1 y1 x2 y2 in um")
parser.add_argument("--margin", type=float, default=0.1, help="um by which each free area grows")
parser.add_argument("--grid", type=float, default=0.018)
parser.add_argument("--dbu", type=int, default=1000)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print("FAIL free areas: %s" % message)
    sys.exit(1)


# obstructions of each layer in the base's abstract
text = open(args.lef).read()
match = re.search(r"^  OBS\n(.*?)^  END", text, re.S | re.M)
if not match:
    fail("%s has no OBS section" % args.lef)
rects = {}
layer = None
for line in match.group(1).splitlines():
    fields = line.replace(";", " ").split()
    if not fields:
        continue
    if fields[0] == "LAYER":
        layer = fields[1]
    elif fields[0] == "RECT" and layer:
        rects.setdefault(layer, []).append(tuple(float(value) for value in fields[1:5]))
    else:
        fail("cannot read '%s'" % line.strip())

# The area that the base leaves free on a layer, grown by the margin, becomes a routing blockage of the
# held-wire session, so that new wires keep inside what the base's abstract already obstructs.
x0, y0, x1, y1 = args.region
columns = int(round((x1 - x0) / args.grid))
rows = int(round((y1 - y0) / args.grid))
grow = int(round(args.margin / args.grid))
count = 0
with open(args.out, "w") as file:
    for layer in args.layers:
        if layer not in rects:
            fail("no obstruction on %s in %s" % (layer, args.lef))
        taken = numpy.zeros((rows, columns), dtype=bool)
        for a, b, c, d in rects[layer]:
            i1, i2 = max(0, int((b - y0) / args.grid)), min(rows, int(numpy.ceil((d - y0) / args.grid)))
            j1, j2 = max(0, int((a - x0) / args.grid)), min(columns, int(numpy.ceil((c - x0) / args.grid)))
            if i1 < i2 and j1 < j2:
                taken[i1:i2, j1:j2] = True
        free = ~taken
        for _ in range(grow):
            free[1:, :] |= free[:-1, :]
            free[:-1, :] |= free[1:, :]
            free[:, 1:] |= free[:, :-1]
            free[:, :-1] |= free[:, 1:]
        # runs of each grid row, joined with equal runs of the rows above
        open_runs = {}
        for i in range(rows + 1):
            runs = set()
            if i < rows:
                edges = numpy.flatnonzero(numpy.diff(numpy.concatenate(([0], free[i].astype(numpy.int8), [0]))))
                runs = set(zip(edges[0::2], edges[1::2]))
            for run in list(open_runs):
                if run not in runs:
                    start = open_runs.pop(run)
                    file.write("%s %d %d %d %d\n" % (layer, round((x0 + run[0] * args.grid) * args.dbu),
                                                     round((y0 + start * args.grid) * args.dbu),
                                                     round((x0 + run[1] * args.grid) * args.dbu),
                                                     round((y0 + i * args.grid) * args.dbu)))
                    count += 1
            for run in runs:
                open_runs.setdefault(run, i)
print("free areas: %d blockages on %s within %.1f %.1f %.1f %.1f um" % (count, ", ".join(args.layers), x0, y0, x1, y1))
