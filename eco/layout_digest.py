#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

import klayout.db as db

DEF_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SEGMENT_OPTIONS = ("SHAPE", "STYLE", "MASK")
NOT_VIAS = ("(", "RECT", "VIRTUAL", "MASK")


def sha256(lines):
    digest = hashlib.sha256()
    for line in sorted(lines):
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


# DEF STATEMENTS
def def_statements(path):
    section = None
    tokens = []
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    yield "DESIGN", words[1:2]
                elif words[0] in DEF_SECTIONS and words[-1] == ";":
                    section = words[0]
                continue
            if words[:2] == ["END", section] and not tokens:
                section = None
                continue
            for word in words:
                if word == ";":
                    yield section, tokens
                    tokens = []
                else:
                    tokens.append(word)


def component_line(tokens):
    name, master = tokens[1], tokens[2]
    for index, word in enumerate(tokens):
        if tokens[index - 1] == "+" and word in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = tokens[index + 2], tokens[index + 3], tokens[index + 5]
            return f"{name} {master} {word} {x} {y} {orientation}"
    return f"{name} {master} UNPLACED"


# A net's wiring as its segments, each the tokens from its layer to the next NEW or option.
def route_segments(tokens):
    segments = []
    segment = None
    for index, word in enumerate(tokens):
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if word == "NEW" or (tokens[index - 1] == "+" and word in ROUTE_STARTS):
            segment = []
            segments.append(segment)
        elif word == "+" and following not in SEGMENT_OPTIONS:
            segment = None
        elif segment is not None:
            segment.append(word)
    return [segment for segment in segments if segment]


# Wires count on their layer and vias on their cut layer (VIA23 and via2_3_... on V2).
def segment_layers(segment):
    layers = []
    via = None
    for index, word in enumerate(segment[1:], 1):
        if segment[index - 1] == ")" and word not in NOT_VIAS:
            via = word
            break
    if via is None or segment.count("(") > 1:
        layers.append(segment[0])
    if via is not None:
        match = re.match(r"(?i)via(\d)_?\d", via)
        layers.append(f"V{match.group(1)}" if match else segment[0])
    return layers


def def_digests(path):
    design = None
    components = []
    pins = []
    routes = {}
    for section, tokens in def_statements(path):
        if section == "DESIGN":
            design = tokens[0]
        elif section == "COMPONENTS":
            components.append(component_line(tokens))
        elif section == "PINS":
            pins.append(" ".join(tokens))
        else:
            net = tokens[1]
            for segment in route_segments(tokens):
                text = f"{net} {' '.join(segment)}"
                for layer in segment_layers(segment):
                    routes.setdefault(layer, []).append(text)
    if design is None:
        raise ValueError(f"{path} names no design")
    digests = {"def.components": sha256(components), "def.pins": sha256(pins)}
    for layer, texts in routes.items():
        digests[f"def.routing.{layer}"] = sha256(texts)
    return design, digests


# GDS
# Net names that the DEF reader attaches as properties are left out, since the DEF's routing
# digests carry them and the masks do not.
def shape_text(shape):
    if shape.is_box():
        return str(shape.box)
    if shape.is_path():
        return str(shape.path)
    if shape.is_text():
        return str(shape.text)
    if shape.is_polygon() or shape.is_simple_polygon():
        return str(shape.polygon)
    return str(shape)


def instance_text(instance):
    text = f"{instance.cell.name} {instance.cplx_trans}"
    if instance.is_regular_array():
        text += f" {instance.a} {instance.b} {instance.na} {instance.nb}"
    return text


def layer_keys(layout):
    infos = [(layout.get_info(index), index) for index in layout.layer_indexes()]
    return sorted(((info.layer, info.datatype), index) for info, index in infos)


def cell_lines(layout, cell):
    lines = [instance_text(instance) for instance in cell.each_inst()]
    for (layer, datatype), index in layer_keys(layout):
        lines.extend(f"{layer}/{datatype} {shape_text(shape)}" for shape in cell.shapes(index).each())
    return lines


# The top cell's flat shapes are not needed. Its own shapes and placements, with every cell below
# it (kit cells, vias and, in the top, the slice) digested once as drawn, fix the flat layout.
def gds_digests(path, design):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise ValueError(f"{path} has top cells {', '.join(tops)}, not {design} alone")
    top = layout.top_cell()

    digests = {}
    for (layer, datatype), index in layer_keys(layout):
        shapes = top.shapes(index)
        if not shapes.is_empty():
            digests[f"gds.{layer}/{datatype}"] = sha256(shape_text(shape) for shape in shapes.each())
    digests["gds.instances"] = sha256(instance_text(instance) for instance in top.each_inst())

    for index in top.called_cells():
        cell = layout.cell(index)
        digests[f"gds.cell.{cell.name}"] = sha256(cell_lines(layout, cell))
    return digests


def level_digests(def_path, gds_path):
    design, digests = def_digests(def_path)
    digests.update(gds_digests(gds_path, design))
    return design, {f"{design}.{name}": value for name, value in digests.items()}


# COMPARISON
def read_digests(path):
    digests = {}
    with open(path) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                name, value = line.split()
                digests[name] = value
    return digests


def compare(reference_path, designs, digests):
    reference = {name: value for name, value in read_digests(reference_path).items()
                 if name.split(".")[0] in designs}
    differing = 0
    for name in sorted(set(reference) | set(digests)):
        if name not in digests:
            print(f"FAIL {name}: missing from the build, release {reference[name][:16]}")
        elif name not in reference:
            print(f"FAIL {name}: not in the release digests, build {digests[name][:16]}")
        elif digests[name] != reference[name]:
            print(f"FAIL {name}: release {reference[name][:16]}, build {digests[name][:16]}")
        else:
            continue
        differing += 1
    levels = " and ".join(designs)
    if not reference:
        print(f"FAIL base_check: {reference_path} holds no digests of {levels}")
        return False
    if differing:
        print(f"FAIL base_check: {differing} of {len(reference)} items of {levels} differ from {reference_path}")
        return False
    print(f"PASS base_check: all {len(reference)} items of {levels} equal {reference_path}")
    return True


def main():
    parser = argparse.ArgumentParser(description="Digests of final layouts, one line per item.")
    parser.add_argument("--against", metavar="DIGESTS", help="compare with these digests instead of printing")
    parser.add_argument("layouts", nargs="+", metavar="DEF GDS")
    arguments = parser.parse_args()
    if len(arguments.layouts) % 2:
        parser.error("give a DEF and a GDS for every level")

    missing = [path for path in arguments.layouts + [arguments.against or ""] if path and not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"FAIL base_check: {path} is missing")
        return 1

    designs = []
    digests = {}
    for def_path, gds_path in zip(arguments.layouts[0::2], arguments.layouts[1::2]):
        design, level = level_digests(def_path, gds_path)
        designs.append(design)
        digests.update(level)

    if arguments.against:
        return 0 if compare(arguments.against, designs, digests) else 1
    for name, value in sorted(digests.items()):
        print(f"{name} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
