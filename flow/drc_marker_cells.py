#!/usr/bin/env python3
# =============================================================================
# drc_marker_cells.py : which cells' shapes the markers of a DRC rule touch
# =============================================================================
"""Count the markers of DRC rules by the cells whose shapes they touch.

The sign-off's DRC writes its markers as lines of ``RULE x0 y0 x1 y1`` (um)
into violations.txt. For each rule given as RULE=L/D[,L/D...], this reads
the layout's GDS and lists, for every marker box of that rule, the cells
that own a shape of those layers touching the box (the top cell for the
router's wires, the via cells for its vias, a library cell for its own
layout). It prints how many markers touch each set of cells.

  $PYTHON_EXE flow/drc_marker_cells.py --gds GDS --violations TXT \\
      --rule V1.S.4=21/0 --rule LIG.SDT.S.8=16/0,88/0

It stops with an error on a rule without markers, a layer that the GDS does
not have, a marker that touches no shape, or a line that it cannot read.
"""

import argparse
import collections
import sys

import klayout.db as db


def parse_rule(text):
    name, _, layers = text.partition("=")
    if not name or not layers:
        sys.exit(f"drc_marker_cells: --rule {text}: expected RULE=L/D[,L/D...]")
    pairs = []
    for layer in layers.split(","):
        number, _, datatype = layer.partition("/")
        if not number.isdigit() or not datatype.isdigit():
            sys.exit(f"drc_marker_cells: --rule {text}: bad layer {layer}")
        pairs.append((int(number), int(datatype)))
    return name, pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--violations", required=True)
    parser.add_argument("--rule", action="append", required=True, help="RULE=L/D[,L/D...]")
    arguments = parser.parse_args()
    rules = dict(parse_rule(text) for text in arguments.rule)

    markers = collections.defaultdict(list)
    with open(arguments.violations) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit(f"drc_marker_cells: {arguments.violations}:{number}: cannot read '{line.strip()}'")
            if fields[0] in rules:
                try:
                    markers[fields[0]].append(tuple(float(value) for value in fields[1:]))
                except ValueError:
                    sys.exit(f"drc_marker_cells: {arguments.violations}:{number}: cannot read '{line.strip()}'")

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    for rule, pairs in rules.items():
        if not markers[rule]:
            sys.exit(f"drc_marker_cells: no marker of {rule} in {arguments.violations}")
        indexes = []
        for number, datatype in pairs:
            index = layout.find_layer(number, datatype)
            if index is None:
                sys.exit(f"drc_marker_cells: {arguments.gds} has no layer {number}/{datatype}")
            indexes.append(index)
        owners = collections.Counter()
        for x0, y0, x1, y1 in markers[rule]:
            box = db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)).enlarged(2)
            cells = set()
            for index in indexes:
                shapes = top.begin_shapes_rec_touching(index, box)
                while not shapes.at_end():
                    cells.add(layout.cell(shapes.cell_index()).name)
                    shapes.next()
            if not cells:
                sys.exit(f"drc_marker_cells: a {rule} marker at ({x0} {y0}) touches no shape of its layers")
            owners[" + ".join(sorted(cells))] += 1
        for cells, count in owners.most_common():
            print(f"{rule}: {count} of {len(markers[rule])} markers touch shapes of {cells}")


if __name__ == "__main__":
    main()
