#!/usr/bin/env python3
import argparse
import sys

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--sites", required=True)
parser.add_argument("--plan", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--reach", type=float, default=20.0)
parser.add_argument("--span", type=float, default=10.0)
parser.add_argument("--halo", type=float, default=1.0)
parser.add_argument("--avoid", help="boxes in DEF units that an earlier route could not reach, one a line")
parser.add_argument("--keep", help="clusters of an earlier plan whose tie nets routed, kept where they are")
parser.add_argument("--mouths", nargs="*", default=[],
                    help="units whose registers in a pin channel of the macro row get a cluster at that channel's mouth")
args = parser.parse_args()


def fail(message):
    print("FAIL spare plan: %s" % message)
    sys.exit(1)


# cluster mix: kind, master, width in sites (from the dump)
rows = []
occupied = []
registers = []
macros = []
blockages = []
mix = []
wires = []
dbu = None
with open(args.sites) as file:
    for number, line in enumerate(file, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "dbu":
                dbu = int(fields[1])
            elif kind == "row":
                rows.append((fields[1], int(fields[2]), int(fields[3]), fields[4], int(fields[5]), int(fields[6]), int(fields[7])))
            elif kind == "inst":
                occupied.append(tuple(int(value) for value in fields[2:6]))
            elif kind == "macro":
                macros.append(tuple(int(value) for value in fields[2:6]))
            elif kind == "blockage":
                blockages.append(tuple(int(value) for value in fields[1:5]))
            elif kind == "register":
                registers.append((fields[1], fields[2], int(fields[3]), int(fields[4])))
            elif kind == "wire":
                wires.append((fields[1],) + tuple(int(value) for value in fields[2:6]))
            elif kind == "mix":
                mix.append((fields[1], fields[2], int(fields[3])))
            else:
                fail("line %d: unknown record %s" % (number, kind))
        except (IndexError, ValueError):
            fail("line %d: cannot read '%s'" % (number, line.strip()))
if not dbu or not rows or not registers or not mix or not macros:
    fail("the dump lacks dbu, rows, registers, macros or the mix")

# sites taken: cells, hard blockages, the macros' halos and the macro row's pin channels
halo = round(args.halo * dbu)
row_height = rows[0][6]
forbidden = list(blockages)
forbidden += [(x1 - halo, y1 - halo, x2 + halo, y2 + halo) for x1, y1, x2, y2 in macros]
channel_west = min(m[0] for m in macros) - min(
    (b[0] - a[2] for a in macros for b in macros if b[0] > a[2]), default=0)
if args.avoid:
    with open(args.avoid) as file:
        for line in file:
            if line.strip():
                forbidden.append(tuple(int(value) for value in line.split()))
forbidden.append((channel_west, min(m[1] for m in macros) - halo, max(m[2] for m in macros) + halo,
                  max(m[3] for m in macros) + halo))

# one grid of sites a row height, over the die, so that rows cut by the macros join up
step = rows[0][4]
width = max(x0 + count * step for _, x0, _, _, step, count, _ in rows)
columns = -(-width // step)
free = {}
for name, x0, y0, orient, step, count, height in rows:
    if x0 % step:
        fail("row %s starts off the site grid" % name)
    if y0 not in free:
        free[y0] = (name, 0, orient, step, columns, numpy.ones(columns, dtype=bool))
    free[y0][5][x0 // step:x0 // step + count] = False
for y0, (name, x0, orient, step, count, taken) in free.items():
    for x1, y1, x2, y2 in occupied + forbidden:
        if y1 < y0 + row_height and y2 > y0:
            taken[max(0, x1 // step):min(count, -(-x2 // step))] = True
row_ys = sorted(free)

# sites under a signal wire on M1 are taken, and one site beyond each side for spacing
for layer, x1, y1, x2, y2 in wires:
    for y0 in free:
        if layer == "M1" and y1 < y0 + row_height and y2 > y0:
            free[y0][5][max(0, x1 // step - 1):min(columns, -(-x2 // step) + 1)] = True


# cells packed from the window's west end, first in the lower row and then in the one above
order = sorted(range(len(mix)), key=lambda index: -mix[index][2])


def pack(rows_used, start, width):
    placed = []
    runs = {}
    for y in rows_used:
        taken = free[y][5][start:start + width]
        edges = numpy.flatnonzero(numpy.diff(numpy.concatenate(([1], taken.astype(numpy.int8), [1]))))
        runs[y] = [[start + a, b - a] for a, b in zip(edges[0::2], edges[1::2])]
    for index in order:
        need = mix[index][2]
        for y in rows_used:
            run = next((run for run in runs[y] if run[1] >= need), None)
            if run:
                placed.append((index, y, run[0]))
                run[0] += need
                run[1] -= need
                break
        else:
            return None
    return placed


def claim(placed):
    for index, row, site in placed:
        free[row][5][site:site + mix[index][2]] = True


def centre_of(placed):
    xs = [free[r][1] + s * step for _, r, s in placed]
    x2s = [free[r][1] + (s + mix[i][2]) * step for i, r, s in placed]
    ys = [r for _, r, _ in placed]
    return ((min(xs) + max(x2s)) / 2, (min(ys) + max(ys) + row_height) / 2)


window = round(args.span * dbu) // step
candidates = []
for position, y in enumerate(row_ys):
    count = free[y][4]
    for rows_used in [[y]]:
        for start in range(0, count - 1, 10):
            placed = pack(rows_used, start, window)
            if placed is None:
                continue
            candidates.append((rows_used, start, placed, centre_of(placed)))
if not candidates:
    fail("no free window holds a cluster")

points = numpy.array([[r[2], r[3]] for r in registers], dtype=float)
centres = numpy.array([c[3] for c in candidates], dtype=float)
by_row = {}
for index, candidate in enumerate(candidates):
    for y in candidate[0]:
        by_row.setdefault(y, []).append(index)
reach = args.reach * dbu
# registers that no free window reaches are left out of the cover and listed with their nearest window
nearest_window = numpy.array([(numpy.abs(centres[:, 0] - x) + numpy.abs(centres[:, 1] - y)).min() for x, y in points])
uncovered = nearest_window <= reach
beyond = numpy.flatnonzero(~uncovered)

# registers that few windows reach weigh more, so that their windows are taken first
windows_reaching = numpy.zeros(len(points))
for chunk in range(0, len(centres), 2048):
    part = centres[chunk:chunk + 2048]
    windows_reaching += ((numpy.abs(points[:, None, 0] - part[None, :, 0]) +
                          numpy.abs(points[:, None, 1] - part[None, :, 1])) <= reach).sum(axis=1)
weight = 1.0 / numpy.maximum(windows_reaching, 1)
alive = numpy.ones(len(candidates), dtype=bool)
chosen = []


def covers(index):
    return (numpy.abs(points[:, 0] - centres[index, 0]) + numpy.abs(points[:, 1] - centres[index, 1])) <= reach


# Greedy cover: the window that reaches the most uncovered registers. Counts come from prefix sums
# over rotated coordinates, in which the Manhattan reach is a square; coverage itself is exact.
grid = dbu // 4
rotated = numpy.stack([points[:, 0] + points[:, 1], points[:, 0] - points[:, 1]], axis=1)
low = rotated.min(axis=0) - reach - grid
cells = ((rotated - low) // grid).astype(int)
size = cells.max(axis=0) + int(reach // grid) + 3
centre_rotated = numpy.stack([centres[:, 0] + centres[:, 1], centres[:, 0] - centres[:, 1]], axis=1)


def counts_now():
    histogram = numpy.zeros(size)
    numpy.add.at(histogram, (cells[uncovered, 0], cells[uncovered, 1]), weight[uncovered])
    prefix = numpy.zeros((size[0] + 1, size[1] + 1))
    prefix[1:, 1:] = histogram.cumsum(axis=0).cumsum(axis=1)
    lower = numpy.clip(((centre_rotated - reach - low) // grid).astype(int), 0, size - 1)
    upper = numpy.clip(((centre_rotated + reach - low) // grid).astype(int) + 1, 0, size)
    return (prefix[upper[:, 0], upper[:, 1]] - prefix[lower[:, 0], upper[:, 1]]
            - prefix[upper[:, 0], lower[:, 1]] + prefix[lower[:, 0], lower[:, 1]]) * alive


# clusters kept from an earlier plan are taken first, as they stand
if args.keep:
    kinds = {kind: index for index, (kind, _, _) in enumerate(mix)}
    kept = {}
    for line in open(args.keep):
        name, master, x, y = line.split()[:4]
        cluster, kind = name[len("spare_"):].split("_", 1)
        kept.setdefault(cluster, []).append((kinds[kind], int(y), int(x) // step))
    for placed in kept.values():
        if any(free[y][5][site:site + mix[index][2]].any() for index, y, site in placed):
            fail("a kept cluster overlaps a taken site")
        candidates.append(([placed[0][1]], min(site for _, _, site in placed), placed, centre_of(placed)))
        centres = numpy.vstack([centres, centre_of(placed)])
        centre_rotated = numpy.vstack([centre_rotated, [centres[-1, 0] + centres[-1, 1], centres[-1, 0] - centres[-1, 1]]])
        alive = numpy.append(alive, False)
        chosen.append(len(candidates) - 1)
        claim(placed)
        uncovered &= ~covers(len(candidates) - 1)
        nearest_window = numpy.minimum(nearest_window, numpy.abs(points[:, 0] - centres[-1, 0]) + numpy.abs(points[:, 1] - centres[-1, 1]))
    for other in range(len(candidates) - len(kept)):
        if alive[other]:
            again = pack(candidates[other][0], candidates[other][1], window)
            if again is None:
                alive[other] = False
            else:
                candidates[other] = candidates[other][:2] + (again, centre_of(again))
                centres[other] = centre_of(again)
                centre_rotated[other] = (centres[other, 0] + centres[other, 1], centres[other, 0] - centres[other, 1])


def cover():
    global uncovered
    while uncovered.any():
        counts = counts_now()
        best = int(numpy.argmax(counts))
        if counts[best] > 0:
            # the leading windows by estimate, then counted exactly
            leading = numpy.argsort(-counts)[:256]
            leading = leading[counts[leading] > 0]
            exact = [float(weight[covers(index) & uncovered].sum()) for index in leading]
            best = int(leading[int(numpy.argmax(exact))])
        if counts[best] <= 1e-9:
            break
        reached = covers(best) & uncovered
        if not reached.any():
            alive[best] = False
            continue
        chosen.append(best)
        alive[best] = False
        uncovered &= ~reached
        rows_used, start, placed, _ = candidates[best]
        claim(placed)
        # windows that share a site with the chosen one are packed again
        for other in sorted(set(i for y in rows_used for i in by_row[y])):
            if alive[other] and abs(candidates[other][1] - start) < window:
                again = pack(candidates[other][0], candidates[other][1], window)
                if again is None:
                    alive[other] = False
                else:
                    candidates[other] = candidates[other][:2] + (again, centre_of(again))
                    centres[other] = centre_of(again)
                    centre_rotated[other] = (centres[other, 0] + centres[other, 1], centres[other, 0] - centres[other, 1])



# A cluster does not fit a channel's free rows, so each channel that holds registers of the named units
# gets one at its mouth, in the first free row beyond the macros' halo, south or north as those registers
# sit: at the south mouth for the registers in the channel's south half and at the north mouth for those
# in its north half, centred on their mean x.
def mouths():
    bottom = min(m[1] for m in macros)
    top = max(m[3] for m in macros)
    middle_y = (bottom + top) / 2
    ordered = sorted(macros)
    gap = min((b[0] - a[2] for a, b in zip(ordered, ordered[1:])), default=0)
    for macro in ordered:
        channel = (macro[0] - gap, macro[0])
        inside = [i for i, r in enumerate(registers) if r[0] in args.mouths
                  and channel[0] <= points[i, 0] <= channel[1] and bottom - halo <= points[i, 1] <= top + halo]
        for south in (True, False):
            mine = [i for i in inside if (points[i, 1] < middle_y) == south]
            if not mine:
                continue
            if south:
                row = max(y for y in row_ys if y + row_height <= bottom - halo)
            else:
                row = min(y for y in row_ys if y >= top + halo)
            wanted = points[mine, 0].mean()
            best = None
            first = max(0, int((wanted - window * step - free[row][1]) // step))
            for start in range(first, min(free[row][4] - 1, first + 2 * window)):
                placed = pack([row], start, window)
                if placed is None:
                    continue
                offset = abs(centre_of(placed)[0] - wanted)
                if best is None or offset < best[0]:
                    best = (offset, start, placed)
            if best is None:
                fail("no free window at the %s mouth of the channel at x %.2f um" % ("south" if south else "north", channel[0] / dbu))
            candidates.append(([row], best[1], best[2], centre_of(best[2])))
            index = len(candidates) - 1
            centres_list.append(centre_of(best[2]))
            chosen.append(index)
            at_mouth.add(index)
            claim(best[2])
            centre = centre_of(best[2])
            far = max(abs(points[i, 0] - centre[0]) + abs(points[i, 1] - centre[1]) for i in mine)
            print("spare plan: %s mouth of the channel at x %.2f to %.2f um: %d registers, cluster centre (%.2f, %.2f) um, farthest %.2f um"
                  % ("south" if south else "north", channel[0] / dbu, channel[1] / dbu, len(mine), centre[0] / dbu, centre[1] / dbu, far / dbu))


centres_list = []
at_mouth = set()
if args.mouths:
    mouths()
    if centres_list:
        centres = numpy.vstack([centres, numpy.array(centres_list)])
        centre_rotated = numpy.stack([centres[:, 0] + centres[:, 1], centres[:, 0] - centres[:, 1]], axis=1)
        alive = numpy.append(alive, numpy.zeros(len(centres_list), dtype=bool))
        for index in chosen[-len(centres_list):]:
            uncovered &= ~covers(index)
            nearest_window = numpy.minimum(nearest_window, numpy.abs(points[:, 0] - centres[index, 0])
                                           + numpy.abs(points[:, 1] - centres[index, 1]))
        # windows that share a site with a mouth cluster are packed again
        for other in range(len(candidates) - len(centres_list)):
            if alive[other]:
                again = pack(candidates[other][0], candidates[other][1], window)
                if again is None:
                    alive[other] = False
                else:
                    candidates[other] = candidates[other][:2] + (again, centre_of(again))
                    centres[other] = centre_of(again)
                    centre_rotated[other] = (centres[other, 0] + centres[other, 1], centres[other, 0] - centres[other, 1])

cover()

# clusters that add no register of their own are dropped, the last chosen first
for index in list(reversed(chosen)):
    if index in at_mouth:
        continue
    others = [c for c in chosen if c != index]
    covered = numpy.zeros(len(points), dtype=bool)
    for other in others:
        covered |= covers(other)
    if covered[nearest_window <= reach].all():
        chosen.remove(index)
        for kind_index, y, site in candidates[index][2]:
            free[y][5][site:site + mix[kind_index][2]] = False

# clusters numbered from south-west, by row and then by x
chosen.sort(key=lambda index: (round(centres[index, 1]), centres[index, 0]))
with open(args.plan, "w") as plan, open(args.report, "w") as report:
    report.write("cluster rows x_um y_um registers_nearest worst_um\n")
    nearest = numpy.argmin(numpy.stack([numpy.abs(points[:, 0] - centres[c, 0]) + numpy.abs(points[:, 1] - centres[c, 1])
                                        for c in chosen]), axis=0)
    for number, index in enumerate(chosen):
        rows_used, start, placed, centre = candidates[index]
        for kind_index, y, site in placed:
            name, x0, orient = free[y][0], free[y][1], free[y][2]
            plan.write("spare_%02d_%s %s %d %d %s\n" % (number, mix[kind_index][0], mix[kind_index][1], x0 + site * step, y, orient))
        mine = nearest == chosen.index(index)
        distance = numpy.abs(points[mine, 0] - centre[0]) + numpy.abs(points[mine, 1] - centre[1])
        report.write("%02d %d %.3f %.3f %d %.2f\n" % (number, len(rows_used), centre[0] / dbu, centre[1] / dbu, mine.sum(),
                                                     distance.max() / dbu if mine.any() else 0.0))
    worst = numpy.min(numpy.stack([numpy.abs(points[:, 0] - centres[c, 0]) + numpy.abs(points[:, 1] - centres[c, 1])
                                   for c in chosen]), axis=0)
    beyond = numpy.flatnonzero(worst > reach)
    for index in beyond:
        report.write("beyond %s %.3f %.3f nearest_window_um %.2f nearest_cluster_um %.2f\n" % (
            registers[index][1], points[index, 0] / dbu, points[index, 1] / dbu, nearest_window[index] / dbu, worst[index] / dbu))
    inside = worst.copy()
    inside[beyond] = 0
    far = int(numpy.argmax(inside))
    report.write("clusters %d registers %d worst %.2f um at %s, %d registers beyond the reach, worst %.2f um\n" % (
        len(chosen), len(points), worst[far] / dbu, registers[far][1], len(beyond), worst.max() / dbu))
print("spare plan: %d clusters for %d registers, worst %.2f um at %s; %d registers beyond the reach, worst %.2f um" % (
    len(chosen), len(points), worst[far] / dbu, registers[far][1], len(beyond), worst.max() / dbu))
