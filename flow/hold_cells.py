#!/usr/bin/env python3
"""Hold cells (the kit's HB delay cells) of each DEF, counted by the kind of pin that each serves: the
first pin beyond the chain of hold cells that it sits in."""

import argparse
import re
import sys

HOLD = re.compile(r"^HB\d")
MACRO = "fakeregfile_128x64"
KINDS = ["scan inputs", "data pins", "macro inputs", "output ports", "other pins"]


def read(path):
    text = open(path).read()
    components = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+", section(text, "COMPONENTS"), re.M))
    drives = {}
    for statement in section(text, "NETS").split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+ ROUTED")[0].split("+ USE")[0])
        hold_outputs = [instance for instance, pin in pins if instance in components and HOLD.match(components[instance]) and pin == "Y"]
        loads = [(instance, pin) for instance, pin in pins if not (instance in components and HOLD.match(components[instance]) and pin == "Y")]
        for instance in hold_outputs:
            drives[instance] = loads
    return components, drives


def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise SystemExit("FAIL hold-cells: no %s section" % name)
    return match.group(1)


def kind_of(components, instance, pin):
    if instance == "PIN":
        return "output ports"
    master = components.get(instance, "")
    if master == MACRO:
        return "macro inputs"
    if re.match(r"^(SDF|DFF|ASYNC)", master):
        return "scan inputs" if pin == "SI" else "data pins"
    return "other pins"


def count(path):
    components, drives = read(path)
    served = {kind: 0 for kind in KINDS}
    for cell in drives:
        seen = {cell}
        frontier = [cell]
        kinds = set()
        while frontier:
            current = frontier.pop()
            for instance, pin in drives.get(current, []):
                if instance in drives and instance not in seen:
                    seen.add(instance)
                    frontier.append(instance)
                elif instance not in drives:
                    kinds.add(kind_of(components, instance, pin))
        # a cell that serves pins of several kinds counts with the first kind in the list
        served[next((kind for kind in KINDS if kind in kinds), "other pins")] += 1
    total = sum(1 for master in components.values() if HOLD.match(master))
    if total != len(drives):
        raise SystemExit("FAIL hold-cells: %s has %d hold cells, %d of them drive a net" % (path, total, len(drives)))
    return served, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="LABEL=DEF")
    args = parser.parse_args()
    rows = []
    for item in args.defs:
        label, path = item.split("=", 1)
        served, total = count(path)
        rows.append((label, served, total))
    print("hold-cells: " + "  ".join("%s %d" % (label, total) for label, _, total in rows))
    for kind in KINDS:
        print("  %-14s " % kind + "  ".join("%s %d" % (label, served[kind]) for label, served, _ in rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
