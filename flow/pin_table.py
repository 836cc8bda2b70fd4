#!/usr/bin/env python3
# =============================================================================
# pin_table.py : pin positions of the abstract, by edge
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

LANES = 8
LANE_BITS = 64

PIN = re.compile(r"^\s*PIN (\S+)\s*$")
DIRECTION = re.compile(r"^\s*DIRECTION (\w+) ;")
LAYER = re.compile(r"^\s*LAYER (\w+) ;")
RECT = re.compile(r"^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;")
SIZE = re.compile(r"^\s*SIZE (\S+) BY (\S+) ;")
END = re.compile(r"^\s*END (\S+)\s*$")


# =============================================================================
# LEF reader
# =============================================================================

def read_lef(path):
    pins = {}
    size = None
    name = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            match = SIZE.match(line)
            if match and name is None:
                size = (float(match.group(1)), float(match.group(2)))
                continue
            match = PIN.match(line)
            if match:
                name = match.group(1)
                pins[name] = {"direction": None, "shapes": []}
                layer = None
                continue
            if name is None:
                continue
            match = END.match(line)
            if match and match.group(1) == name:
                name = None
                continue
            match = DIRECTION.match(line)
            if match:
                pins[name]["direction"] = match.group(1)
                continue
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
                continue
            match = RECT.match(line)
            if match:
                if layer is None:
                    sys.exit(f"{path}:{number}: RECT of {name} before any LAYER")
                box = [float(value) for value in match.groups()]
                pins[name]["shapes"].append((layer, box))
    if size is None:
        sys.exit(f"{path}: no SIZE")
    for pin, data in pins.items():
        if not data["shapes"] or data["direction"] is None:
            sys.exit(f"{path}: pin {pin} has no shape or no direction")
    return size, pins


def edge_of(box, size):
    left, bottom, right, top = box
    width, height = size
    if left == 0.0:
        return "West"
    if abs(right - width) < 1e-6:
        return "East"
    if bottom == 0.0:
        return "South"
    if abs(top - height) < 1e-6:
        return "North"
    return None


# =============================================================================
# Groups
# =============================================================================

def group_of(pin):
    match = re.match(r"^(\w+)\[(\d+)\]$", pin)
    if not match:
        return pin, 0
    bus, bit = match.group(1), int(match.group(2))
    if bus in ("line_data", "host_data"):
        return f"{bus}[{LANE_BITS * (bit // LANE_BITS) + LANE_BITS - 1}:{LANE_BITS * (bit // LANE_BITS)}]", bit
    return f"{bus}[*]", bit


def signal_rows(size, pins):
    groups = defaultdict(list)
    for pin, data in pins.items():
        if data["direction"] == "INOUT":
            continue
        if len(data["shapes"]) != 1:
            sys.exit(f"pin {pin} has {len(data['shapes'])} shapes, one expected")
        layer, box = data["shapes"][0]
        edge = edge_of(box, size)
        if edge is None:
            sys.exit(f"pin {pin} is not on an edge of the block")
        along = (box[1] + box[3]) / 2 if edge in ("West", "East") else (box[0] + box[2]) / 2
        group, bit = group_of(pin)
        groups[group].append((bit, pin, edge, layer, along))

    rows = []
    for group, members in groups.items():
        edges = {member[2] for member in members}
        layers = {member[3] for member in members}
        if len(edges) != 1 or len(layers) != 1:
            sys.exit(f"{group} spans edges {sorted(edges)} or layers {sorted(layers)}")
        members.sort()
        if group.endswith("[*]"):
            width = members[-1][0] + 1
            if [member[0] for member in members] != list(range(width)):
                sys.exit(f"{group} has gaps in its bits")
            group = f"{group[:-3]}[{width - 1}:0]" if width > 1 else f"{group[:-3]}[0]"
        positions = [member[4] for member in members]
        first, last = positions[0], positions[-1]
        steps = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
        if not steps:
            pitch = ""
        elif len(steps) == 1:
            pitch = f"{steps[0]:.3f}"
        else:
            pitch = f"{steps[0]:.3f} to {steps[-1]:.3f}"
        rows.append((edges.pop(), first, group, layers.pop(), len(members), first, last, pitch))
    order = {"West": 0, "East": 1, "South": 2, "North": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    return [(row[2], row[0], row[3], row[4], row[5], row[6], row[7]) for row in rows]


def supply_rows(pins):
    rows = []
    for net in ("VDD", "VSS"):
        if net not in pins:
            sys.exit(f"no supply pin {net}")
        shapes = pins[net]["shapes"]
        layers = {shape[0] for shape in shapes}
        if len(layers) != 1:
            sys.exit(f"{net} has shapes on {sorted(layers)}")
        centres = sorted((box[0] + box[2]) / 2 for _, box in shapes)
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        widths = sorted({round(box[2] - box[0], 3) for _, box in shapes})
        if len(steps) != 1 or len(widths) != 1:
            sys.exit(f"{net} straps are not evenly spaced or not of one width")
        rows.append((net, len(shapes), layers.pop(), widths[0], centres[0], centres[-1], steps[0]))
    return rows


# =============================================================================
# Tables
# =============================================================================

def signal_table(rows):
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 30 10 10 10 14 14 12",
        "",
        "   * - Pins",
        "     - Edge",
        "     - Layer",
        "     - Count",
        "     - First (um)",
        "     - Last (um)",
        "     - Pitch (um)",
    ]
    for group, edge, layer, count, first, last, pitch in rows:
        lines += [
            f"   * - ``{group}``",
            f"     - {edge}",
            f"     - {layer}",
            f"     - {count}",
            f"     - {first:.3f}",
            f"     - {last:.3f}",
            f"     - {pitch}".rstrip(),
        ]
    return "\n".join(lines) + "\n"


def supply_table(rows):
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 16 12 12 14 16 16 14",
        "",
        "   * - Net",
        "     - Straps",
        "     - Layer",
        "     - Width (um)",
        "     - First x (um)",
        "     - Last x (um)",
        "     - Pitch (um)",
    ]
    for net, count, layer, width, first, last, pitch in rows:
        lines += [
            f"   * - ``{net}``",
            f"     - {count}",
            f"     - {layer}",
            f"     - {width:.3f}",
            f"     - {first:.3f}",
            f"     - {last:.3f}",
            f"     - {pitch:.3f}",
        ]
    return "\n".join(lines) + "\n"


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--notes", help="fail unless both tables stand in this document as written")
    arguments = parser.parse_args()

    size, pins = read_lef(arguments.lef)
    tables = [signal_table(signal_rows(size, pins)), supply_table(supply_rows(pins))]

    if not arguments.notes:
        print("\n\n".join(tables), end="")
        return 0

    with open(arguments.notes) as file:
        notes = file.read()
    failed = False
    for name, table in zip(("signal pin", "supply strap"), tables):
        if table not in notes:
            print(f"{arguments.notes}: the {name} table differs from {arguments.lef}; "
                  f"write it again with python3 flow/pin_table.py --lef {arguments.lef}")
            failed = True
    if failed:
        print("pin-check: FAIL")
        return 1
    print(f"pin-check: PASS, {len(pins)} pins of {arguments.lef} as in {arguments.notes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
