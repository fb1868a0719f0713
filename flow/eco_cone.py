#!/usr/bin/env python3
"""Fan-in cones of the changed registers, taken from the patched netlist for the layout's ECO stage."""

import argparse
import re
import sys


def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def split_name(text, start):
    """One identifier from start, escaped or plain, with its end."""
    if text[start] == "\\":
        end = start
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[start + 1:end], end
    match = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*(\[[0-9]+\])?").match(text, start)
    if not match:
        raise ValueError(f"no identifier at {text[start:start + 40]!r}")
    return match.group(0), match.end()


def parse_net_list(expression):
    """The bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ValueError(f"open concatenation {expression[:60]!r}")
        bits = []
        for part in split_top_level(expression[1:-1]):
            bits.extend(parse_net_list(part))
        return bits
    if "'" in expression:
        raise ValueError(f"constant connection {expression!r}")
    name, end = split_name(expression, 0)
    if expression[end:].strip():
        raise ValueError(f"unread connection {expression!r}")
    return [name]


def split_top_level(text):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        depth += char == "{"
        depth -= char == "}"
        current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def read_netlist(path, directions):
    """Cells as name -> (master, {pin: net}), ports as name -> direction, and each net's driver."""
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", "", netlist.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    ports = {}
    statements = text.split(";")
    for statement in statements:
        body = statement.strip()
        if not body:
            continue
        keyword = body.split(None, 1)[0]
        if keyword in ("module", "endmodule", "wire"):
            if keyword == "endmodule" and body != "endmodule":
                body = body[len("endmodule"):].strip()
                keyword = body.split(None, 1)[0] if body else ""
            else:
                continue
        if keyword in ("input", "output", "inout"):
            rest = body[len(keyword):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*", rest)
            names = rest[width.end():] if width else rest
            for name in [part.strip().lstrip("\\") for part in names.split(",")]:
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = keyword
                else:
                    ports[name] = keyword
            continue
        if keyword == "assign":
            raise ValueError(f"{path}: assign statements are not read: {body[:80]!r}")
        master = keyword
        if master not in directions:
            raise ValueError(f"{path}: cell master {master} is not in the LEF")
        position = len(master)
        while body[position].isspace():
            position += 1
        name, end = split_name(body, position)
        pins = {}
        for match in re.finditer(r"\.(\w+)\s*\(", body[end:]):
            start = end + match.end()
            depth = 1
            position = start
            while depth:
                depth += body[position] == "("
                depth -= body[position] == ")"
                position += 1
            bits = parse_net_list(body[start:position - 1])
            if len(bits) == 1:
                pins[match.group(1)] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{match.group(1)}[{index}]"] = bit
        cells[name] = (master, pins)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise ValueError(f"{path}: {name} ({master}) has no pin {pin} in the LEF")
            if direction == "OUTPUT":
                if net in drivers:
                    raise ValueError(f"{path}: net {net} has two drivers")
                drivers[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("", port)
    return cells, ports, drivers


def is_register(master):
    return bool(re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC)", master))


def register_base(name):
    """The register's RTL name: synthesis appends the kind of flop it inferred after a '$'."""
    return name.split("$", 1)[0]


def tcl_word(text):
    return "{" + text + "}"


def cone(cells, drivers, directions, root_net, stop):
    """Combinational cells behind a net, and the leaves where the walk stops."""
    inside = []
    seen = set()
    leaves = set()
    pending = [root_net]
    while pending:
        net = pending.pop()
        if net not in drivers:
            raise ValueError(f"net {net} has no driver")
        name, pin = drivers[net]
        if name == "":
            leaves.add(("port", pin, net))
            continue
        master = cells[name][0]
        if stop(name, master):
            leaves.add(("pin", name, pin, net))
            continue
        if name in seen:
            continue
        seen.add(name)
        inside.append(name)
        for input_pin, input_net in cells[name][1].items():
            if directions[master][input_pin] == "INPUT":
                pending.append(input_net)
    return inside, leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the layout that the ECO starts from")
    parser.add_argument("--registers", required=True, help="registers whose next state differs, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--tcl", required=True, help="cone description for the layout session")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    patched, patched_ports, patched_drivers = read_netlist(args.patched, directions)
    start, start_ports, start_drivers = read_netlist(args.start, directions)
    names = [line.strip() for line in open(args.registers) if line.strip() and not line.startswith("#")]
    if not names:
        sys.exit("eco_cone: the list of changed registers is empty")

    def registers_by_base(cells):
        table = {}
        for name, (master, _) in cells.items():
            if is_register(master):
                table.setdefault(register_base(name), []).append(name)
        return table

    patched_registers = registers_by_base(patched)
    start_registers = registers_by_base(start)

    def only(table, base, where):
        found = table.get(base, [])
        if len(found) != 1:
            raise SystemExit(f"eco_cone: register {base} is found {len(found)} times in the {where} netlist")
        return found[0]

    def leaf_stop(name, master):
        return is_register(master) or master.startswith("fakeregfile") or master.startswith("ICG")

    new_cells = []
    new_nets = set()
    connections = []
    roots = []
    leaves_used = set()
    old_cone = set()
    for base in names:
        new_name = only(patched_registers, register_base(base), "patched")
        old_name = only(start_registers, register_base(base), "start")
        new_d = patched[new_name][1]["D"]
        old_d = start[old_name][1]["D"]
        inside, leaves = cone(patched, patched_drivers, directions, new_d, leaf_stop)
        leaves_used |= leaves
        for name in inside:
            if name not in [cell for cell, _ in new_cells]:
                new_cells.append((name, patched[name][0]))
        roots.append((old_name, base, new_d))
        old_inside, _ = cone(start, start_drivers, directions, old_d,
                             lambda name, master: leaf_stop(name, master) or name.startswith("port_buffer"))
        old_cone.update(old_inside)

    # a patched leaf maps to the start netlist's register of the same RTL name, or to the port
    leaf_map = {}
    for leaf in sorted(leaves_used):
        if leaf[0] == "port":
            leaf_map[leaf[2]] = ("port", leaf[1])
            continue
        _, name, pin, net = leaf
        master = patched[name][0]
        if master.startswith("fakeregfile"):
            if name not in start:
                raise SystemExit(f"eco_cone: macro {name} is not in the start netlist")
            leaf_map[net] = ("pin", name, pin)
        elif is_register(master):
            start_name = only(start_registers, register_base(name), "start")
            start_master = start[start_name][0]
            if pin not in directions[start_master]:
                raise SystemExit(f"eco_cone: {start_name} ({start_master}) has no output {pin} for {name}")
            leaf_map[net] = ("pin", start_name, pin)
        else:
            raise SystemExit(f"eco_cone: leaf {name} ({master}) is neither a register nor a macro")

    # the old cone's cells that feed nothing outside it lose every load once the roots move
    loads = {}
    for name, (master, pins) in start.items():
        for pin, net in pins.items():
            if directions[master][pin] == "INPUT":
                loads.setdefault(net, []).append(name)
    old_roots = {start[old_name][1]["D"]: old_name for old_name, _, _ in roots}
    dead = set()
    changed = True
    while changed:
        changed = False
        for name in sorted(old_cone - dead):
            master, pins = start[name]
            outputs = [net for pin, net in pins.items() if directions[master][pin] == "OUTPUT"]
            if all(all(load in dead or (net in old_roots and load == old_roots[net]) for load in loads.get(net, []))
                   and net not in start_ports for net in outputs):
                dead.add(name)
                changed = True

    def reference(net):
        if net in leaf_map:
            return leaf_map[net]
        new_nets.add(net)
        return ("net", args.prefix + net)

    for name, master in new_cells:
        for pin, net in sorted(patched[name][1].items()):
            connections.append((args.prefix + name, pin, reference(net)))
    root_refs = [(old_name, base, reference(net)) for old_name, base, net in roots]

    with open(args.tcl, "w") as out:
        out.write(f"# generated by flow/eco_cone.py from {args.patched} and {args.start}\n")
        out.write("set eco_cells {\n")
        for name, master in new_cells:
            out.write(f"  {{{tcl_word(args.prefix + name)} {master}}}\n")
        out.write("}\nset eco_nets {\n")
        for net in sorted(new_nets):
            out.write(f"  {tcl_word(args.prefix + net)}\n")
        out.write("}\nset eco_pins {\n")
        for inst, pin, ref in connections:
            out.write(f"  {{{tcl_word(inst)} {pin} {{{' '.join(tcl_word(part) for part in ref)}}}}}\n")
        out.write("}\nset eco_roots {\n")
        for old_name, base, ref in root_refs:
            out.write(f"  {{{tcl_word(old_name)} D {{{' '.join(tcl_word(part) for part in ref)}}}}}\n")
        out.write("}\n")

    # start nets whose pins change: the leaves gain loads, the roots' old nets lose them, and the dead
    # cells' inputs lose theirs; nets that only dead cells drive go with them
    dead_outputs = {net for name in dead for pin, net in start[name][1].items()
                    if directions[start[name][0]][pin] == "OUTPUT"}
    touched = {start[start_name][1][pin] for kind, *rest in leaf_map.values() if kind == "pin"
               for start_name, pin in [rest]}
    touched |= {start[old_name][1]["D"] for old_name, _, _ in roots}
    touched |= {net for name in dead for pin, net in start[name][1].items()
                if directions[start[name][0]][pin] == "INPUT"}
    touched -= dead_outputs

    with open(args.report, "w") as report:
        report.write(f"changed registers\t{len(roots)}\n")
        for old_name, base, _ in roots:
            report.write(f"register\t{old_name}\n")
        report.write(f"cone cells\t{len(new_cells)}\n")
        for name, master in new_cells:
            report.write(f"cell\t{args.prefix}{name}\t{master}\n")
        report.write(f"cone nets\t{len(new_nets)}\n")
        report.write(f"leaves\t{len(leaf_map)}\n")
        for net, ref in sorted(leaf_map.items()):
            report.write(f"leaf\t{' '.join(ref)}\n")
        report.write(f"start nets whose pins change\t{len(touched)}\n")
        report.write(f"old cone cells\t{len(old_cone)}\n")
        report.write(f"old cone cells that lose every load\t{len(dead)}\n")
        for name in sorted(dead):
            report.write(f"dead\t{name}\t{start[name][0]}\n")
    print(f"eco_cone: {len(roots)} registers, {len(new_cells)} cells and {len(new_nets)} nets to copy, "
          f"{len(leaf_map)} leaves, {len(dead)} of {len(old_cone)} old cone cells lose every load")


if __name__ == "__main__":
    main()
