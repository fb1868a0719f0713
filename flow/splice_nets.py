#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True, help="the edited layout, whose listed nets carry no wires")
parser.add_argument("--routed", required=True, help="the held-wire session's layout")
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print("FAIL splice: %s" % message)
    sys.exit(1)


def nets_section(path):
    text = open(path).read()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        fail("%s has no NETS section" % path)
    statements = re.split(r"(?m)^(?=    - )", match.group(2))
    if statements and not statements[0].strip():
        statements = statements[1:]
    names = [re.match(r"    - (\S+)", statement).group(1) for statement in statements]
    if len(statements) != int(match.group(1)):
        fail("%s declares %s nets and holds %d" % (path, match.group(1), len(statements)))
    return text, match, statements, names


def pins(statement):
    head = statement.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


wanted = [line.strip() for line in open(args.nets) if line.strip()]
text, match, statements, names = nets_section(args.patched)
_, _, routed_statements, routed_names = nets_section(args.routed)
routed = dict(zip(routed_names, routed_statements))
index = {name: number for number, name in enumerate(names)}
for name in wanted:
    if name not in index:
        fail("net %s is not in %s" % (name, args.patched))
    if name not in routed:
        fail("net %s is not routed in %s" % (name, args.routed))
    if pins(statements[index[name]]) != pins(routed[name]):
        fail("net %s has other pins in the routed layout" % name)
    if "+ ROUTED" not in routed[name]:
        fail("net %s has no wires in %s" % (name, args.routed))
    if "+ ROUTED" in statements[index[name]]:
        fail("net %s already has wires in %s" % (name, args.patched))
    statements[index[name]] = routed[name]
with open(args.out, "w") as file:
    file.write(text[:match.start(2)] + "".join(statements) + text[match.end(2):])
print("splice: wires of %d nets taken into %s" % (len(wanted), args.out))
