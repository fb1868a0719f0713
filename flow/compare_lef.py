#!/usr/bin/env python3
"""Compares two LEF abstracts of one block by geometry: size, pins with their shapes, and obstructions."""

import argparse
import sys

import klayout.db as db


def read_abstract(path):
    """Size, pin directions and uses, and the merged shapes of each pin and of the obstructions by layer."""
    size = None
    pins = {}
    shapes = {}
    owner = None
    layer = None
    in_port = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SIZE":
                size = (words[1], words[3])
            elif keyword == "PIN":
                owner = ("pin", words[1])
                pins[words[1]] = {}
            elif keyword == "OBS":
                owner = ("obs", "")
            elif keyword in ("DIRECTION", "USE") and owner and owner[0] == "pin":
                pins[owner[1]][keyword] = words[1]
            elif keyword == "PORT":
                in_port = True
            elif keyword == "LAYER" and owner:
                layer = words[1]
            elif keyword == "RECT" and owner:
                x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                key = (owner, layer)
                shapes.setdefault(key, db.Region()).insert(db.Box(x1, y1, x2, y2))
            elif keyword in ("POLYGON", "VIA"):
                raise SystemExit(f"FAIL lef-compare: {path}:{number}: {keyword} is not read")
            elif keyword == "END":
                if in_port and len(words) == 1:
                    in_port = False
                elif owner and owner[0] == "pin" and len(words) > 1 and words[1] == owner[1]:
                    owner = None
                elif owner and owner[0] == "obs" and len(words) == 1:
                    owner = None
    for region in shapes.values():
        region.merge()
    return size, pins, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--no-new-obstruction", action="store_true",
                        help="fail when the candidate obstructs any area that the reference leaves free")
    args = parser.parse_args()
    reference = read_abstract(args.reference)
    candidate = read_abstract(args.candidate)
    faults = []
    notes = []
    new_obstructions = []
    if reference[0] != candidate[0]:
        faults.append(f"size {reference[0]} against {candidate[0]}")
    if reference[1] != candidate[1]:
        names = set(reference[1]) ^ set(candidate[1])
        faults.append(f"pins or their directions differ: {sorted(names)[:5] or 'directions'}")
    if not reference[2]:
        faults.append(f"{args.reference} holds no shapes")
    for key in sorted(set(reference[2]) | set(candidate[2])):
        left = reference[2].get(key, db.Region())
        right = candidate[2].get(key, db.Region())
        difference = left ^ right
        if not difference.is_empty():
            (kind, name), layer = key
            text = f"on {layer}: {difference.area() / 1e6:.3f} um2 covered by one abstract alone"
            if kind == "pin":
                faults.append(f"pin {name} {text}")
            else:
                # what the candidate newly obstructs, area by area, is what a chip routed against the
                # reference's abstract must be checked against; what it frees is harmless
                added = right - left
                added.merge()
                freed = left - right
                boxes = "; ".join(f"{box.left / 1e3:.3f} {box.bottom / 1e3:.3f} {box.right / 1e3:.3f} "
                                  f"{box.top / 1e3:.3f}" for box in sorted(
                                      (polygon.bbox() for polygon in added.each()),
                                      key=lambda box: (box.left, box.bottom)))
                if not added.is_empty():
                    areas = f"{added.count()} area" + ("s" if added.count() > 1 else "")
                    new_obstructions.append(f"{layer} {added.area() / 1e6:.3f} um2 in {areas}")
                notes.append(f"obstructions {text}: {added.area() / 1e6:.3f} um2 in {added.count()} areas "
                             f"obstructed by the candidate alone" + (f" ({boxes})" if boxes else "") +
                             f", {freed.area() / 1e6:.3f} um2 by the reference alone")
    pins = len(reference[1])
    obstruction_layers = sorted(layer for (kind, _), layer in reference[2] if kind == "obs")
    if faults:
        for fault in faults[:20]:
            print(f"FAIL lef-compare: {fault}")
        print(f"FAIL lef-compare: {len(faults)} differences")
        sys.exit(1)
    for note in notes:
        print(f"lef-compare: {note}")
    if size_um2 := float(reference[0][0]) * float(reference[0][1]):
        for layer in obstruction_layers:
            covered = [abstract[2].get((("obs", ""), layer), db.Region()).area() / 1e6 / size_um2 * 100
                       for abstract in (reference, candidate)]
            print(f"lef-compare: obstructions on {layer} cover {covered[0]:.1f}% of the block in the reference "
                  f"and {covered[1]:.1f}% in the candidate")
    if args.no_new_obstruction and new_obstructions:
        print(f"FAIL lef-compare: the candidate obstructs areas that the reference leaves free: "
              f"{', '.join(new_obstructions)}")
        sys.exit(1)
    verdict = (f"obstructions equal on {len(obstruction_layers)} layers" if not notes else
               f"obstructions differ on {len(notes)} of {len(obstruction_layers)} layers")
    if args.no_new_obstruction:
        verdict += ", none new"
    print(f"PASS lef-compare: size {reference[0][0]} x {reference[0][1]} um and {pins} pins with the same shapes "
          f"on every layer; {verdict}")


if __name__ == "__main__":
    main()
