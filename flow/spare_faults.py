#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_spares as spares


def fail(message):
    print("FAIL spare-faults: %s" % message)
    sys.exit(1)


def section_bounds(text, name):
    start = re.search(r"^%s\s+(\d+)\s*;" % name, text, re.M)
    end = text.find("\nEND %s" % name, start.end()) if start else -1
    if end < 0:
        fail("no %s section" % name)
    return start, end


# statements of a section rewritten by edit(name, statement), which returns the new text or None to drop it
def rewrite(text, name, edit, seen):
    if name == "SPECIALNETS" and not re.search(r"^SPECIALNETS\s", text, re.M):
        return text
    start, end = section_bounds(text, name)
    parts = text[start.end():end].split(";")
    kept = []
    for part in parts[:-1]:
        match = re.match(r"\s*-\s+(\S+)", part)
        if not match:
            fail("unparsed statement in %s: %s" % (name, part.strip()[:80]))
        seen.add(match.group(1))
        new = edit(match.group(1), part)
        if new is not None:
            kept.append(new)
    header = "%s %d ;" % (name, len(kept))
    return text[:start.start()] + header + ";".join(kept + [parts[-1]]) + text[end:]


def connection(instance, pin):
    return re.compile(r"\s*\(\s*%s\s+%s\s*\)" % (re.escape(instance), re.escape(pin)))


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

errors = []
try:
    masters = spares.read_lefs(args.lef)
    design = spares.read_def(args.def_file, masters)
    cells, clusters, tie_nets = spares.find_clusters(design, masters, errors)
    registers = spares.unit_registers(design, masters, errors)
except spares.Failure as failure:
    fail(str(failure))
if errors:
    fail("the clusters of %s are not sound: %s" % (args.def_file, errors[0]))
if len(clusters) < 2:
    fail("%d clusters in %s, so none can be taken out" % (len(clusters), args.def_file))
with open(args.def_file) as file:
    text = file.read()
os.makedirs(args.out, exist_ok=True)
dbu = design["dbu"]

# the cluster that alone serves the most registers
alone = {}
for full, unit, x, y in registers:
    near = [(abs(x - cx) + abs(y - cy)) / dbu for cx, cy in (group["centre"] for group in clusters.values())]
    reach = [(distance, cluster) for distance, cluster in zip(near, clusters) if distance <= spares.LIMIT_UM]
    if len(reach) == 1:
        others = sorted(d for d, c in zip(near, clusters) if c != reach[0][1])
        alone.setdefault(reach[0][1], []).append((others[0], full))
if not alone:
    fail("every register within %.0f um of a cluster is within reach of a second one, so no single cluster can be taken out"
         % spares.LIMIT_UM)
removed = max(sorted(alone), key=lambda cluster: len(alone[cluster]))
group = clusters[removed]
gone = set(group["cells"])
worst = max(alone[removed])


def drop_cluster_cell(name, statement):
    return None if name in gone else statement


def drop_cluster_pins(name, statement):
    if name == group["net"]:
        return None
    if "spare_" not in statement:
        return statement
    head, plus, tail = statement.partition("+")
    for instance, pin in spares.CONNECTION.findall(head):
        if instance in gone:
            head = connection(instance, pin).sub("", head, count=1)
    return head + plus + tail


seen = set()
no_cluster = rewrite(text, "COMPONENTS", drop_cluster_cell, seen)
for name in ("SPECIALNETS", "NETS"):
    no_cluster = rewrite(no_cluster, name, drop_cluster_pins, seen)
if not gone <= seen or group["net"] not in seen:
    fail("%s was not found whole in COMPONENTS and the nets" % removed)
with open(os.path.join(args.out, "no_cluster.def"), "w") as file:
    file.write(no_cluster)
print("spare-faults: no_cluster.def: %s taken out (%d cells and its tie-low net %s); %d registers had no other cluster within %.0f um, "
      "the farthest %s now %.2f um from the nearest" % (removed, len(gone), spares.plain(group["net"] or "none"), len(alone[removed]),
                                                        spares.LIMIT_UM, worst[1], worst[0]))

# one input of a tied spare moved onto a functional net
first = sorted(clusters)[0]
tie = clusters[first]["net"]
candidates = [name for name in clusters[first]["cells"]
              if cells[name]["inputs"] and all(design["pin_nets"].get((name, pin)) == [tie] for pin in cells[name]["inputs"])]
if tie is None or not candidates:
    fail("%s has no tie-low net or no spare cell with every input on it" % first)
spare = next((name for name in candidates if cells[name]["kind"] == "nand_0"), candidates[0])
pin = cells[spare]["inputs"][0]
target = next((net for net, pins in design["nets"].items()
               if net not in tie_nets and len(pins) > 1 and all(i != "PIN" and not i.startswith("spare_") for i, _ in pins)), None)
if target is None:
    fail("no functional net to move %s pin %s onto" % (spare, pin))


def move_pin(name, statement):
    if name == tie:
        head, plus, tail = statement.partition("+")
        moved = connection(spare, pin).sub("", head, count=1)
        if moved == head:
            fail("%s pin %s is not on the tie-low net %s" % (spare, pin, spares.plain(tie)))
        return moved + plus + tail
    if name == target:
        head, plus, tail = statement.partition("+")
        return head.rstrip() + " ( %s %s ) " % (spare, pin) + plus + tail
    return statement


seen = set()
untied = text
for name in ("SPECIALNETS", "NETS"):
    untied = rewrite(untied, name, move_pin, seen)
if tie not in seen or target not in seen:
    fail("the tie-low net %s or net %s was not found" % (spares.plain(tie), spares.plain(target)))
with open(os.path.join(args.out, "untied_input.def"), "w") as file:
    file.write(untied)
print("spare-faults: untied_input.def: %s pin %s moved from the tie-low net %s of %s to net %s"
      % (spare, pin, spares.plain(tie), first, spares.plain(target)))
