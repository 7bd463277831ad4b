#!/usr/bin/env python3
"""Current density in the supply grid from the branch currents of a static IR-drop run."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
WORST = 5


class InputError(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{what} {path} does not exist")
    return path.read_text()


# Technology LEF

def parse_tech_lef(path):
    layers = []
    cut_classes = defaultdict(list)
    vias = {}
    layer = None
    via = None
    skip = None
    for number, raw in enumerate(read_text(path, "technology LEF").splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        words = line.replace(";", " ").split()
        if not words:
            continue
        if skip is not None:
            if words[0] == "END" and words[1:2] == [skip]:
                skip = None
            continue
        if layer is None and via is None and words[0] in ("VIARULE", "NONDEFAULTRULE", "SITE", "UNITS",
                                                          "PROPERTYDEFINITIONS", "SPACING"):
            skip = words[1] if words[0] in ("VIARULE", "NONDEFAULTRULE", "SITE") else words[0]
            continue
        if via is not None:
            if words[0] == "END" and len(words) > 1 and words[1] == via["name"]:
                vias[via["name"]] = via
                via = None
            elif words[0] == "LAYER":
                via["layer"] = words[1]
            elif words[0] == "RECT":
                rect = [round(float(value) * 1000) for value in words[1:5]]
                via["rects"].append((via["layer"], tuple(rect)))
            continue
        if layer is None:
            if words[0] == "LAYER" and len(words) == 2:
                layer = {"name": words[1], "type": None, "pitch": None, "thickness": None}
            elif words[0] == "VIA" and len(words) >= 2:
                via = {"name": words[1], "layer": None, "rects": []}
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == layer["name"]:
            layers.append(layer)
            layer = None
        elif words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "PITCH" and layer["pitch"] is None:
            layer["pitch"] = float(words[1])
        elif words[0] == "THICKNESS":
            layer["thickness"] = (float(words[1]), number)
        elif words[0] == "CUTCLASS":
            rule = {"width": None, "length": None, "cuts": 1}
            for key, value in zip(words[2::2], words[3::2]):
                if key in ("WIDTH", "LENGTH"):
                    rule[key.lower()] = round(float(value) * 1000)
                elif key == "CUTS":
                    rule["cuts"] = int(value)
            cut_classes[layer["name"]].append(rule)
    if layer is not None or via is not None or skip is not None:
        raise InputError(f"{path}: a block has no END")
    routing = [one["name"] for one in layers if one["type"] == "ROUTING"]
    if not routing:
        raise InputError(f"{path}: no routing layers found")
    return layers, cut_classes, vias


def effective_cuts(cut_classes, layer, dx, dy):
    # Long cuts count as the number of cuts that their cut class names.
    for rule in cut_classes.get(layer, []):
        width, length = rule["width"], rule["length"]
        if dx == width and (length is None or dy == length):
            return rule["cuts"]
        if dy == width and (length is None or dx == length):
            return rule["cuts"]
    return 1


# Macro LEF

def parse_macro_lef(path, nets):
    macros = {}
    macro = pin = None
    layer = None
    definitions = False
    for raw in read_text(path, "macro LEF").splitlines():
        words = raw.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS" or definitions:
            definitions = words != ["END", "PROPERTYDEFINITIONS"]
            continue
        if words[0] == "MACRO":
            macro = {"size": None, "origin": (0, 0), "pins": defaultdict(list)}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "ORIGIN" and pin is None:
            macro["origin"] = (round(float(words[1]) * 1000), round(float(words[2]) * 1000))
        elif words[0] == "PIN":
            pin = words[1] if words[1] in nets else None
        elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
            pin = None
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            rect = [round(float(value) * 1000) for value in words[1:5]]
            macro["pins"][pin].append((layer, tuple(rect)))
    for name, macro in macros.items():
        if macro["size"] is None:
            raise InputError(f"{path}: macro {name} has no SIZE")
    return macros


# DEF

def orient_point(x, y, orient, width, height):
    if orient not in ("N", "S", "FN", "FS"):
        raise InputError(f"orientation {orient}: the script places shapes in N, S, FN and FS only")
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y)}[orient]


def transform_rect(rect, orient, width, height, dx, dy):
    x0, y0 = orient_point(rect[0], rect[1], orient, width, height)
    x1, y1 = orient_point(rect[2], rect[3], orient, width, height)
    return (min(x0, x1) + dx, min(y0, y1) + dy, max(x0, x1) + dx, max(y0, y1) + dy)


def section(text, name, path):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no {name} section")
    return match.group(1)


def def_vias(text, path):
    vias = {}
    body = section(text, "VIAS", path) if re.search(r"^VIAS\b", text, re.M) else ""
    for entry in body.split(";"):
        words = entry.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            raise InputError(f"{path}: unreadable via definition '{entry.strip()[:60]}'")
        name = words[1]
        fields = defaultdict(list)
        key = None
        for word in words[2:]:
            if word == "+":
                key = None
            elif key is None:
                key = word
                fields[key].append([])
            else:
                fields[key][-1].append(word)
        rects = []
        if "RECT" in fields:
            for values in fields["RECT"]:
                rects.append((values[0], tuple(int(value) for value in values[1:5])))
        elif "VIARULE" in fields:
            if "PATTERN" in fields or "OFFSET" in fields or "ORIGIN" in fields:
                raise InputError(f"{path}: via {name} uses PATTERN, OFFSET or ORIGIN, which this script does not read")
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"][0])
            bottom, cut, top = fields["LAYERS"][0]
            space_x, space_y = (int(value) for value in fields["CUTSPACING"][0])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"][0])
            rows, columns = (int(value) for value in fields["ROWCOL"][0]) if "ROWCOL" in fields else (1, 1)
            span_x = columns * cut_x + (columns - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            left, low = -span_x // 2, -span_y // 2
            for row in range(rows):
                for column in range(columns):
                    x = left + column * (cut_x + space_x)
                    y = low + row * (cut_y + space_y)
                    rects.append((cut, (x, y, x + cut_x, y + cut_y)))
            rects.append((bottom, (left - bottom_x, low - bottom_y, left + span_x + bottom_x, low + span_y + bottom_y)))
            rects.append((top, (left - top_x, low - top_y, left + span_x + top_x, low + span_y + top_y)))
        else:
            raise InputError(f"{path}: via {name} has neither RECT nor VIARULE")
        vias[name] = rects
    return vias


def via_layers(name, rects, layer_types, layer_order):
    cuts = {layer for layer, _ in rects if layer_types.get(layer) == "CUT"}
    metals = sorted({layer for layer, _ in rects if layer_types.get(layer) == "ROUTING"}, key=layer_order.index)
    if len(cuts) != 1 or len(metals) != 2:
        raise InputError(f"via {name} does not join two routing layers through one cut layer")
    return metals[0], cuts.pop(), metals[1]


def parse_def(path, tech_layers, tech_vias, cut_classes, macros, nets):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units or int(units.group(1)) != 1000:
        raise InputError(f"{path}: the script reads DEF in 1000 units per micron only")
    layer_types = {one["name"]: one["type"] for one in tech_layers}
    layer_order = [one["name"] for one in tech_layers]

    vias = {name: rects for name, rects in tech_vias.items()}
    vias.update(def_vias(text, path))

    metal = defaultdict(list)
    arrays = defaultdict(list)
    placed_macros = []

    # Macro supply pins
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section(text, "COMPONENTS", path), re.M):
        if master not in macros:
            continue
        placed_macros.append(name.replace("\\", ""))
        macro = macros[master]
        width, height = macro["size"]
        for net in nets:
            for layer, rect in macro["pins"].get(net, []):
                shifted = tuple(value - macro["origin"][index % 2] for index, value in enumerate(rect))
                metal[(net, layer)].append(transform_rect(shifted, orient, width, height, int(x), int(y)))

    # Block supply pins
    pins = defaultdict(list)
    for entry in section(text, "PINS", path).split(";"):
        words = entry.replace("(", " ").replace(")", " ").split()
        if "NET" not in words or words[words.index("NET") + 1] not in nets:
            continue
        net = words[words.index("NET") + 1]
        shapes = []
        index = 0
        while index < len(words):
            if words[index] == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                shapes.append((layer, tuple(int(value) for value in words[index:index + 4])))
                index += 4
            elif words[index] in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 1]), int(words[index + 2]), words[index + 3]
                for layer, rect in shapes:
                    x0, y0 = orient_point(rect[0], rect[1], orient, 0, 0)
                    x1, y1 = orient_point(rect[2], rect[3], orient, 0, 0)
                    pins[net].append((layer, (min(x0, x1) + x, min(y0, y1) + y, max(x0, x1) + x, max(y0, y1) + y)))
                shapes = []
                index += 4
            elif words[index] in ("POLYGON", "VIA"):
                raise InputError(f"{path}: supply pin of {net} has a {words[index]}, which this script does not read")
            else:
                index += 1
        if shapes:
            raise InputError(f"{path}: supply pin of {net} has shapes without a placement")

    # Special wiring
    body = section(text, "SPECIALNETS", path)
    for entry in body.split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise InputError(f"{path}: unreadable special net '{entry.strip()[:60]}'")
        net = words[1]
        if net not in nets:
            continue
        index = 2
        layer = width = None
        last = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words):
                if word == "SHIELD":
                    index += 1
                layer, width = words[index + 1], int(words[index + 2])
                last = None
                index += 3
            elif word == "+":
                key = words[index + 1]
                if key in ("SHAPE", "MASK", "USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "VOLTAGE"):
                    index += 3
                elif key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    index += 1
                elif key == "RECT":
                    rect = [int(value) for value in words[index + 3:index + 11] if value not in "()"]
                    metal[(net, words[index + 2])].append(
                        (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3])))
                    index += 11
                else:
                    raise InputError(f"{path}: special net {net} uses + {key}, which this script does not read")
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if layer is None:
                    index = close + 1
                    continue
                if last is None:
                    point = (int(values[0]), int(values[1]))
                else:
                    point = (last[0] if values[0] == "*" else int(values[0]),
                             last[1] if values[1] == "*" else int(values[1]))
                extension = int(values[2]) if len(values) > 2 else 0
                if last is not None:
                    half = width // 2
                    if last[1] == point[1]:
                        x0, x1 = sorted((last[0], point[0]))
                        metal[(net, layer)].append((x0 - extension, point[1] - half, x1 + extension, point[1] + width - half))
                    elif last[0] == point[0]:
                        y0, y1 = sorted((last[1], point[1]))
                        metal[(net, layer)].append((point[0] - half, y0 - extension, point[0] + width - half, y1 + extension))
                    else:
                        raise InputError(f"{path}: special net {net} has a diagonal path on {layer}")
                last = point
                index = close + 1
            elif word in vias:
                repeat = (1, 1, 0, 0)
                if index + 1 < len(words) and words[index + 1] == "DO":
                    repeat = (int(words[index + 2]), int(words[index + 4]), int(words[index + 6]), int(words[index + 7]))
                    index += 7
                cut = via_layers(word, vias[word], layer_types, layer_order)[1]
                for column in range(repeat[0]):
                    for row in range(repeat[1]):
                        x = last[0] + column * repeat[2]
                        y = last[1] + row * repeat[3]
                        cuts = []
                        for shape_layer, rect in vias[word]:
                            placed = (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)
                            if shape_layer == cut:
                                cuts.append(placed)
                            else:
                                metal[(net, shape_layer)].append(placed)
                        arrays[(net, cut)].append({
                            "name": word, "x": x, "y": y,
                            "cuts": np.array(cuts, dtype=np.int64),
                            "counts": np.array([effective_cuts(cut_classes, cut, r[2] - r[0], r[3] - r[1]) for r in cuts]),
                        })
                index += 1
            elif layer is None:
                index += 1
            else:
                raise InputError(f"{path}: special net {net}: unknown word '{word}' (a via that is not defined?)")
    for net in nets:
        if not any(key[0] == net for key in metal):
            raise InputError(f"{path}: no special wiring for {net}")
        if not pins[net]:
            raise InputError(f"{path}: no pin for {net}")
    return metal, arrays, pins, placed_macros


# IR run results

def parse_log(path):
    text = read_text(path, "IR log")
    figures = {}
    for key, label, unit in (("power_w", "Total power", "W"), ("volts", "Supply voltage", "V"),
                             ("resistors", "Number of resistors", ""), ("net", "Net", "")):
        match = re.search(rf"^{label}\s*:\s*(\S+)\s*{unit}$", text, re.M)
        if not match:
            raise InputError(f"{path}: no '{label}' line")
        figures[key] = match.group(1) if key == "net" else float(match.group(1))
    return figures


def parse_power_list(path):
    for line in read_text(path, "IR script").splitlines():
        if line.startswith("set ::so::watts "):
            items = re.findall(r'"([^"]*)"', line)
            if not items or len(items) % 2:
                break
            return {name: float(value) for name, value in zip(items[0::2], items[1::2])}
    raise InputError(f"{path}: no power list (set ::so::watts) found")


def read_currents(path, layer_names, expected_rows):
    rows = []
    path = Path(path)
    if not path.is_file():
        raise InputError(f"current file {path} does not exist")
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != CSV_HEADER:
            raise InputError(f"{path}:1: header is {header}, expected {CSV_HEADER}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != 7:
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected 7")
            if fields[0] not in layer_names or fields[3] not in layer_names:
                raise InputError(f"{path}:{number}: unknown layer in {fields}")
            try:
                values = [float(fields[index]) for index in (1, 2, 4, 5, 6)]
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable number in {fields}") from None
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number}: number out of range in {fields}")
            rows.append((fields[0], fields[3], *values))
    if len(rows) != expected_rows:
        raise InputError(f"{path}: {len(rows)} rows, and the log counts {expected_rows} resistors")
    return rows


# Matching

class RectIndex:
    """Rectangles bucketed on a coarse grid, for finding those near a point or box."""

    def __init__(self, rects, bucket=2000):
        self.rects = np.array(rects, dtype=np.int64).reshape(-1, 4)
        self.bucket = bucket
        self.cells = defaultdict(list)
        for index, (x0, y0, x1, y1) in enumerate(self.rects):
            for cx in range(x0 // bucket, x1 // bucket + 1):
                for cy in range(y0 // bucket, y1 // bucket + 1):
                    self.cells[(cx, cy)].append(index)

    def near(self, x0, y0, x1, y1):
        found = set()
        for cx in range(min(x0, x1) // self.bucket, max(x0, x1) // self.bucket + 1):
            for cy in range(min(y0, y1) // self.bucket, max(y0, y1) // self.bucket + 1):
                found.update(self.cells.get((cx, cy), ()))
        return np.array(sorted(found), dtype=np.int64)


def cross_section(rects, along, position, across):
    """Width of the merged metal at one point, measured across the current."""
    low_a, high_a = (0, 2) if along == 0 else (1, 3)
    low_c, high_c = (1, 3) if along == 0 else (0, 2)
    cover = rects[(rects[:, low_a] <= position) & (rects[:, high_a] >= position)]
    if not len(cover):
        return 0
    spans = sorted(zip(cover[:, low_c].tolist(), cover[:, high_c].tolist()))
    start, end = spans[0]
    for low, high in spans[1:]:
        if low <= end:
            end = max(end, high)
            continue
        if start <= across <= end:
            return end - start
        start, end = low, high
    return end - start if start <= across <= end else 0


def line_widths(rects, along, line, starts, ends):
    """Narrowest metal width over each segment that lies on one straight line."""
    low_c, high_c = (1, 3) if along == 0 else (0, 2)
    reach = int((rects[:, high_c] - rects[:, low_c]).max())
    near = rects[(rects[:, low_c] <= line + reach) & (rects[:, high_c] >= line - reach)]
    on_line = near[(near[:, low_c] <= line) & (near[:, high_c] >= line)]
    if not len(on_line):
        return np.zeros(len(starts))
    edges = np.unique(np.concatenate((on_line[:, along], on_line[:, along + 2])))
    widths = np.array([cross_section(near, along, (a + b) / 2, line) for a, b in zip(edges[:-1], edges[1:])])
    widths = np.append(widths, 0)
    low = np.minimum(starts, ends)
    high = np.maximum(starts, ends)
    first = np.searchsorted(edges, low, side="right") - 1
    last = np.maximum(np.searchsorted(edges, high, side="left"), first + 1)
    result = np.zeros(len(starts))
    inside = (first >= 0) & (high <= edges[-1])
    single = inside & (last - first == 1)
    result[single] = widths[first[single]]
    for number in np.flatnonzero(inside & (last - first > 1)):
        result[number] = widths[first[number]:last[number]].min()
    return result


def segment_width(rects, x0, y0, x1, y1):
    """Narrowest metal width along a segment that is not parallel to an axis."""
    along = 0 if abs(x1 - x0) >= abs(y1 - y0) else 1
    start, end = (x0, x1) if along == 0 else (y0, y1)
    low, high = sorted((start, end))
    edges = {low, high}
    for value in np.concatenate((rects[:, along], rects[:, along + 2])).tolist():
        if low < value < high:
            edges.add(value)
    edges = sorted(edges)
    narrowest = None
    for position in edges + [(a + b) / 2 for a, b in zip(edges, edges[1:])]:
        fraction = (position - start) / (end - start)
        across = y0 + fraction * (y1 - y0) if along == 0 else x0 + fraction * (x1 - x0)
        width = cross_section(rects, along, position, across)
        narrowest = width if narrowest is None else min(narrowest, width)
    return narrowest


def wire_widths(rects, x0, y0, x1, y1):
    widths = np.zeros(len(x0))
    if not len(rects):
        return widths
    horizontal = y0 == y1
    vertical = (x0 == x1) & ~horizontal
    for mask, along, line_of, start, end in ((horizontal, 0, y0, x0, x1), (vertical, 1, x0, y0, y1)):
        for line in np.unique(line_of[mask]):
            chosen = np.flatnonzero(mask & (line_of == line))
            widths[chosen] = line_widths(rects, along, int(line), start[chosen], end[chosen])
    index = RectIndex(rects)
    for number in np.flatnonzero(~horizontal & ~vertical):
        near = rects[index.near(x0[number], y0[number], x1[number], y1[number])]
        if len(near):
            widths[number] = segment_width(near, int(x0[number]), int(y0[number]), int(x1[number]), int(y1[number]))
    return widths


def crossing(rects, x0, y0, x1, y1, widths):
    """Segments that run across a strap, where the metal is wider than it is long in the segment's direction."""
    result = np.zeros(len(x0), dtype=bool)
    length = np.maximum(np.abs(x1 - x0), np.abs(y1 - y0))
    index = RectIndex(rects)
    for number in np.flatnonzero(widths > length):
        x, y = (x0[number] + x1[number]) / 2, (y0[number] + y1[number]) / 2
        near = rects[index.near(int(x), int(y), int(x), int(y))]
        if abs(x1[number] - x0[number]) >= abs(y1[number] - y0[number]):
            extent = cross_section(near, 1, y, x)
        else:
            extent = cross_section(near, 0, x, y)
        result[number] = widths[number] > extent
    return result


def via_windows(array, spacing):
    """Split a via array along its length into windows of at least twice the given spacing."""
    cuts = array["cuts"]
    centers = np.stack(((cuts[:, 0] + cuts[:, 2]) / 2, (cuts[:, 1] + cuts[:, 3]) / 2), axis=1)
    areas = (cuts[:, 2] - cuts[:, 0]) * (cuts[:, 3] - cuts[:, 1]) / 1e6
    box = (cuts[:, 0].min(), cuts[:, 1].min(), cuts[:, 2].max(), cuts[:, 3].max())
    axis = 0 if box[2] - box[0] >= box[3] - box[1] else 1
    count = max(1, int((box[axis + 2] - box[axis]) // (2 * spacing)))
    edges = np.linspace(box[axis], box[axis + 2], count + 1)
    window = np.clip(np.searchsorted(edges, centers[:, axis], side="right") - 1, 0, count - 1)
    return {
        "axis": axis, "edges": edges, "box": box,
        "cuts": np.bincount(window, weights=array["counts"], minlength=count),
        "area": np.bincount(window, weights=areas, minlength=count),
    }


# Report

def place(x, y):
    return f"({x / 1000:.3f}, {y / 1000:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder of the IR-drop run (NET.current.csv, NET.log, NET.tcl)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the run read")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--tolerance", type=float, default=0.01,
                        help="allowed difference between the pin currents and power over voltage")
    args = parser.parse_args()
    try:
        report, ok = analyse(args)
    except InputError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    except (ValueError, IndexError, KeyError) as error:
        print(f"ERROR unreadable input: {type(error).__name__} {error}", file=sys.stderr)
        return 2
    print(report)
    return 0 if ok else 1


def analyse(args):
    ir = Path(args.ir)
    tech_layers, cut_classes, tech_vias = parse_tech_lef(args.tech_lef)
    layer_names = [one["name"] for one in tech_layers]
    layer_by_name = {one["name"]: one for one in tech_layers}
    routing = [one["name"] for one in tech_layers if one["type"] == "ROUTING"]
    macros = {}
    for path in args.macro_lef:
        macros.update(parse_macro_lef(path, args.nets))
    metal, arrays, pins, placed_macros = parse_def(args.def_file, tech_layers, tech_vias, cut_classes, macros, args.nets)

    wires = defaultdict(list)
    crossings = defaultdict(list)
    windows = defaultdict(list)
    array_totals = defaultdict(list)
    pin_rows = []
    totals = []

    logs = {net: parse_log(ir / f"{net}.log") for net in args.nets}
    for net, log in logs.items():
        if log["net"] != net:
            raise InputError(f"{ir / (net + '.log')} is the log of net {log['net']}")

    # A ground net's log gives 0 V, so every net is checked against the power net's supply.
    volts = max(log["volts"] for log in logs.values())
    if volts <= 0:
        raise InputError(f"no log in {ir} gives a supply voltage above 0 V")

    for net in args.nets:
        log = logs[net]
        watts = parse_power_list(ir / f"{net}.tcl")
        rows = read_currents(ir / f"{net}.current.csv", layer_names, int(log["resistors"]))
        code = {name: number for number, name in enumerate(layer_names)}
        layer0 = np.array([code[row[0]] for row in rows])
        layer1 = np.array([code[row[1]] for row in rows])
        x0, y0, x1, y1 = (np.rint(np.array([row[index] for row in rows]) * 1000).astype(np.int64) for index in range(2, 6))
        amps = np.array([row[6] for row in rows])
        unmatched = []

        # Metal segments
        for layer in np.unique(layer0[layer0 == layer1]):
            name = layer_names[layer]
            chosen = np.flatnonzero((layer0 == layer) & (layer1 == layer))
            rects = np.array(metal.get((net, name), []), dtype=np.int64).reshape(-1, 4)
            widths = wire_widths(rects, x0[chosen], y0[chosen], x1[chosen], y1[chosen])
            for number in chosen[widths <= 0][:10]:
                unmatched.append(f"{name} segment {place(x0[number], y0[number])} to {place(x1[number], y1[number])}")
            if (widths <= 0).any():
                unmatched.append(f"{name}: {(widths <= 0).sum()} segments lie off the layer's shapes")
                continue
            across = crossing(rects, x0[chosen], y0[chosen], x1[chosen], y1[chosen], widths)
            for number, width, transverse in zip(chosen, widths, across):
                middle = ((x0[number] + x1[number]) / 2, (y0[number] + y1[number]) / 2)
                if transverse:
                    length = max(abs(x1[number] - x0[number]), abs(y1[number] - y0[number])) / 1000
                    crossings[name].append((amps[number] * 1e3 / length, amps[number] * 1e3, length, *middle, net))
                else:
                    wires[name].append((amps[number] * 1e3 / (width / 1000), amps[number] * 1e3, width / 1000,
                                        *middle, net))

        # Via rows, to via arrays and windows along them
        for pair in {(int(a), int(b)) for a, b in zip(layer0[layer0 != layer1], layer1[layer0 != layer1])}:
            low, high = sorted(pair)
            names = (layer_names[low], layer_names[high])
            if names[0] not in routing or names[1] not in routing or routing.index(names[1]) - routing.index(names[0]) != 1:
                unmatched.append(f"{names[0]}-{names[1]} rows join layers that are not neighbours")
                continue
            cut = layer_names[low + 1]
            chosen = np.flatnonzero(((layer0 == low) & (layer1 == high)) | ((layer0 == high) & (layer1 == low)))
            mid_x = (x0[chosen] + x1[chosen]) / 2
            mid_y = (y0[chosen] + y1[chosen]) / 2
            candidates = arrays.get((net, cut), [])
            # The solver merges nodes closer than about ten routing pitches, so one via row
            # stands for all the cuts nearby. Current per cut is taken over windows of
            # at least twice that spacing along each array.
            spacing = min(10000, round(10 * max(layer_by_name[n]["pitch"] or 0 for n in names) * 1000))
            boxes = [(a["cuts"][:, 0].min(), a["cuts"][:, 1].min(), a["cuts"][:, 2].max(), a["cuts"][:, 3].max())
                     for a in candidates]
            index = RectIndex([(b[0] - spacing, b[1] - spacing, b[2] + spacing, b[3] + spacing) for b in boxes])
            boxes = np.array(boxes, dtype=np.int64).reshape(-1, 4)
            owner = np.full(len(chosen), -1)
            for number in range(len(chosen)):
                x, y = int(mid_x[number]), int(mid_y[number])
                near = index.near(x, y, x, y)
                if not len(near):
                    continue
                box = boxes[near]
                distance = np.maximum.reduce([box[:, 0] - x, x - box[:, 2], box[:, 1] - y, y - box[:, 3],
                                              np.zeros(len(box))])
                if distance.min() <= spacing:
                    owner[number] = near[distance.argmin()]
            for number in np.flatnonzero(owner < 0)[:10]:
                row = chosen[number]
                unmatched.append(f"{cut} row {place(x0[row], y0[row])} to {place(x1[row], y1[row])} is near no via")
            for array_number in np.unique(owner[owner >= 0]):
                array = candidates[array_number]
                mine = np.flatnonzero(owner == array_number)
                split = via_windows(array, spacing)
                middle = (mid_x, mid_y)[split["axis"]][mine]
                count = len(split["cuts"])
                window = np.clip(np.searchsorted(split["edges"], middle, side="right") - 1, 0, count - 1)
                current = np.bincount(window, weights=amps[chosen[mine]], minlength=count) * 1e3
                array_totals[cut].append((current.sum(), int(array["counts"].sum()), array["x"], array["y"], net,
                                          array["name"]))
                box = split["box"]
                for slot in range(count):
                    if current[slot] == 0:
                        continue
                    if split["cuts"][slot] == 0:
                        unmatched.append(f"{cut}: a window of {array['name']} at {place(array['x'], array['y'])} "
                                         "carries current but holds no cut")
                        continue
                    centre = (split["edges"][slot] + split["edges"][slot + 1]) / 2
                    x, y = (centre, (box[1] + box[3]) / 2) if split["axis"] == 0 else ((box[0] + box[2]) / 2, centre)
                    windows[cut].append((current[slot] / split["cuts"][slot], current[slot] / split["area"][slot],
                                         current[slot], int(split["cuts"][slot]), x, y, net, array["name"]))

        if unmatched:
            shown = "\n  ".join(unmatched[:12])
            raise InputError(f"{net}: rows of the current file that match no shape of the layout:\n  {shown}")

        # Current from the nodes on a pin into nodes off every pin
        inside = []
        for layer, rect in pins[net]:
            number = layer_names.index(layer)
            inside.append(((layer0 == number) & (x0 >= rect[0]) & (x0 <= rect[2]) & (y0 >= rect[1]) & (y0 <= rect[3]),
                           (layer1 == number) & (x1 >= rect[0]) & (x1 <= rect[2]) & (y1 >= rect[1]) & (y1 <= rect[3])))
        any0 = np.logical_or.reduce([one[0] for one in inside])
        any1 = np.logical_or.reduce([one[1] for one in inside])
        pin_total = 0.0
        for (layer, rect), (first, second) in zip(pins[net], inside):
            milliamps = amps[(first & ~any1) | (second & ~any0)].sum() * 1e3
            pin_total += milliamps
            pin_rows.append((net, layer, rect, milliamps))
        expected = log["power_w"] / volts * 1e3
        totals.append((net, log, volts, watts, pin_total, expected))

    return write_report(args, layer_by_name, layer_names, routing, metal, placed_macros,
                        wires, crossings, windows, array_totals, pin_rows, totals)


def write_report(args, layer_by_name, layer_names, routing, metal, placed_macros,
                 wires, crossings, windows, array_totals, pin_rows, totals):
    lines = []
    out = lines.append
    ok = True
    out(f"IR run   {args.ir}")
    out(f"layout   {args.def_file}")
    out("")

    out("Power and current per net")
    out(f"{'net':5} {'power (log)':>12} {'supply':>7} {'P/V':>9} {'pin sum':>9} {'diff':>7}  {'power list':>11}  result")
    for net, log, volts, watts, pin_total, expected in totals:
        difference = (pin_total - expected) / expected
        passed = abs(difference) <= args.tolerance
        ok = ok and passed
        verdict = "pass" if passed else f"FAIL, over {args.tolerance:.1%}"
        out(f"{net:5} {log['power_w'] * 1e3:9.2f} mW {volts:5.3f} V {expected:6.2f} mA {pin_total:6.2f} mA "
            f"{difference:+7.2%}  {sum(watts.values()) * 1e3:8.3f} mW  {verdict}")
    watts = totals[0][3]
    macro_watts = [watts.get(name, 0.0) for name in placed_macros]
    if macro_watts:
        out(f"The run's power list gives the {len(macro_watts)} macros {sum(macro_watts) * 1e3:.3f} mW, "
            f"{min(macro_watts) * 1e3:.3f} to {max(macro_watts) * 1e3:.3f} mW each.")
    out("")

    out("Metal thickness")
    for name in routing:
        if name not in wires:
            continue
        thickness = layer_by_name[name]["thickness"]
        if thickness:
            out(f"  {name}: {thickness[0]} um, {args.tech_lef} line {thickness[1]}")
        else:
            out(f"  {name}: none (no THICKNESS in {args.tech_lef}), so no current per cross-section")
    out("")

    out("Peak current density per metal layer")
    out(f"{'layer':5} {'segments':>8} {'mA/um':>9} {'MA/cm2':>7} {'mA':>9} {'width um':>8}  {'place (x, y um)':20} net")
    for name in routing:
        if name not in wires:
            continue
        peak = max(wires[name])
        thickness = layer_by_name[name]["thickness"]
        density = f"{peak[0] / thickness[0] * 0.1:7.3f}" if thickness else f"{'n/a':>7}"
        out(f"{name:5} {len(wires[name]):8d} {peak[0]:9.4f} {density} {peak[1]:9.4f} {peak[2]:8.3f}  "
            f"{place(peak[3], peak[4]):20} {peak[5]}")
    out("Widths matched to the segments (um, with the number of segments)")
    for name in routing:
        if name in wires:
            found = defaultdict(int)
            for one in wires[name]:
                found[round(one[2], 3)] += 1
            out(f"  {name}: " + ", ".join(f"{width:.3f} ({count})" for width, count in sorted(found.items())))
    if crossings:
        out("Segments across a strap, current over the segment's length")
        out(f"{'layer':5} {'segments':>8} {'mA/um':>9} {'mA':>9} {'length um':>9}  {'place (x, y um)':20} net")
        for name in routing:
            if name in crossings:
                peak = max(crossings[name])
                out(f"{name:5} {len(crossings[name]):8d} {peak[0]:9.4f} {peak[1]:9.4f} {peak[2]:9.3f}  "
                    f"{place(peak[3], peak[4]):20} {peak[5]}")
    pads = [name for name in routing if name not in wires and any(key[1] == name for key in metal)]
    if pads:
        out(f"Supply shapes with no segment in the run (via landings only): {' '.join(pads)}")
    out("")

    out("Peak current per via layer (cuts counted by the kit's cut classes)")
    out(f"{'layer':5} {'windows':>7} {'arrays':>6} {'mA/cut':>9} {'mA/um2':>8} {'mA':>8} {'cuts':>5}  "
        f"{'place (x, y um)':20} {'net':4} via")
    for name in layer_names:
        if name not in windows:
            continue
        peak = max(windows[name])
        densest = max(one[1] for one in windows[name])
        out(f"{name:5} {len(windows[name]):7d} {len(array_totals[name]):6d} {peak[0]:9.5f} {densest:8.3f} "
            f"{peak[2]:8.4f} {peak[3]:5d}  {place(peak[4], peak[5]):20} {peak[6]:4} {peak[7]}")
    out("")

    out(f"Worst {WORST} segments per metal layer")
    for name in routing:
        if name not in wires:
            continue
        out(f"  {name}")
        for density, milliamps, width, x, y, net in sorted(wires[name], reverse=True)[:WORST]:
            out(f"    {density:9.4f} mA/um {milliamps:8.4f} mA  width {width:6.3f} um  at {place(x, y):20} {net}")
    out(f"Worst {WORST} via windows per via layer")
    for name in layer_names:
        if name not in windows:
            continue
        out(f"  {name}")
        for per_cut, per_area, milliamps, cuts, x, y, net, via in sorted(windows[name], reverse=True)[:WORST]:
            out(f"    {per_cut:9.5f} mA/cut {per_area:8.3f} mA/um2 {milliamps:8.4f} mA over {cuts:4d} cuts  "
                f"at {place(x, y):20} {net:4} {via}")
    out(f"Worst {WORST} via arrays per via layer, whole array")
    for name in layer_names:
        if name not in array_totals:
            continue
        out(f"  {name}")
        for milliamps, cuts, x, y, net, via in sorted(array_totals[name], reverse=True)[:WORST]:
            out(f"    {milliamps:8.4f} mA over {cuts:5d} cuts  at {place(x, y):20} {net:4} {via}")
    out("")

    out("Current through each supply pin")
    out(f"{'net':4} {'layer':5} {'x0 um':>8} {'x1 um':>8} {'y0 um':>8} {'y1 um':>8} {'mA':>8}")
    for net, layer, rect, milliamps in pin_rows:
        out(f"{net:4} {layer:5} {rect[0] / 1000:8.3f} {rect[2] / 1000:8.3f} {rect[1] / 1000:8.3f} "
            f"{rect[3] / 1000:8.3f} {milliamps:8.3f}")
    out("")
    out("result: " + ("pass" if ok else "FAIL, the pin currents do not add up to power over voltage"))
    return "\n".join(lines), ok


if __name__ == "__main__":
    sys.exit(main())
