#!/usr/bin/env python3
"""Compare two GDS files of one block layer by layer and list the layers that differ."""

import argparse
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class MaskListError(Exception):
    pass


def read_technology(platform):
    technologies = glob.glob(os.path.join(platform, "KLayout", "*.lyt"))
    if len(technologies) != 1:
        raise MaskListError(f"{len(technologies)} KLayout technologies under {platform}, expected one")
    technology = ElementTree.parse(technologies[0]).getroot()
    properties_name = technology.findtext("layer-properties_file")
    lefdef = technology.find("reader-options/lefdef")
    if not properties_name or lefdef is None:
        raise MaskListError(f"{technologies[0]} names no layer properties or no LEF/DEF options")

    # routing and cut names against GDS numbers, as the DEF is streamed
    routing_map = {}
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", lefdef.findtext("layer-map", "")):
        routing_map[(int(layer), int(datatype))] = name
    if not routing_map:
        raise MaskListError(f"{technologies[0]}: no entry read from the LEF/DEF layer map")

    # the technology names its LEF relative to the flow folder, two levels above the platform
    lef_name = lefdef.findtext("lef-files", "").strip()
    flow_home = os.path.dirname(os.path.dirname(os.path.abspath(platform)))
    technology_lef = os.path.normpath(os.path.join(flow_home, lef_name))
    if not lef_name or not os.path.isfile(technology_lef):
        raise MaskListError(f"technology LEF '{lef_name}' of {technologies[0]} not found")

    display_names = {}
    properties_file = os.path.join(os.path.dirname(technologies[0]), properties_name)
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        source = (entry.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", source)
        if not match:
            raise MaskListError(f"{properties_file}: layer source '{source}' is not read")
        label = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(\S+)\s*(.*)", entry.findtext("name") or "")
        display_names[(int(match[1]), int(match[2]))] = (label[1], label[2].strip()) if label else None
    return technologies[0], properties_file, technology_lef, routing_map, display_names


def read_stack(technology_lef):
    """Routing and cut layers of the technology LEF, bottom up."""
    stack = []
    pending = None
    with open(technology_lef) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            # only a layer definition follows its LAYER line with TYPE, a via or a rule does not
            if pending and words[0] == "TYPE" and words[1] in ("ROUTING", "CUT"):
                stack.append(pending)
            pending = words[1] if words[0] == "LAYER" and len(words) > 1 else None
    if "M1" not in stack:
        raise MaskListError(f"{technology_lef}: M1 is not a routing layer of the stack")
    return stack


class LayerClasses:
    def __init__(self, platform):
        (self.technology, self.properties, self.technology_lef, self.routing_map,
         self.display_names) = read_technology(platform)
        self.stack = read_stack(self.technology_lef)
        upper = set(self.stack[self.stack.index("M1"):])
        lower = set(self.stack[:self.stack.index("M1")])
        self.upper_numbers = {layer for (layer, _), name in self.routing_map.items() if name.split(".")[0] in upper}
        self.lower_numbers = {layer for (layer, _), name in self.routing_map.items() if name.split(".")[0] in lower}
        if self.upper_numbers & self.lower_numbers:
            raise MaskListError(f"GDS layers {sorted(self.upper_numbers & self.lower_numbers)} are mapped both "
                                f"below and above M1")
        for (layer, datatype), label in self.display_names.items():
            routing_name = self.routing_map.get((layer, 0), "").split(".")[0]
            if layer in self.upper_numbers | self.lower_numbers and label and label[0] != routing_name:
                raise MaskListError(f"{self.properties} names {layer}/{datatype} {label[0]}, "
                                    f"the LEF/DEF map {routing_name}")

    def name(self, key):
        label = self.display_names.get(key)
        if label:
            return " ".join(part for part in label if part)
        return self.routing_map.get(key, "unnamed")

    def metal(self, key):
        return key[0] in self.upper_numbers

    def describe(self, key):
        if key[0] in self.upper_numbers:
            return "stack, M1 and above"
        if key[0] in self.lower_numbers:
            return "stack, below M1"
        if key in self.display_names or key in self.routing_map:
            return "base, not in the stack"
        return "not in the map, held equal"


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise MaskListError(f"{path} not found")
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise MaskListError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise MaskListError(f"{path} has {len(tops)} top cells, give --top")
        top = tops[0]
    return layout, top


def placements(layout, top):
    """How many times each cell is placed in the flattened top cell."""
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            count[child] = count.get(child, 0) + count[index] * instance.size()
    return count


def layer_table(layout, top):
    count = placements(layout, top)
    table = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(layout.cell(cell).shapes(index).size() * times for cell, times in count.items())
        if shapes:
            table[(info.layer, info.datatype)] = (index, shapes)
    return table


def flat_texts(layout, top, index):
    holders = [cell for cell in [top.cell_index()] + list(top.called_cells())
               if next(layout.cell(cell).shapes(index).each(db.Shapes.STexts), None) is not None]
    if not holders:
        return set()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    texts = set()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts.add((text.string, text.x, text.y))
        iterator.next()
    return texts


def compare(base, changed, keys, tile_um, threads):
    """XOR of every layer, in tiles, in one pass over the block."""
    processor = db.TilingProcessor()
    processor.dbu = base[0].dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    results = {}
    script = []
    for number, key in enumerate(keys):
        for label, (layout, top) in (("a", base), ("b", changed)):
            index = layout.find_layer(db.LayerInfo(*key))
            if index is None:
                index = layout.insert_layer(db.LayerInfo(*key))
            processor.input(f"{label}{number}", layout.begin_shapes(top, index))
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("mask-list XOR")
    return results


def write_moved_copy(args, classes):
    layout, top = read_gds(args.base, args.top)
    diffusion = [layout.find_layer(db.LayerInfo(*key)) for key, label in classes.display_names.items()
                 if label and label[0] == "Active"]
    diffusion = [index for index in diffusion if index is not None]
    if not args.instance and not diffusion:
        raise MaskListError(f"no diffusion layer in {args.base}, give --instance")
    chosen = None
    for instance in top.each_inst():
        if args.instance and instance.property(1) != args.instance:
            continue
        # by default the first cell with diffusion, so that a filler is never the one moved
        if not args.instance and all(instance.cell.shapes(index).is_empty() for index in diffusion):
            continue
        if instance.size() == 1:
            chosen = instance
            break
    if chosen is None:
        raise MaskListError(f"no single instance {args.instance or 'with diffusion'} in {top.name}")
    shift = round(args.move / layout.dbu)
    if shift == 0:
        print(f"mask-list: --move {args.move} is below one database unit, the copy is unchanged")
    before = chosen.trans
    chosen.transform(db.Trans(shift, 0))
    layout.write(args.moved_copy)
    print(f"mask-list: {chosen.property(1)} ({chosen.cell.name}) moved from {before.disp} by {shift * layout.dbu:.3f} um "
          f"in x, written to {args.moved_copy}")


def layers(count):
    return f"{count} layer" + ("s" if count != 1 else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed")
    parser.add_argument("--top", help="top cell of both files, by default the single top cell")
    parser.add_argument("--report")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail unless every layer that differs is at M1 or above")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--moved-copy", help="write a copy of --base with one instance moved, and compare nothing")
    parser.add_argument("--instance", help="instance that --moved-copy moves")
    parser.add_argument("--move", type=float, help="distance in um in x that --moved-copy moves it")
    args = parser.parse_args()
    if args.tile <= 0 or args.threads < 1:
        parser.error("--tile and --threads must be positive")

    try:
        classes = LayerClasses(args.platform)
        if args.moved_copy:
            if args.move is None:
                raise MaskListError("--moved-copy needs --move")
            write_moved_copy(args, classes)
            return 0
        if not args.changed or not args.report:
            raise MaskListError("--changed and --report are needed")

        start = time.time()
        base = read_gds(args.base, args.top)
        changed = read_gds(args.changed, args.top)
        if base[0].dbu != changed[0].dbu:
            raise MaskListError(f"database units differ: {base[0].dbu} and {changed[0].dbu} um")
        base_layers = layer_table(*base)
        changed_layers = layer_table(*changed)
        read_seconds = time.time() - start

        keys = sorted(set(base_layers) | set(changed_layers))
        if not base_layers or not changed_layers:
            raise MaskListError("no shape under the top cell of " + (args.base if not base_layers else args.changed))
        try:
            differences = compare(base, changed, keys, args.tile, args.threads)
        except RuntimeError as error:
            raise MaskListError(f"XOR did not run: {error}") from error
        xor_seconds = time.time() - start - read_seconds
    except (MaskListError, RuntimeError, OSError, ElementTree.ParseError) as error:
        print(f"FAIL mask-list: {error}")
        return 1

    rows = []
    for key in keys:
        area = differences[key].area() * base[0].dbu ** 2
        texts = 0
        if key in base_layers and key in changed_layers:
            texts = len(flat_texts(base[0], base[1], base_layers[key][0]) ^
                        flat_texts(changed[0], changed[1], changed_layers[key][0]))
        if (key in base_layers) != (key in changed_layers):
            change = "in one file only"
        elif area > 0:
            change = f"XOR {area:.4f} um2"
        elif texts:
            change = f"{texts} texts differ"
        else:
            change = None
        rows.append({"key": key, "change": change, "metal": classes.metal(key), "cells": (
            classes.name(key), f"{key[0]}/{key[1]}", str(base_layers.get(key, (None, 0))[1]),
            str(changed_layers.get(key, (None, 0))[1]), f"{area:.4f}", str(texts), "yes" if change else "no",
            classes.describe(key))})
    total_seconds = time.time() - start

    headings = ("layer", "GDS", "shapes, base", "shapes, changed", "XOR um2", "texts differing", "differs", "class")
    widths = [max([len(heading)] + [len(row["cells"][column]) for row in rows])
              for column, heading in enumerate(headings)]
    rule = "  ".join("=" * width for width in widths)
    timing = (f"{read_seconds:.1f} s to read, {xor_seconds:.1f} s to XOR in {args.tile:g} um tiles on "
              f"{args.threads} threads, {total_seconds:.1f} s in all")
    lines = [f"base     {args.base} (top cell {base[1].name})",
             f"changed  {args.changed} (top cell {changed[1].name})",
             f"layers   {classes.technology}, {classes.properties}",
             f"stack    {classes.technology_lef}: {' '.join(classes.stack)}",
             f"time     {timing}",
             "",
             "A GDS layer is in the stack at or above M1 when the LEF/DEF layer map of the technology gives its",
             "number to a routing or cut layer of the technology LEF from M1 up. It is in the stack below M1 when",
             "that layer lies under M1. Every other layer that the layer properties or the map name is a base",
             "layer. A layer that neither names is held equal like a base layer.",
             "",
             rule,
             "  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(),
             rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row["cells"], widths)).rstrip() for row in rows]
    lines.append(rule)

    differing = [row for row in rows if row["change"]]
    below = [row for row in differing if not row["metal"]]
    listed = ", ".join(f"{row['cells'][0]} ({row['cells'][1]})" for row in differing) or "none"
    summary = f"mask-list: {len(differing)} of {layers(len(rows))} differ: {listed}"
    verdict = None
    if args.metal_only and below:
        name, number, *_, kind = below[0]["cells"]
        verdict = (f"FAIL mask-list: {name} ({number}, {kind}) differs, {below[0]['change']}; "
                   f"layers that must be equal and differ: {len(below)}")
    elif args.metal_only and differing:
        verdict = f"PASS mask-list: every layer below M1 equal; differing at M1 and above: {listed}"
    elif args.metal_only:
        verdict = f"PASS mask-list: no layer differs in {layers(len(rows))}"
    lines += ["", summary] + ([verdict] if verdict else [])

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"mask-list: {timing}")
    print(summary)
    if verdict:
        print(verdict)
    return 1 if verdict and verdict.startswith("FAIL") else 0


if __name__ == "__main__":
    sys.exit(main())
