#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT_UM = 20.0
HALO_UM = 1.0
KEEPOUT_UM = 25.0
REGISTER_PREFIXES = ("SDF", "DFF", "DHL", "DLL", "ASYNC")
UNITS = ("u_regfile", "u_reg_port", "u_tap", "u_mbist", "u_sub0.u_release", "u_sub1.u_release",
         "u_sub0.u_queue", "u_sub1.u_queue", "u_sub0.u_tracker", "u_sub1.u_tracker", "u_intake")
KINDS = {"inv_0": "INV", "inv_1": "INV", "buf_0": "BUF", "buf_1": "BUF", "nand_0": "NAND2", "nand_1": "NAND2",
         "nor_0": "NOR2", "nor_1": "NOR2", "and": "AND2", "or": "OR2", "aoi": "AOI22", "oai": "OAI22",
         "xor": "XOR2", "tiehi": "TIEHI", "tielo": "TIELO"}
SPARE_NAME = re.compile(r"^spare_(\d\d)_(%s)$" % "|".join(KINDS))
SPARE_MASTER = re.compile(r"^([A-Z]+\d*)x\w+_ASAP7_75t_L$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")
NET_HEAD = re.compile(r"-\s+(\S+)((?:\s*\([^()]*\))*)\s*")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(N|S|FN|FS)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", re.M)
ROW_ORIENTS = {"N": ("N", "FN"), "FN": ("N", "FN"), "S": ("S", "FS"), "FS": ("S", "FS")}


class Failure(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise Failure("read: cannot read %s (%s)" % (path, error.strerror))


# masters: class, size in um, pins with direction and use
def read_lefs(paths):
    masters = {}
    for path in paths:
        text = read(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+([A-Z]+)", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not kind or not size:
                raise Failure("read: MACRO %s in %s has no CLASS or SIZE" % (name, path))
            pins = {}
            pin_xs = []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
                use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
                pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL")
                if kind.group(1) == "BLOCK" and pins[pin][1] == "SIGNAL":
                    pin_xs += [(float(a) + float(b)) / 2 for a, b in re.findall(r"RECT\s+(-?[\d.]+)\s+-?[\d.]+\s+(-?[\d.]+)", pin_body)]
            masters[name] = {"class": kind.group(1), "size": (float(size.group(1)), float(size.group(2))), "pins": pins,
                             "pin_x": sum(pin_xs) / len(pin_xs) if pin_xs else None}
    return masters


def section(text, name):
    start = re.search(r"^%s\s+(\d+)\s*;" % name, text, re.M)
    if not start:
        raise Failure("read: no %s section" % name)
    end = text.find("\nEND %s" % name, start.end())
    if end < 0:
        raise Failure("read: %s section has no END" % name)
    statements = [s.strip() for s in text[start.end():end].split(";") if s.strip()]
    if len(statements) != int(start.group(1)):
        raise Failure("read: %d statements in %s, %s declared" % (len(statements), name, start.group(1)))
    return statements


def read_def(path, masters):
    text = read(path)
    design = {}
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise Failure("read: %s has no UNITS or no rectangular DIEAREA" % path)
    design["dbu"] = int(units.group(1))
    design["die"] = tuple(int(v) for v in die.groups())

    # rows by y: start, end, step, orientation
    head = text[:text.find("\nCOMPONENTS ")]
    rows = {}
    for _, _, x, y, orient, count_x, count_y, step_x, step_y in ROW.findall(head):
        x, y, count_x, count_y = int(x), int(y), int(count_x), int(count_y)
        step_x, step_y = int(step_x or 0), int(step_y or 0)
        for k in range(count_y):
            rows.setdefault(y + k * step_y, []).append((x, x + count_x * step_x, step_x, orient))
    declared = len(re.findall(r"^ROW\s", head, re.M))
    parsed = len(ROW.findall(head))
    if declared == 0 or declared != parsed:
        raise Failure("read: %d ROW statements, %d parsed" % (declared, parsed))
    design["rows"] = rows
    design["row_index"] = {y: k for k, y in enumerate(sorted(rows))}

    components = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Failure("read: unparsed component: %s" % statement[:80])
        name, master = words[1], words[2]
        if master not in masters:
            raise Failure("read: %s (%s) has no LEF macro among the libraries given" % (plain(name), master))
        place = PLACEMENT.search(statement)
        if place:
            status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
        elif re.search(r"\+\s+UNPLACED\b", statement):
            status, x, y, orient = "UNPLACED", 0, 0, "N"
        else:
            raise Failure("read: unparsed component: %s" % statement[:80])
        width, height = (round(v * design["dbu"]) for v in masters[master]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        components[name] = {"master": master, "status": status, "orient": orient,
                            "box": (x, y, x + width, y + height)}
    design["components"] = components

    # connections of regular and special nets, without the wildcard supply pins
    nets = {}
    pin_nets = {}
    special = section(text, "SPECIALNETS") if re.search(r"^SPECIALNETS\s", text, re.M) else []
    for statement in special + section(text, "NETS"):
        match = NET_HEAD.match(statement)
        rest = statement[match.end():] if match else ""
        if not match or (rest and not rest.startswith("+")):
            raise Failure("read: unparsed net: %s" % statement[:80])
        net = match.group(1)
        pins = CONNECTION.findall(match.group(2))
        if len(pins) != match.group(2).count("("):
            raise Failure("read: unparsed connection in net %s" % plain(net))
        pins = [(instance, pin) for instance, pin in pins if instance != "*"]
        if net in nets:
            known = set(nets[net])
            pins = [connection for connection in pins if connection not in known]
        nets.setdefault(net, []).extend(pins)
        for instance, pin in pins:
            if instance not in components and instance != "PIN":
                raise Failure("read: net %s names %s, which is not a component" % (plain(net), plain(instance)))
            if instance.startswith("spare_"):
                pin_nets.setdefault((instance, pin), []).append(net)
    design["nets"] = nets
    design["pin_nets"] = pin_nets
    return design


def is_register(master):
    kind = master["class"]
    clocked = any(use == "CLOCK" for _, use in master["pins"].values())
    return kind == "CORE" and clocked


def register_masters(masters):
    return {name for name, master in masters.items() if name.startswith(REGISTER_PREFIXES) and is_register(master)}


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def overlaps(box, region):
    return box[0] < region[2] and box[2] > region[0] and box[1] < region[3] and box[3] > region[1]


# spare cells grouped by the tie-low net that holds their inputs
def find_clusters(design, masters, errors):
    components = design["components"]
    pin_nets = design["pin_nets"]
    spares = {}
    for name, cell in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            errors.append("cluster: %s does not follow spare_<cluster>_<kind>" % plain(name))
            continue
        master = masters[cell["master"]]
        family = SPARE_MASTER.match(cell["master"])
        if not family or family.group(1) != KINDS[match.group(2)]:
            errors.append("cluster: %s has master %s, not an LVT %s" % (name, cell["master"], KINDS[match.group(2)]))
            continue
        inputs = sorted(p for p, (d, u) in master["pins"].items() if d == "INPUT" and u == "SIGNAL")
        outputs = sorted(p for p, (d, u) in master["pins"].items() if d == "OUTPUT" and u == "SIGNAL")
        if not outputs or len(inputs) + len(outputs) != sum(1 for _, u in master["pins"].values() if u == "SIGNAL"):
            raise Failure("read: the LEF of %s gives no direction for a signal pin" % cell["master"])
        spares[name] = {"number": match.group(1), "kind": match.group(2), "inputs": inputs, "outputs": outputs}

    for instance, pin in sorted(pin_nets):
        if instance in spares and pin not in masters[components[instance]["master"]]["pins"]:
            errors.append("cluster: a net names pin %s of %s, which %s does not have" % (pin, instance, components[instance]["master"]))

    clusters = {}
    tie_nets = {}
    for name, spare in sorted(spares.items()):
        if spare["kind"] != "tielo":
            continue
        cluster = "spare_" + spare["number"]
        nets = pin_nets.get((name, spare["outputs"][0]), [])
        if len(nets) > 1:
            errors.append("tie: %s drives %d nets" % (name, len(nets)))
        clusters[cluster] = {"tielo": name, "net": nets[0] if nets else None, "cells": [name], "renamed": []}
        if nets and nets[0] in tie_nets:
            errors.append("tie: %s and %s share the tie-low net %s" % (tie_nets[nets[0]], cluster, plain(nets[0])))
        elif nets:
            tie_nets[nets[0]] = cluster

    orphans = {}
    for name, spare in sorted(spares.items()):
        if spare["kind"] == "tielo":
            continue
        owners = set()
        for pin in spare["inputs"]:
            owners.update(tie_nets[net] for net in pin_nets.get((name, pin), []) if net in tie_nets)
        if len(owners) > 1:
            errors.append("cluster: %s has inputs on the tie-low nets of %s" % (name, " and ".join(sorted(owners))))
            continue
        cluster = owners.pop() if owners else "spare_" + spare["number"]
        if cluster not in clusters:
            orphans.setdefault(cluster, []).append(name)
            continue
        clusters[cluster]["cells"].append(name)
        if cluster != "spare_" + spare["number"]:
            clusters[cluster]["renamed"].append(name)

    for cluster, names in sorted(orphans.items()):
        errors.append("cluster: %s has no tie-low cell, and %d spare cells named for it (%s) are held by no tie-low net"
                      % (cluster, len(names), ", ".join(names[:3] + (["..."] if len(names) > 3 else []))))
    for cluster, group in sorted(clusters.items()):
        if len(group["cells"]) == 1:
            errors.append("cluster: %s holds its tie-low cell alone" % cluster)
        if not any(spares[name]["kind"] == "tiehi" for name in group["cells"]):
            errors.append("cluster: %s has no tie-high cell" % cluster)
        boxes = [components[name]["box"] for name in group["cells"] if components[name]["status"] != "UNPLACED"]
        boxes = boxes or [components[name]["box"] for name in group["cells"]]
        group["box"] = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        group["centre"] = centre(group["box"])
    return spares, clusters, tie_nets


def pin_side(master, orient):
    if master["pin_x"] is None or orient not in ROW_ORIENTS:
        return None
    west = master["pin_x"] < master["size"][0] / 2
    if orient in ("S", "FN"):
        west = not west
    return "west" if west else "east"


# rows, grid, status and the regions that spare cells must keep out of
def check_placement(design, masters, clusters, errors):
    components = design["components"]
    dbu = design["dbu"]
    halo = HALO_UM * dbu
    die = design["die"]
    keepout = (die[0], die[1], die[0] + KEEPOUT_UM * dbu, die[1] + KEEPOUT_UM * dbu)
    macros = {name: cell["box"] for name, cell in components.items() if masters[cell["master"]]["class"] == "BLOCK"}
    if not macros:
        errors.append("place: no macros in the design, so their halos and channels cannot be checked")
        channels = None
    else:
        boxes = sorted(macros.values())
        channels = [min(b[0] for b in boxes) - halo, min(b[1] for b in boxes) - halo,
                    max(b[2] for b in boxes) + halo, max(b[3] for b in boxes) + halo]

        # The pin channel of an end macro lies outside the macros' own extent, so the strip is widened
        # there by one channel, taken as the narrowest gap between neighbouring macros.
        gaps = [b[0] - a[2] for a, b in zip(boxes, boxes[1:]) if b[0] > a[2]]
        for end, side in ((boxes[0], "west"), (max(boxes, key=lambda b: b[2]), "east")):
            name = next(n for n, box in macros.items() if box == end)
            if gaps and pin_side(masters[components[name]["master"]], components[name]["orient"]) == side:
                if side == "west":
                    channels[0] = min(channels[0], end[0] - min(gaps))
                else:
                    channels[2] = max(channels[2], end[2] + min(gaps))
    design["channels"] = channels

    for cluster, group in sorted(clusters.items()):
        ys = set()
        for name in group["cells"]:
            cell = components[name]
            box = cell["box"]
            if cell["status"] not in ("PLACED", "FIRM", "FIXED"):
                errors.append("place: %s is %s" % (name, cell["status"]))
                continue
            ys.add(box[1])
            fits = [row for row in design["rows"].get(box[1], [])
                    if row[0] <= box[0] and box[2] <= row[1] and row[2] and (box[0] - row[0]) % row[2] == 0]
            if not fits:
                errors.append("place: %s at (%.3f, %.3f) um is off the row grid" % (name, box[0] / dbu, box[1] / dbu))
            elif not any(cell["orient"] in ROW_ORIENTS[row[3]] for row in fits):
                errors.append("place: %s is %s in a row of orientation %s" % (name, cell["orient"], fits[0][3]))
            if overlaps(box, keepout):
                errors.append("place: %s lies in the %.0f um keep-out" % (name, KEEPOUT_UM))
            for macro, macro_box in sorted(macros.items()):
                if overlaps(box, (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)):
                    errors.append("place: %s lies within %.0f um of %s" % (name, HALO_UM, plain(macro)))
            if channels and overlaps(box, channels):
                errors.append("place: %s lies in the macro row's channels" % name)
        indices = sorted(design["row_index"].get(y, -1) for y in ys)
        group["rows"] = indices
        if len(indices) > 2 or (len(indices) == 2 and indices[1] - indices[0] != 1) or -1 in indices:
            errors.append("place: %s spans rows %s, not one row or two adjacent rows" % (cluster, ", ".join(map(str, indices))))


# ties as the base leaves them, and in a revision the spares that leave them
def check_ties(design, spares, clusters, tie_nets, revision, errors):
    pin_nets = design["pin_nets"]
    nets = design["nets"]
    used = {}
    for cluster, group in sorted(clusters.items()):
        tie = group["net"]
        if tie is None and not revision:
            errors.append("tie: %s has no net on its tie-low output" % cluster)
        for name in group["cells"]:
            spare = spares[name]
            if spare["kind"] == "tielo":
                continue
            reasons = []
            for pin in spare["inputs"]:
                on = pin_nets.get((name, pin), [])
                if not on:
                    errors.append("tie: %s pin %s is unconnected" % (name, pin))
                elif len(on) > 1:
                    errors.append("tie: %s pin %s is on %d nets" % (name, pin, len(on)))
                elif on[0] != tie:
                    if not revision:
                        errors.append("tie: %s pin %s is on net %s, not on the tie-low net of %s" % (name, pin, plain(on[0]), cluster))
                    reasons.append(pin)
            for pin in spare["outputs"]:
                on = pin_nets.get((name, pin), [])
                if len(on) > 1:
                    errors.append("tie: %s output %s is on %d nets" % (name, pin, len(on)))
                for net in on:
                    if net in tie_nets:
                        errors.append("tie: %s output %s drives the tie-low net of %s" % (name, pin, tie_nets[net]))
                    elif not revision:
                        errors.append("tie: %s output %s drives net %s" % (name, pin, plain(net)))
                if on:
                    reasons.append(pin)
            if revision and reasons:
                used[name] = cluster
        if tie is None:
            continue
        others = []
        for instance, pin in nets[tie]:
            if instance == group["tielo"] and pin == spares[instance]["outputs"][0]:
                continue
            if instance in spares:
                continue
            others.append("PIN %s" % plain(pin) if instance == "PIN" else "%s %s" % (plain(instance), pin))
        if others and not revision:
            errors.append("tie: the tie-low net %s of %s also holds %s" % (plain(tie), cluster, ", ".join(others[:3])))
        elif others:
            used[group["tielo"]] = cluster
    for name, cluster in used.items():
        clusters[cluster].setdefault("used", []).append(name)
    return used


# registers of the listed units by their masters, with their centres
def unit_registers(design, masters, errors):
    registers = register_masters(masters)
    found = []
    for name, cell in design["components"].items():
        if cell["master"] not in registers:
            continue
        full = plain(name)
        unit = next((u for u in UNITS if full.startswith(u + ".")), None)
        if unit is None:
            continue
        if cell["status"] == "UNPLACED":
            errors.append("distance: register %s is not placed" % full)
            continue
        found.append((full, unit) + centre(cell["box"]))
    return found


def check_distance(design, masters, clusters, errors):
    dbu = design["dbu"]
    units = {unit: {"count": 0, "worst": None} for unit in UNITS}
    beyond = []
    centres = sorted((cluster, group["centre"]) for cluster, group in clusters.items())
    for full, unit, x, y in unit_registers(design, masters, errors):
        best = min(((abs(x - cx) + abs(y - cy)) / dbu, cluster) for cluster, (cx, cy) in centres)
        record = units[unit]
        record["count"] += 1
        if record["worst"] is None or best[0] > record["worst"][0]:
            record["worst"] = (best[0], full, best[1])
        if best[0] > LIMIT_UM and design.get("channel_miss") and design.get("channels") and \
                overlaps((x, y, x + 1, y + 1), design["channels"]):
            design.setdefault("listed", []).append((best[0], full, best[1], unit))
            continue
        if best[0] > LIMIT_UM:
            beyond.append((best[0], full, best[1], unit))
        if best > design.get("worst_kept", (0.0, "", "")):
            design["worst_kept"] = best + (full,)
    for unit in UNITS:
        record = units[unit]
        if record["count"] == 0:
            errors.append("distance: no registers found in %s" % unit)
            continue
        over = [b for b in beyond if b[3] == unit]
        if over:
            worst = max(over)
            errors.append("distance: %d of %d registers of %s lie beyond %.0f um of every cluster centre, worst %s at %.2f um from %s"
                          % (len(over), record["count"], unit, LIMIT_UM, worst[1], worst[0], worst[2]))
    return units, sorted(beyond, reverse=True)


def mix(group, design):
    counts = {}
    for name in group["cells"]:
        master = design["components"][name]["master"].replace("_ASAP7_75t_L", "")
        counts[master] = counts.get(master, 0) + 1
    return counts


def table(rows):
    widths = [max(len(str(row[k])) for row in rows) for k in range(len(rows[0]))]
    return ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


def report_lines(args, design, spares, clusters, units, beyond, used):
    dbu = design["dbu"]
    lines = ["Spare cells of %s (%s mode)" % (args.def_file, "revision" if args.revision else "base"), ""]
    rows = [("cluster", "rows", "x span (um)", "cells", "used")]
    for cluster, group in sorted(clusters.items()):
        box = group["box"]
        rows.append((cluster, ", ".join(map(str, group.get("rows", []))), "%.3f to %.3f" % (box[0] / dbu, box[2] / dbu),
                     len(group["cells"]), len(group.get("used", []))))
    lines += table(rows) + [""]

    masters = sorted({m for group in clusters.values() for m in mix(group, design)})
    if masters:
        rows = [("cluster",) + tuple(masters)]
        for cluster, group in sorted(clusters.items()):
            counts = mix(group, design)
            rows.append((cluster,) + tuple(counts.get(m, 0) for m in masters))
        lines += table(rows) + [""]

    if design.get("channels"):
        lines += ["The macro row's channels, with the halo, span x %.3f to %.3f um and y %.3f to %.3f um."
                  % tuple(design["channels"][k] / dbu for k in (0, 2, 1, 3)), ""]

    renamed = [(name, cluster) for cluster, group in sorted(clusters.items()) for name in group["renamed"]]
    for name, cluster in renamed:
        lines.append("%s is held by the tie-low net of %s" % (name, cluster))
    if renamed:
        lines.append("")

    rows = [("unit", "registers", "worst (um)", "register", "nearest cluster")]
    for unit in UNITS:
        record = units[unit]
        worst = record["worst"] or (0.0, "-", "-")
        rows.append((unit, record["count"], "%.2f" % worst[0], worst[1], worst[2]))
    lines += table(rows) + [""]
    overall = max((record["worst"] for record in units.values() if record["worst"]), default=None)
    if overall:
        lines += ["Worst register %s at %.2f um from the centre of %s (limit %.0f um)." % (overall[1], overall[0], overall[2], LIMIT_UM), ""]
    if beyond:
        rows = [("register beyond the limit", "distance (um)", "nearest cluster")]
        rows += [(name, "%.2f" % distance, cluster) for distance, name, cluster, _ in beyond[:20]]
        lines += table(rows)
        if len(beyond) > 20:
            lines.append("and %d more" % (len(beyond) - 20))
        lines.append("")

    if args.revision:
        rows = [("used spare", "cluster", "master", "nets on its pins")]
        for name, cluster in sorted(used.items()):
            master = design["components"][name]["master"]
            pins = ["%s=%s" % (pin, ",".join(plain(n) for n in design["pin_nets"].get((name, pin), [])) or "open")
                    for pin in spares[name]["inputs"] + spares[name]["outputs"]]
            rows.append((name, cluster, master, " ".join(pins)))
        lines += table(rows) if len(rows) > 1 else ["No spare cell is used."]
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--base", action="store_true")
    mode.add_argument("--revision", action="store_true")
    parser.add_argument("--report")
    parser.add_argument("--channel-miss", action="store_true",
                        help="list registers inside the macro row's pin channels beyond the limit instead of failing")
    args = parser.parse_args()

    lines = []
    errors = []
    try:
        masters = read_lefs(args.lef)
        design = read_def(args.def_file, masters)
        design["channel_miss"] = args.channel_miss
        spares, clusters, tie_nets = find_clusters(design, masters, errors)
        if not clusters:
            raise Failure("cluster: no spare clusters (no spare_<cluster>_tielo cell) in %s" % args.def_file)
        check_placement(design, masters, clusters, errors)
        used = check_ties(design, spares, clusters, tie_nets, args.revision, errors)
        units, beyond = check_distance(design, masters, clusters, errors)
        lines = report_lines(args, design, spares, clusters, units, beyond, used)
    except Failure as failure:
        errors.insert(0, str(failure))

    if errors:
        lines += ["Errors (%d):" % len(errors)] + errors + ["", "FAIL spares: %s" % errors[0]]
    else:
        cells = sum(len(group["cells"]) for group in clusters.values())
        worst = max(record["worst"] for record in units.values())
        listed = sorted(design.get("listed", []), reverse=True)
        if listed:
            lines += ["Listed miss: %d registers inside the macro row's pin channels lie beyond %.0f um of every cluster centre:"
                      % (len(listed), LIMIT_UM)] + ["  %s %.2f um from %s" % (item[1], item[0], item[2]) for item in listed]
            worst = (design["worst_kept"][0], design["worst_kept"][2], design["worst_kept"][1])
            lines.append("FAIL-LISTED spares: %d registers in the pin channels beyond %.0f um, worst %.2f um (%s)"
                         % (len(listed), LIMIT_UM, listed[0][0], listed[0][1]))
        lines.append("PASS spares: %d clusters, %d cells, %d used; every register of the %d units within %.0f um%s, worst %.2f um (%s, %s)"
                     % (len(clusters), cells, len(used), len(UNITS), LIMIT_UM,
                        " but the %d listed in the pin channels" % len(listed) if listed else "", worst[0], worst[1], worst[2]))

    if args.report:
        try:
            with open(args.report, "w") as file:
                file.write("\n".join(lines) + "\n")
        except OSError as error:
            print("FAIL spares: read: cannot write %s (%s)" % (args.report, error.strerror))
            sys.exit(1)
    for error in errors[:30]:
        print("spares: error: %s" % error)
    if len(errors) > 30:
        print("spares: error: and %d more" % (len(errors) - 30))
    print(lines[-1])
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
