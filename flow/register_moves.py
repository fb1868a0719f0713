#!/usr/bin/env python3
"""Largest displacement of a control register between two DEFs of one layout (the spare stage and the
final DEF), measured as the spare check measures distance: Manhattan, between cell origins."""

import argparse
import re
import sys

UNITS = ("u_regfile", "u_reg_port", "u_tap", "u_mbist", "u_sub0.u_release", "u_sub1.u_release",
         "u_sub0.u_queue", "u_sub1.u_queue", "u_sub0.u_tracker", "u_sub1.u_tracker", "u_intake")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def registers(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit("FAIL register-moves: %s has no UNITS line" % path)
    dbu = float(units.group(1))
    found = {}
    for name, master, x, y in COMPONENT.findall(text):
        plain = re.sub(r"\\(.)", r"\1", name)
        if REGISTER.match(master) and any(plain.startswith(unit + ".") for unit in UNITS):
            found[plain] = (int(x) / dbu, int(y) / dbu)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()
    before = registers(args.before)
    after = registers(args.after)
    if not before or not after:
        print("FAIL register-moves: no control registers in %s" % (args.before if not before else args.after))
        return 1
    missing = sorted(set(before) ^ set(after))
    if missing:
        print("FAIL register-moves: %d registers are in one DEF only, such as %s" % (len(missing), missing[0]))
        return 1
    moves = sorted(((abs(after[n][0] - before[n][0]) + abs(after[n][1] - before[n][1]), n) for n in before), reverse=True)
    moved = sum(1 for distance, _ in moves if distance > 0)
    print("register-moves: %d control registers, %d moved, largest %.2f um, median of the moved %.2f um"
          % (len(moves), moved, moves[0][0], sorted(d for d, _ in moves if d > 0)[moved // 2] if moved else 0.0))
    for distance, name in moves[:args.top]:
        print("  %.2f um  %s  (%.2f, %.2f) to (%.2f, %.2f)" % ((distance, name) + before[name] + after[name]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
