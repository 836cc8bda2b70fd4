#!/usr/bin/env python3
# =============================================================================
# eco1_windows.py : DRC windows that the ECO touched
# =============================================================================
"""List the windows of the die that hold a cell the ECO added or moved, or a
wire of a net whose routing the ECO changed.

The windows are those of the sign-off's DRC sample on this kit (see
drc_windows.py): the die split into as many equal windows as 10 um steps fit
into it, rounded up.

  eco1_windows.py --start START.def --final FINAL.def

It stops with an error on a DEF without components or nets, and on a pair of
DEFs that differ in no cell and no net.
"""

import argparse
import math
import re
import sys

WINDOW_UM = 10.0
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    units = None
    die = None
    cells = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                if words[0] == "-":
                    current = words[1]
                    cells[current] = [words[2], None]
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and current:
                    cells[current][1] = (int(match.group(1)), int(match.group(2)))
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    nets[current] = []
                elif current:
                    nets[current].append(line.strip())
    if units is None or die is None or not cells or not nets:
        sys.exit(f"eco1_windows.py: no units, die, components or nets in {path}")
    return units, die, cells, nets


def net_points(lines):
    points = []
    last = None
    for line in lines:
        if not re.match(r"(\+ ROUTED|NEW|\+ FIXED)", line):
            continue
        last = None
        for x, y in POINT.findall(line):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    arguments = parser.parse_args()

    units, die, start_cells, start_nets = read_def(arguments.start)
    _, _, final_cells, final_nets = read_def(arguments.final)

    columns = math.ceil(die[0] / units / WINDOW_UM)
    rows = math.ceil(die[1] / units / WINDOW_UM)
    pitch = (die[0] / columns, die[1] / rows)

    def window(point):
        return (min(columns - 1, int(point[0] // pitch[0])), min(rows - 1, int(point[1] // pitch[1])))

    touched = {}
    changed_cells = 0
    for name, (master, place) in final_cells.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if name not in start_cells or start_cells[name] != [master, place]:
            changed_cells += 1
            if place is not None:
                touched.setdefault(window(place), set()).add("cell")
    changed_nets = 0
    for name, lines in final_nets.items():
        if start_nets.get(name) == lines:
            continue
        points = net_points(lines)
        if not points:
            continue
        changed_nets += 1
        for point in points:
            touched.setdefault(window(point), set()).add("net")
    if not changed_cells and not changed_nets:
        sys.exit("eco1_windows.py: the two DEFs differ in no cell and no net")

    print(f"die {columns} x {rows} windows of {pitch[0] / units:.3f} x {pitch[1] / units:.3f} um")
    print(f"changed cells {changed_cells}, rerouted nets {changed_nets}, windows {len(touched)}")
    for column, row in sorted(touched):
        print(f"{column},{row} {'+'.join(sorted(touched[(column, row)]))}")


if __name__ == "__main__":
    main()
