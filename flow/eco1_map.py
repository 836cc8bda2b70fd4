#!/usr/bin/env python3
# =============================================================================
# eco1_map.py : map of an ECO's cell changes on the die, as SVG
#
# Grey shading is the density of logic cells (taps and fill left out) of the
# final layout in bins of 2 um, the blue blocks are the macros, red
# squares are the cells that the final layout adds and blue dots the
# places of the cells that it removes from the start layout. Each cell is
# drawn 1.2 um wide so that a single cell shows at the picture's size.
# =============================================================================

import argparse
import re
import sys

FILL  = re.compile(r"(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")
PLACE = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
BIN   = 2.0
MARK  = 1.2


def read_def(path):
    """Die box, units and placed components of a DEF"""
    components = {}
    section    = None
    entry      = []
    units      = None
    die        = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
            if line.startswith("COMPONENTS"):
                section = "COMPONENTS"
                continue
            if line.startswith("END COMPONENTS"):
                break
            if section is None:
                continue
            entry.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text  = " ".join(entry)
            entry = []
            fields = text.split()
            place  = PLACE.search(text)
            if place is None:
                sys.exit(f"eco1_map: {path}: component {fields[1]} is not placed")
            components[fields[1].replace("\\", "")] = (fields[2], int(place.group(2)), int(place.group(3)),
                                                       place.group(4))
    if units is None or die is None or not components:
        sys.exit(f"eco1_map: {path} has no units, die area or components")
    return units, die, components


def macro_sizes(paths):
    """Width and height of every macro of the given LEFs"""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    name = fields[1]
                elif name and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def changes(path):
    """Names of the added and removed cells of the ECO's figures"""
    added, removed = [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "added":
                added.append(fields[1])
            elif len(fields) >= 3 and fields[0] == "removed":
                removed.append(fields[1])
    if not added and not removed:
        sys.exit(f"eco1_map: {path} lists no added or removed cell")
    return added, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--figures", required=True, help="the ECO's figures, with its added and removed cells")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, die, final = read_def(arguments.final)
    _, start_die, start = read_def(arguments.start)
    if start_die != die:
        sys.exit("eco1_map: the two DEFs have different die areas")
    sizes = macro_sizes(arguments.lef)
    added, removed = changes(arguments.figures)

    width  = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    scale  = 900.0 / width
    top    = 30

    def x_of(value):
        return (value - die[0]) / units * scale

    def y_of(value):
        return top + (height - (value - die[1]) / units) * scale

    # Density of logic cells
    columns = int(width / BIN) + 1
    rows    = int(height / BIN) + 1
    counts  = [[0] * columns for _ in range(rows)]
    macros  = []
    for name, (master, x, y, orient) in final.items():
        if master in sizes:
            macros.append((name, master, x, y, orient))
            continue
        if FILL.match(master):
            continue
        column = int((x - die[0]) / units / BIN)
        row    = int((y - die[1]) / units / BIN)
        counts[min(row, rows - 1)][min(column, columns - 1)] += 1
    most = max(max(row) for row in counts) or 1

    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="900" height="{int(top + height * scale + 40)}">',
           '<rect x="0" y="0" width="100%" height="100%" fill="white"/>',
           f'<text x="4" y="20" font-family="DejaVu Sans" font-size="15">{arguments.title}</text>']
    for row in range(rows):
        for column in range(columns):
            if counts[row][column]:
                shade = int(235 - 135 * counts[row][column] / most)
                svg.append(f'<rect x="{column * BIN * scale:.1f}" y="{top + (height - (row + 1) * BIN) * scale:.1f}" '
                           f'width="{BIN * scale + 0.5:.1f}" height="{BIN * scale + 0.5:.1f}" '
                           f'fill="rgb({shade},{shade},{shade})"/>')
    for name, master, x, y, orient in macros:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        # A filled frame, since not every SVG renderer draws an unfilled stroke
        svg.append(f'<rect x="{x_of(x):.1f}" y="{y_of(y) - h * scale:.1f}" width="{w * scale:.1f}" '
                   f'height="{h * scale:.1f}" fill="rgb(40,40,90)"/>')
        svg.append(f'<rect x="{x_of(x) + 2:.1f}" y="{y_of(y) - h * scale + 2:.1f}" width="{w * scale - 4:.1f}" '
                   f'height="{h * scale - 4:.1f}" fill="rgb(205,215,240)"/>')
    half = MARK * scale / 2
    missing = []
    for name in removed:
        if name not in start:
            missing.append(name)
            continue
        _, x, y, _ = start[name]
        cx, cy = x_of(x), y_of(y)
        svg.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="{half:.1f}" fill="blue"/>')
    for name in added:
        if name not in final:
            missing.append(name)
            continue
        _, x, y, _ = final[name]
        svg.append(f'<rect x="{x_of(x) - half:.1f}" y="{y_of(y) - half:.1f}" width="{2 * half:.1f}" '
                   f'height="{2 * half:.1f}" fill="red"/>')
    if missing:
        sys.exit(f"eco1_map: {len(missing)} listed cells are not in their DEF, first {missing[0]}")
    for x0, y0, x1, y1 in ((0, top, width * scale, top + 1), (0, top + height * scale - 1, width * scale, top + height * scale),
                           (0, top, 1, top + height * scale), (width * scale - 1, top, width * scale, top + height * scale)):
        svg.append(f'<rect x="{x0:.1f}" y="{y0:.1f}" width="{x1 - x0:.1f}" height="{y1 - y0:.1f}" fill="black"/>')
    legend = top + height * scale + 25
    svg.append(f'<rect x="4" y="{legend - 10:.0f}" width="10" height="10" fill="red"/>'
               f'<text x="18" y="{legend:.0f}" font-family="DejaVu Sans" font-size="13">'
               f'{len(added)} cells added</text>')
    svg.append(f'<circle cx="165" cy="{legend - 5:.0f}" r="5" fill="blue"/><text x="176" y="{legend:.0f}" '
               f'font-family="DejaVu Sans" font-size="13">{len(removed)} cells removed</text>')
    svg.append(f'<text x="340" y="{legend:.0f}" font-family="DejaVu Sans" font-size="13">grey: logic cells '
               f'per {BIN:g} um bin; blue: SRAMs; die {width:g} x {height:g} um</text>')
    svg.append("</svg>")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(svg) + "\n")
    print(f"eco1_map: {len(added)} added and {len(removed)} removed cells drawn in {arguments.out}")


if __name__ == "__main__":
    main()
