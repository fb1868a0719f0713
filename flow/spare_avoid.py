#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--drc", required=True)
parser.add_argument("--plan", required=True)
parser.add_argument("--avoid", required=True)
parser.add_argument("--keep", required=True, help="the plan's other clusters, kept for the next plan")
args = parser.parse_args()

# clusters whose tie nets the router could not finish, and the rows that their cells took
failed = set(re.findall(r"net:(spare_\d+)_low", open(args.drc).read()))
if not failed:
    print("FAIL spare avoid: the router's report names no tie net")
    sys.exit(1)
boxes = {}
kept = []
for line in open(args.plan):
    name, master, x, y, orient = line.split()
    cluster = "_".join(name.split("_")[:2])
    if cluster not in failed:
        kept.append(line)
    else:
        x, y = int(x), int(y)
        box = boxes.get(cluster, [x, y, x, y + 270])
        boxes[cluster] = [min(box[0], x), y, max(box[2], x + 700), y + 270]
with open(args.keep, "w") as file:
    file.writelines(kept)
with open(args.avoid, "a") as file:
    for cluster in sorted(boxes):
        file.write("%d %d %d %d\n" % tuple(boxes[cluster]))
print("spare avoid: windows of %s left out of the next plan" % ", ".join(sorted(failed)))
