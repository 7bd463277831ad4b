#!/usr/bin/env python3
"""Picture of a placed layout DEF with its standard cells coloured by unit and the SRAM macros drawn"""
import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_area  # noqa: E402

Failure = unit_area.Failure

# Colours of the units, in the order of the data path
UNIT_COLOURS = [
    ("ingress", "#4363d8"),
    ("capture", "#42d4f4"),
    ("sample reader", "#469990"),
    ("scheduler", "#f58231"),
    ("replica", "#911eb4"),
    ("derotator", "#bfef45"),
    ("lanes", "#e6194b"),
    ("interpolators", "#f7a8c4"),
    ("discriminator", "#3cb44b"),
    ("loop filter", "#ffd919"),
    ("state", "#9a6324"),
    ("egress", "#000075"),
    ("reset registers", "#aaffc3"),
]
FLOW = "added by the layout flow"
FLOW_COLOUR = "#a0a0a0"

# Clock gates and spares are small and scattered, so they are drawn as
# markers over the cells rather than in the raster.
CLOCK_GATES = "clock gates and their enable logic"
SPARES = "spare cells"
MARKERS = {CLOCK_GATES: ("#ff00ff", 3), SPARES: ("#000000", 2)}

BACKGROUND = "#ffffff"
CORE = "#eeeeee"
FONT = "DejaVu-Sans"
MARGIN = 24
TITLE_HEIGHT = 44
LEGEND_WIDTH = 300


def rgb(colour):
    return [int(colour[index:index + 2], 16) for index in (1, 3, 5)]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_placement(path):
    """Die, rows and the placed rectangle of every component, in microns"""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Failure("no UNITS or rectangular DIEAREA")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)
    core = None
    if rows:
        x0 = min(int(x) for x, _, _, _ in rows) / scale
        y0 = min(int(y) for _, y, _, _ in rows) / scale
        x1 = max(int(x) + int(count) * int(step) for x, _, count, step in rows) / scale
        heights = sorted({int(y) for _, y, _, _ in rows})
        pitch = heights[1] - heights[0] if len(heights) > 1 else 0
        y1 = (heights[-1] + pitch) / scale
        core = [x0, y0, x1, y1]

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure("no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"unparsed component: {statement.strip()[:80]}")
        location = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not location:
            raise Failure(f"component {words[1]} is not placed")
        x, y, orientation = location.groups()
        components[unit_area.plain(words[1])] = (words[2], int(x) / scale, int(y) / scale, orientation)
    if len(components) != int(section.group(1)):
        raise Failure(f"COMPONENTS declares {section.group(1)} but holds {len(components)}")
    return die, core, components


def group_of(name, master, classes, units, parts):
    if master.startswith("ICG") or units.get(name) == "clock gates":
        return CLOCK_GATES
    if classes.get(name) == unit_area.SPARES:
        return SPARES
    if name in units:
        return parts.get(name) or units[name]
    return FLOW


def macro_label(name, master):
    return [name.removesuffix(".u_macro").split(".")[-1], master.split("_", 1)[-1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed layout DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--lanes", type=int, required=True, help="lane count of the build")
    parser.add_argument("--stage", required=True, help="stage of the layout, for the title")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--um-per-pixel", type=float, default=0.216)
    arguments = parser.parse_args()
    try:
        draw(arguments)
    except Failure as failure:
        sys.exit(f"floorplan_picture FAIL: {arguments.layout}: {failure}")


def draw(arguments):
    sizes = read_sizes(arguments.lef)
    die, core, components = read_placement(arguments.layout)
    unsized = sorted({master for master, *_ in components.values() if master not in sizes})
    if unsized:
        example = next(name for name, (master, *_) in components.items() if master == unsized[0])
        raise Failure(f"no LEF size for {', '.join(unsized[:5])} (for example {example})")

    # Units and classes
    masters = unit_area.read_lefs(arguments.lef)
    design = unit_area.read_def(arguments.layout)
    classes, units, parts, macros, _, _ = unit_area.classify(design, masters)
    lanes = {re.match(r"g_lane\[(\d+)\]", name).group(1) for name in units if name.startswith("g_lane[")}
    if len(lanes) != arguments.lanes:
        raise Failure(f"cells of {len(lanes)} lanes, LANES is {arguments.lanes}")

    groups = {}
    for name, (master, *_) in components.items():
        if classes.get(name) == "physical" or name in macros:
            continue
        groups[name] = group_of(name, master, classes, units, parts)
    counts = Counter(groups.values())
    drawn_units = [unit for unit, _ in UNIT_COLOURS]
    unknown = sorted(set(counts) - set(drawn_units) - {FLOW, CLOCK_GATES, SPARES})
    if unknown:
        raise Failure(f"no colour for {', '.join(unknown)}")
    empty = [unit for unit in drawn_units if not counts[unit]]
    if len(empty) == len(drawn_units):
        raise Failure("no cell falls in a unit")
    if empty:
        raise Failure(f"no cell falls in the unit {', '.join(empty)}")

    # Canvas
    pitch = arguments.um_per_pixel
    fine = 4
    die_x0, die_y0, die_x1, die_y1 = die
    width = int(numpy.ceil((die_x1 - die_x0) / pitch))
    height = int(numpy.ceil((die_y1 - die_y0) / pitch))
    left = MARGIN
    top = TITLE_HEIGHT + MARGIN
    canvas_width = left + width + MARGIN + LEGEND_WIDTH
    canvas_height = max(top + height + MARGIN + 24, top + 40 + 22 * (len(UNIT_COLOURS) + 8))

    def pixel(x, y):
        return left + (x - die_x0) / pitch, top + (die_y1 - y) / pitch

    # Cells on a grid four times finer than the pixels
    order = [unit for unit, _ in UNIT_COLOURS] + [FLOW]
    index = {group: position + 1 for position, group in enumerate(order)}
    grid = numpy.zeros((height * fine, width * fine), dtype=numpy.uint8)
    step = pitch / fine
    marks = []
    for name, group in groups.items():
        master, x, y, orientation = components[name]
        cell_width, cell_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if group in MARKERS:
            marks.append((group, x + cell_width / 2, y + cell_height / 2))
            continue
        column0 = int(round((x - die_x0) / step))
        column1 = max(column0 + 1, int(round((x + cell_width - die_x0) / step)))
        row0 = int(round((die_y1 - y - cell_height) / step))
        row1 = max(row0 + 1, int(round((die_y1 - y) / step)))
        grid[row0:row1, column0:column1] = index[group]

    # Each pixel mixes the colours of the cells it covers, lighter where the
    # cells cover less of it.
    palette = numpy.array([rgb(CORE)] + [rgb(colour) for _, colour in UNIT_COLOURS] + [rgb(FLOW_COLOUR)], dtype=float)
    cover = numpy.zeros((height, width, len(palette)))
    for position in range(1, len(palette)):
        cover[:, :, position] = (grid == position).reshape(height, fine, width, fine).sum(axis=(1, 3))
    filled = cover.sum(axis=2, keepdims=True)
    mixed = (cover @ palette) / numpy.maximum(filled, 1)
    strength = numpy.minimum(1.0, filled / (0.6 * fine * fine))
    block = strength * mixed + (1 - strength) * palette[0]

    image = numpy.empty((canvas_height, canvas_width, 3))
    image[:, :] = rgb(BACKGROUND)
    inside = numpy.ones((height, width), dtype=bool)
    if core:
        core_x0, core_y1 = pixel(core[0], core[1])
        core_x1, core_y0 = pixel(core[2], core[3])
        inside[:, :] = False
        inside[max(int(core_y0) - top, 0):int(core_y1) - top, max(int(core_x0) - left, 0):int(core_x1) - left] = True
    shown = inside | (filled[:, :, 0] > 0)
    region = image[top:top + height, left:left + width]
    region[shown] = block[shown]

    # Outline, macros, markers, legend and title
    commands = [f"viewbox 0 0 {canvas_width} {canvas_height}", f"font '{FONT}'"]

    def text(x, y, words, size, colour="#000000", weight=None):
        words = words.replace("\\", "\\\\").replace("'", "\\'")
        commands.extend(["stroke none", f"fill '{colour}'", f"font-size {size}",
                         f"font-weight {weight or 'normal'}", f"text {x:.1f},{y:.1f} '{words}'"])

    def rectangle(x0, y0, x1, y1, fill, stroke, stroke_width=1):
        commands.extend([f"fill '{fill}'", f"stroke '{stroke}'", f"stroke-width {stroke_width}",
                         f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"])

    x0, y0 = pixel(die_x0, die_y1)
    x1, y1 = pixel(die_x1, die_y0)
    rectangle(x0, y0, x1, y1, "none", "#000000", 2)

    unit_colour = dict(UNIT_COLOURS)
    for name in sorted(macros):
        master, x, y, orientation = components[name]
        macro_width, macro_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        mx0, my0 = pixel(x, y + macro_height)
        mx1, my1 = pixel(x + macro_width, y)
        tint = [round(255 - 0.45 * (255 - value)) for value in rgb(unit_colour[macros[name]])]
        rectangle(mx0, my0, mx1, my1, "#%02x%02x%02x" % tuple(tint), "#000000", 2)
        for line, words in enumerate(macro_label(name, master)):
            text(mx0 + 5, my0 + 17 + line * 16, words, 12, weight="bold" if line == 0 else None)

    for group, x, y in marks:
        colour, radius = MARKERS[group]
        px, py = pixel(x, y)
        rectangle(px - radius, py - radius, px + radius, py + radius, colour,
                  "#000000" if group == CLOCK_GATES else colour, 1)

    # Scale bar of 50 um under the block
    bar = 50 / pitch
    commands.extend(["stroke '#000000'", "stroke-width 2", f"line {x0:.1f},{y1 + 14:.1f} {x0 + bar:.1f},{y1 + 14:.1f}"])
    text(x0 + bar + 8, y1 + 19, f"50 um, die {die_x1 - die_x0:.1f} x {die_y1 - die_y0:.1f} um", 13)

    legend_x = left + width + MARGIN
    legend_y = top + 4
    text(legend_x, legend_y + 10, "Cells by unit", 15, weight="bold")
    legend_y += 30
    entries = [(unit, colour, "box") for unit, colour in UNIT_COLOURS]
    entries += [(FLOW, FLOW_COLOUR, "box")]
    entries += [(group, colour, "mark") for group, (colour, _) in MARKERS.items()]
    for group, colour, kind in entries:
        if kind == "box":
            rectangle(legend_x, legend_y - 11, legend_x + 22, legend_y + 3, colour, "#000000")
        else:
            radius = MARKERS[group][1]
            rectangle(legend_x + 11 - radius, legend_y - 4 - radius, legend_x + 11 + radius, legend_y - 4 + radius,
                      colour, "#000000" if group == CLOCK_GATES else colour)
        text(legend_x + 30, legend_y, f"{group} ({counts[group]:,})", 13)
        legend_y += 22
    legend_y += 8
    rectangle(legend_x, legend_y - 11, legend_x + 22, legend_y + 3, "#d8d8d8", "#000000", 2)
    text(legend_x + 30, legend_y, f"SRAM macro ({len(macros)}), tinted by unit", 13)
    legend_y += 30
    text(legend_x, legend_y, f"{sum(counts.values()):,} cells, taps aside", 13)

    text(left, 30, f"tfe, LANES {arguments.lanes}, {arguments.stage}: standard cells by unit", 18, weight="bold")

    # The raster goes out as a PPM, and ImageMagick draws the rest over it
    # from an MVG file, since its policy refuses drawings read through '@'.
    with tempfile.TemporaryDirectory() as folder:
        raster = Path(folder) / "cells.ppm"
        drawing = Path(folder) / "overlay.mvg"
        with open(raster, "wb") as output:
            output.write(f"P6\n{canvas_width} {canvas_height}\n255\n".encode())
            output.write(numpy.clip(numpy.rint(image), 0, 255).astype(numpy.uint8).tobytes())
        drawing.write_text("\n".join(commands) + "\n")
        command = ["convert", str(raster), "(", "-background", "none", f"mvg:{drawing}", ")", "-composite",
                   "-dither", "None", "-colors", "96", f"PNG8:{arguments.out}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True)
        except OSError as error:
            raise Failure(f"cannot run convert: {error}")
        if result.returncode != 0:
            raise Failure(f"convert failed: {result.stderr.strip()[:300]}")
    print(f"{arguments.out}: {sum(counts.values()):,} cells, {len(macros)} macros, "
          f"{counts[CLOCK_GATES]} clock gates, {counts[SPARES]} spares")


if __name__ == "__main__":
    main()
