#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import re
import sys

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 0.5
KEEPOUT_UM = 25.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_ONLY_LAYERS = ["M8", "M9"]
MACRO = "fakeregfile_128x64"
MACRO_ORIENT = "FS"
CHAINS = 16
CHAIN_SPREAD = 0.02
PLAIN_FLOP = re.compile(r"^DFF[HL]Q")
SCAN_FLOP = re.compile(r"^SDF[HL]")
ASYNC_FLOP = re.compile(r"^DFFASR")
LOCKUP = re.compile(r"^DLL")
EAST_PORTS = re.compile(r"^(reg_|tck$|trst_n$|tms$|tdi$|tdo$|tdo_en$|test_mode$|scan_en$|scan_in\[|scan_out\[)")


class Failure(Exception):
    pass


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else None


def statements(body):
    return [s.strip() for s in body.split(";") if s.strip().startswith("-")] if body else []


def read_def(path):
    text = open(path).read()
    design = {"path": path}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Failure("%s: no UNITS line" % path)
    dbu = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise Failure("%s: no rectangular DIEAREA" % path)
    design["die"] = [int(v) / dbu for v in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = [int(v) for v in match.groups()]
        rows.append((x / dbu, y / dbu, (x + count_x * step_x) / dbu, y / dbu))
    design["rows"] = rows

    components = []
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        component = {"name": words[1], "master": words[2], "placed": bool(place)}
        if place:
            component["x"] = int(place.group(2)) / dbu
            component["y"] = int(place.group(3)) / dbu
            component["orient"] = place.group(4)
        components.append(component)
    design["components"] = components

    pins = []
    for statement in statements(section(text, "PINS")):
        name = statement.split()[1]
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins.append({
            "name": name.replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
        })
    design["pins"] = pins

    blockages = []
    body = section(text, "BLOCKAGES") or ""
    for statement in statements(body):
        kind = re.match(r"-\s+(LAYER\s+(\S+)|PLACEMENT)", statement)
        for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            box = [int(v) / dbu for v in rect.groups()]
            if kind.group(2):
                blockages.append(("LAYER", kind.group(2), box, "+ SOFT" in statement))
            else:
                blockages.append(("PLACEMENT", None, box, "+ SOFT" in statement or "+ PARTIAL" in statement))
    design["blockages"] = blockages

    special = []
    for statement in statements(section(text, "SPECIALNETS")):
        name = statement.split()[1]
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        layers = re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)\s+(\d+)", statement)
        segments = []
        for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement):
            layer, width, x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1) / dbu, int(y1) / dbu
            x2 = x1 if x2 == "*" else int(x2) / dbu
            y2 = y1 if y2 == "*" else int(y2) / dbu
            half = int(width) / dbu / 2
            segments.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        special.append({"name": name, "use": use.group(1) if use else None,
                        "layers": sorted({layer for layer, _ in layers}), "segments": segments})
    design["special"] = special

    routed_layers = set()
    for statement in statements(section(text, "NETS")):
        routed_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", statement))
    design["routed_layers"] = routed_layers

    masters = {c["name"]: c["master"] for c in components}
    chains = []
    for statement in statements(section(text, "SCANCHAINS")):
        ordered = re.search(r"\+\s+ORDERED(.*?)(?=\+\s+(?:START|STOP|FLOATING|PARTITION)|$)", statement, re.S)
        floating = re.search(r"\+\s+FLOATING(.*?)(?=\+\s+(?:START|STOP|ORDERED|PARTITION)|$)", statement, re.S)
        members = 0
        lockups = 0
        for group in (ordered, floating):
            if group:
                for name in re.findall(r"(\S+)\s*\(\s*IN\s+\S+\s*\)", group.group(1)):
                    if LOCKUP.match(masters.get(name, "")):
                        lockups += 1
                    else:
                        members += 1
        chains.append((statement.split()[1], members, lockups))
    design["chains"] = chains
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_of(design):
    if not design["rows"]:
        raise Failure("%s: no rows" % design["path"])
    return (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]) + row_height(design))


def row_height(design):
    heights = sorted({r[1] for r in design["rows"]})
    steps = [round(b - a, 4) for a, b in zip(heights, heights[1:])]
    if not steps:
        raise Failure("%s: cannot tell the row height" % design["path"])
    return min(steps)


def macro_slot(name):
    match = re.search(r"u_sub([01])(.*)$", name)
    if not match:
        raise Failure("macro %s: no subchannel in its name" % name)
    numbers = sorted({int(n) for n in re.findall(r"\d+", match.group(2))})
    if len(numbers) != 1:
        raise Failure("macro %s: cannot tell its index" % name)
    sub, index = int(match.group(1)), numbers[0]
    if index >= 5:
        index -= 5 * sub
    if not 0 <= index <= 4:
        raise Failure("macro %s: index out of 0..4" % name)
    return sub, index


def dfi_order(sub):
    names = []
    for lane in range(40):
        if lane == 20:
            names += ["dfi%d_rddata_valid[%d]" % (sub, phase) for phase in range(4)]
        names += ["dfi%d_rddata[%d]" % (sub, 80 * (beat // 2) + 40 * (beat % 2) + lane) for beat in range(8)]
    return names


def edge_of(name):
    if name.startswith("dfi") or name in ("clk", "rst_n"):
        return "south"
    if name.startswith("ret"):
        return "north"
    if name.startswith("cmd_"):
        return "west"
    if EAST_PORTS.match(name):
        return "east"
    return None


class Check:
    def __init__(self):
        self.failures = []

    def item(self, name, passed, message):
        print("%s %s: %s" % ("pass" if passed else "FAIL", name, message))
        if not passed:
            self.failures.append(name)

    def figure(self, name, value):
        print("figure %s: %s" % (name, value))


def check_utilization(check, floorplan, macros, flow_dir, target, minimum, setting_given):
    core = core_of(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in floorplan["components"]:
        master = macros.get(component["master"])
        if master is None:
            raise Failure("%s: no LEF for %s" % (floorplan["path"], component["master"]))
        if "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
            continue
        area += master["size"][0] * master["size"][1]
    utilization = 100.0 * area / core_area
    if minimum:
        check.item("utilization", utilization >= target,
                   "%.2f%% at floorplan with scan flops and macros over the %.1f um2 core (at or above %.1f%%)"
                   % (utilization, core_area, target))
    else:
        check.item("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                   "%.2f%% at floorplan with scan flops and macros over the %.1f um2 core (target %.1f%% +- %.1f)"
                   % (utilization, core_area, target, UTILIZATION_TOLERANCE))
    # the script's default, or the setting that the flow ran it with
    if setting_given is None:
        setting = re.search(r"^set utilization \[expr \{\[info exists ::env\(FLOORPLAN_UTILIZATION\)\] \? \$::env\(FLOORPLAN_UTILIZATION\) : ([0-9.]+)\}\]",
                            open(flow_dir + "/floorplan.tcl").read(), re.M)
        value = setting.group(1) if setting else None
    else:
        value = setting_given
    check.item("utilization setting", value is not None and abs(100 * float(value) - target) < 1e-6,
               "floorplan.tcl sizes the core for %s" % (value if value is not None else "no utilization"))
    die = floorplan["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    check.item("outline", abs(ratio - 2.0) < 0.005, "die %.3f x %.3f um, ratio %.4f" % (die[2] - die[0], die[3] - die[1], ratio))


def check_keepout(check, design, macros):
    keepout = (0.0, 0.0, KEEPOUT_UM, KEEPOUT_UM)
    hard = [b for b in design["blockages"] if b[0] == "PLACEMENT" and not b[3] and covers(b[2], keepout)]
    check.item("keepout placement blockage", bool(hard), "hard placement blockage over the %g um corner" % KEEPOUT_UM)
    for layer in KEEPOUT_LAYERS:
        found = [b for b in design["blockages"] if b[0] == "LAYER" and b[1] == layer and covers(b[2], keepout)]
        check.item("keepout %s blockage" % layer, bool(found), "routing blockage on %s" % layer)
    inside = [c["name"] for c in design["components"] if c["placed"] and overlaps(box_of(c, macros), keepout)]
    check.item("keepout cells", not inside, "%d instance(s) in the keep-out%s" % (len(inside), (", such as " + inside[0]) if inside else ""))
    pins = [p["name"] for p in design["pins"] if p["x"] is not None and p["x"] < KEEPOUT_UM and p["y"] < KEEPOUT_UM]
    check.item("keepout pins", not pins, "%d pins in the keep-out" % len(pins))
    if not any(n["segments"] for n in design["special"]):
        raise Failure("%s: no supply wires" % design["path"])
    wires = [(n["name"], s[0]) for n in design["special"] for s in n["segments"] if s[0] in KEEPOUT_LAYERS and overlaps(s[1:], keepout)]
    check.item("keepout supply wires", not wires, "%d supply wires on M1 to M5 in the keep-out" % len(wires))


def check_pins(check, design):
    signal = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    die = design["die"]
    wrong = []
    for pin in signal:
        edge = edge_of(pin["name"])
        if edge is None:
            wrong.append("%s has no edge in the pin plan" % pin["name"])
            continue
        if pin["x"] is None:
            wrong.append("%s is not placed" % pin["name"])
            continue
        at = {"south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3]),
              "west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2])}[edge]
        if at > 0.5:
            wrong.append("%s is not on the %s edge" % (pin["name"], edge))
        if pin["layer"] not in SIGNAL_LAYERS:
            wrong.append("%s is on layer %s" % (pin["name"], pin["layer"]))
    check.item("pin edges", not wrong, "%d signal pins%s" % (len(signal), ("; " + "; ".join(wrong[:3])) if wrong else ", each on its edge"))

    south = [p["name"] for p in sorted(signal, key=lambda p: p["x"] if p["x"] is not None else -1) if edge_of(p["name"]) == "south"]
    expected = dfi_order(0) + ["clk", "rst_n"] + dfi_order(1)
    order = [n if n not in ("rst_n",) else "clk" for n in south]
    wanted = [n if n not in ("rst_n",) else "clk" for n in expected]
    first = next((i for i, (a, b) in enumerate(zip(order, wanted)) if a != b), None)
    if first is None and len(order) != len(wanted):
        first = min(len(order), len(wanted))
    check.item("pin order", first is None,
               "south edge west to east: subchannel 0 lane by lane, valids mid-group, clk and rst_n, subchannel 1"
               + ("" if first is None else "; position %d holds %s, expected %s" % (
                   first, south[first] if first < len(south) else "nothing", expected[first] if first < len(expected) else "nothing")))
    return {p["name"]: p for p in signal}


def check_macros(check, design, macros, pins):
    found = [c for c in design["components"] if c["master"] == MACRO]
    check.item("macro count", len(found) == 10, "%d %s" % (len(found), MACRO))
    orients = sorted({c["orient"] for c in found if c["placed"]})
    check.item("macro orientation", orients == [MACRO_ORIENT], "orientations %s, expected %s" % (orients, MACRO_ORIENT))
    rows = sorted({round(c["y"], 3) for c in found if c["placed"]})
    check.item("macro row", len(rows) == 1 and rows[0] >= KEEPOUT_UM,
               "bottom edges at %s um, one row above the keep-out" % rows)
    misplaced = []
    for component in found:
        if not component["placed"]:
            misplaced.append("%s is not placed" % component["name"])
            continue
        sub, index = macro_slot(component["name"])
        xs = [pins[n]["x"] for n in dfi_order(sub) if n in pins and pins[n]["x"] is not None
              and "valid" not in n and (int(re.search(r"\[(\d+)\]", n).group(1)) % 40) // 8 == index]
        box = box_of(component, macros)
        centre = (box[0] + box[2]) / 2
        if len(xs) != 64 or not min(xs) <= centre <= max(xs):
            misplaced.append("%s centre %.2f um, its lanes' pins %s" % (
                component["name"], centre, "%.2f..%.2f um" % (min(xs), max(xs)) if xs else "missing"))
    check.item("macros over lanes", not misplaced, "; ".join(misplaced[:3]) if misplaced else "every macro above the DFI pins of its own eight lanes")


def check_layers(check, design, flow_dir):
    ranges = []
    for path in sorted(glob.glob(flow_dir + "/*.tcl")):
        for match in re.finditer(r"set_routing_layers\b[^\n]*-signal\s+(\S+)-(\S+)", open(path).read()):
            ranges.append((path, match.group(1), match.group(2)))
    bad = [r for r in ranges if r[1] not in SIGNAL_LAYERS or r[2] not in SIGNAL_LAYERS]
    check.item("signal layers setting", bool(ranges) and not bad,
               "set_routing_layers -signal %s" % sorted({"%s-%s" % r[1:] for r in ranges}) if ranges else "no set_routing_layers -signal in the flow")
    signal_wires = sorted(design["routed_layers"] & set(POWER_ONLY_LAYERS))
    check.item("signal wires", not signal_wires, "signal wires on %s" % (signal_wires or "M1 to M7 only"))
    supply_misuse = [n["name"] for n in design["special"] if n["use"] not in ("POWER", "GROUND") and set(n["layers"]) & set(POWER_ONLY_LAYERS)]
    mesh = {layer for n in design["special"] if n["use"] in ("POWER", "GROUND") for layer in n["layers"]}
    check.item("power layers", not supply_misuse and set(POWER_ONLY_LAYERS) <= mesh,
               "M8 and M9 carry %s" % ("only VDD and VSS" if not supply_misuse else "signal special nets " + ", ".join(supply_misuse)))


def check_scan(check, design, require_chains):
    masters = [c["master"] for c in design["components"]]
    scan = sum(1 for m in masters if SCAN_FLOP.match(m))
    plain = [c["name"] for c in design["components"] if PLAIN_FLOP.match(c["master"])]
    asynchronous = sum(1 for m in masters if ASYNC_FLOP.match(m))
    total = scan + len(plain)
    share = 100.0 * scan / total if total else 0.0
    check.item("scan flops", total > 0 and not plain,
               "%d scan flops, %.2f%% of the edge-triggered flops, %d plain%s, %d with asynchronous reset (behind a scan multiplexer)"
               % (scan, share, len(plain), (" such as " + plain[0]) if plain else "", asynchronous))
    chains = design["chains"]
    if not chains:
        check.item("scan chains", not require_chains, "not stitched in this layout")
        return
    lengths = [length for _, length, _ in chains]
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    chained = sum(lengths)
    check.item("scan chains", len(chains) == CHAINS and spread <= CHAIN_SPREAD and chained == total + asynchronous,
               "%d chains of %d to %d flops (spread %.1f%%, limit %.0f%%), %d of %d flops on a chain, %d lockup latches"
               % (len(chains), min(lengths), max(lengths), 100 * spread, 100 * CHAIN_SPREAD, chained, total + asynchronous,
                  sum(lockups for _, _, lockups in chains)))


def report_bands(check, design, macros):
    core = core_of(design)
    placed = [c for c in design["components"] if c["placed"]]
    cells = [c for c in placed if not macros[c["master"]]["class"].startswith("BLOCK")]
    area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in placed)
    check.figure("placed utilization", "%.1f%% (cells, taps and macros over the core)"
                 % (100 * area / ((core[2] - core[0]) * (core[3] - core[1]))))
    standard = [c for c in cells if "WELLTAP" not in macros[c["master"]]["class"]]
    check.figure("placed instances", "%d standard cells without taps (%.1f um2) and %d macros"
                 % (len(standard), sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in standard),
                    len(placed) - len(cells)))
    slvt = sum(1 for c in standard if c["master"].endswith("_SL"))
    check.figure("slvt share", "%.1f%% of %d standard cells" % (100.0 * slvt / max(1, len(standard)), len(standard)))
    blocks = sorted(box_of(c, macros) for c in placed if macros[c["master"]]["class"].startswith("BLOCK"))
    if len(blocks) < 2:
        return
    channel = blocks[1][0] - blocks[0][2]
    channels = [(b[0] - channel, b[1], b[0], b[3]) for b in blocks]
    top = max(b[3] for b in blocks)
    keepout = (0.0, 0.0, KEEPOUT_UM, KEEPOUT_UM)
    south = (core[0], core[1], core[2], top)
    north = (core[0], top, core[2], core[3])

    def overlap(a, b):
        return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))

    def cell_area(region, minus):
        area = 0.0
        for component in cells:
            box = box_of(component, macros)
            area += overlap(box, region) - sum(overlap(box, m) for m in minus)
        return area

    regions = [
        ("south band", south, blocks + channels + [keepout], "y %.2f to %.2f outside the keep-out, macros and channels" % (south[1], south[3])),
        ("macro channels", None, None, "%d of %.2f by %.2f" % (len(channels), channel, top - blocks[0][1])),
        ("north band", north, [], "y %.2f to %.2f" % (north[1], north[3])),
    ]
    for name, region, minus, extent in regions:
        if region is None:
            free = sum(overlap(c, core) for c in channels)
            area = sum(cell_area(c, []) for c in channels)
        else:
            free = overlap(region, core) - sum(overlap(region, m) for m in minus)
            area = cell_area(region, minus)
        check.figure("%s density" % name, "%.1f%% (%.0f um2 of cells over %.0f um2, %s)" % (100 * area / free, area, free, extent))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, for the starting utilization")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", required=True, help="folder of the layout scripts")
    parser.add_argument("--require-chains", action="store_true", help="fail when the DEF has no scan chains")
    parser.add_argument("--utilization", type=float, default=UTILIZATION, help="starting utilization in percent")
    parser.add_argument("--minimum", action="store_true",
                        help="hold the starting utilization at or above --utilization instead of within the tolerance")
    parser.add_argument("--setting", help="the utilization that the flow gave the floorplan script, as a fraction")
    args = parser.parse_args()

    check = Check()
    try:
        macros = read_lefs(args.lef)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        unknown = sorted({c["master"] for c in placed["components"]} - set(macros))
        if unknown:
            raise Failure("no LEF for %s" % ", ".join(unknown[:5]))
        check_utilization(check, floorplan, macros, args.flow, args.utilization, args.minimum, args.setting)
        check_keepout(check, placed, macros)
        pins = check_pins(check, placed)
        check_macros(check, placed, macros, pins)
        check_layers(check, placed, args.flow)
        check_scan(check, placed, args.require_chains)
        report_bands(check, placed, macros)
    except (Failure, OSError, ValueError, KeyError) as error:
        print("FAIL check_floorplan: cannot run: %s" % error)
        return 1
    if check.failures:
        print("check_floorplan: FAIL (%s)" % ", ".join(check.failures))
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
