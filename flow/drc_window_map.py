#!/usr/bin/env python3
# =============================================================================
# drc_window_map.py : signal wire per DRC window beside the draws
# =============================================================================
"""Table of every DRC window of the die: its signal wire length and cell count
in a routed DEF, and the labelled DRC draws whose clips fall on it.

  drc_window_map.py --def FINAL.def [--lef MACRO.lef ...] \\
      --draw LABEL=RUN_FOLDER [--draw LABEL=RUN_FOLDER ...]

Wire length counts the routed segments of the NETS section only, so the
power grid of SPECIALNETS is left out. Cells are counted at their origin.
The macros of the LEF files given are shown as a share of the window area
instead. Windows and clips follow drc_windows.py. It stops with an error on a
DEF without routed nets, a draw folder without clips, or a clip whose window
is off the die.
"""

import argparse
import collections
import math
import pathlib
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from drc_windows import WINDOW_UM, window_of  # noqa: E402

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
RECT = re.compile(r"RECT\s*\([^)]*\)")
ROUTE_WORDS = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW")
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


def fail(message):
    sys.exit(f"drc_window_map.py: {message}")


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    if paths and not sizes:
        fail(f"no MACRO SIZE in {' '.join(paths)}")
    return sizes


# DEF reader
def route_points(line):
    body = RECT.sub(" ", line)
    points = []
    last = None
    for x, y in POINT.findall(body):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        last = (x, y)
        points.append(last)
    return points


def read_def(path):
    units = None
    die = None
    cells = []
    segments = []
    skipped_nets = collections.Counter()
    net_count = 0
    section = None
    net_use = None
    net_segments = []

    def close_net():
        if net_use in ("POWER", "GROUND"):
            skipped_nets[net_use] += 1
        else:
            segments.extend(net_segments)

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = tuple(numbers[:4])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "NETS" and net_count:
                    close_net()
                section = None
            elif section == "COMPONENTS":
                if words[0] == "-":
                    cells.append([words[2], None, "N"])
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match and cells:
                    cells[-1][1] = (int(match.group(1)), int(match.group(2)))
                    cells[-1][2] = match.group(3)
            elif section == "NETS":
                if words[0] == "-":
                    if net_count:
                        close_net()
                    net_count += 1
                    net_use = None
                    net_segments = []
                if "+ USE" in line:
                    net_use = line.split("+ USE", 1)[1].split()[0]
                stripped = line.strip()
                if not stripped.startswith(ROUTE_WORDS):
                    continue
                layer = stripped.split()[2 if stripped.startswith("+") else 1]
                points = route_points(stripped)
                for start, end in zip(points, points[1:]):
                    if start[0] != end[0] and start[1] != end[1]:
                        fail(f"{path}:{number}: segment {start} {end} is not horizontal or vertical")
                    net_segments.append((layer, start, end))

    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    if not net_count:
        fail(f"no NETS section in {path}")
    if not segments:
        fail(f"no routed signal wire in the NETS section of {path}")
    return units, die, cells, segments, net_count, skipped_nets


# Clipping
def split_span(low, high, pitch, count):
    first = min(count - 1, int(low // pitch))
    last = min(count - 1, int(high // pitch))
    for index in range(first, last + 1):
        edge_low = index * pitch if index > first else low
        edge_high = (index + 1) * pitch if index < last else high
        if edge_high > edge_low:
            yield index, edge_high - edge_low


def wire_per_window(segments, pitch, columns, rows):
    wire = collections.defaultdict(lambda: collections.defaultdict(float))
    for layer, (x0, y0), (x1, y1) in segments:
        if y0 == y1:
            row = min(rows - 1, int(y0 // pitch[1]))
            for column, length in split_span(min(x0, x1), max(x0, x1), pitch[0], columns):
                wire[(column, row)][layer] += length
        else:
            column = min(columns - 1, int(x0 // pitch[0]))
            for row, length in split_span(min(y0, y1), max(y0, y1), pitch[1], rows):
                wire[(column, row)][layer] += length
    return wire


def cells_per_window(cells, sizes, units, pitch, columns, rows):
    count = collections.Counter()
    macro_cover = collections.defaultdict(float)
    for master, place, orient in cells:
        if place is None or master.startswith(PHYSICAL_ONLY):
            continue
        if master not in sizes:
            window = (min(columns - 1, int(place[0] // pitch[0])),
                      min(rows - 1, int(place[1] // pitch[1])))
            count[window] += 1
            continue
        width, height = (units * value for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        for column, x_overlap in split_span(place[0], place[0] + width, pitch[0], columns):
            for row, y_overlap in split_span(place[1], place[1] + height, pitch[1], rows):
                macro_cover[(column, row)] += x_overlap * y_overlap / (pitch[0] * pitch[1])
    return count, macro_cover


# Draws
def read_draws(texts, pitch, columns, rows):
    draws = {}
    for text in texts:
        label, _, folder = text.partition("=")
        if not label or not folder:
            fail(f"--draw {text}: expected LABEL=FOLDER")
        if label in draws:
            fail(f"--draw {text}: label {label} given twice")
        clip_folder = pathlib.Path(folder)
        if not list(clip_folder.glob("window*.gds")) and (clip_folder / "drc").is_dir():
            clip_folder = clip_folder / "drc"
        clips = sorted(clip_folder.glob("window*.gds"))
        if not clips:
            fail(f"no window clips in {folder}")
        windows = {}
        for clip in clips:
            window = window_of(clip, pitch)
            if not (0 <= window[0] < columns and 0 <= window[1] < rows):
                fail(f"{clip} lies in window {window[0]},{window[1]}, off the {columns} x {rows} windows of the die")
            windows.setdefault(window, []).append(clip.name)
        draws[label] = (clip_folder, len(clips), set(windows))
    return draws


def rank_percent(value, population):
    below = sum(1 for other in population if other < value)
    equal = sum(1 for other in population if other == value)
    return 100.0 * (below + 0.5 * equal) / len(population)


def quantiles(values):
    ordered = sorted(values)
    picks = []
    for share in (0.0, 0.1, 0.25, 0.5, 0.75, 0.9, 1.0):
        position = share * (len(ordered) - 1)
        low = ordered[int(math.floor(position))]
        high = ordered[int(math.ceil(position))]
        picks.append(low + (high - low) * (position - math.floor(position)))
    return picks


def layer_key(name):
    digits = re.sub(r"\D", "", name)
    return (re.sub(r"\d", "", name), int(digits) if digits else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True, metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the block macros")
    parser.add_argument("--draw", action="append", required=True, help="LABEL=RUN_FOLDER")
    arguments = parser.parse_args()
    started = time.monotonic()

    sizes = read_macro_sizes(arguments.lef)
    units, die, cells, segments, net_count, skipped_nets = read_def(arguments.def_path)
    if die[0] != 0 or die[1] != 0:
        fail(f"DIEAREA of {arguments.def_path} does not start at 0 0")
    columns = math.ceil(die[2] / units / WINDOW_UM)
    rows = math.ceil(die[3] / units / WINDOW_UM)
    pitch = (die[2] / columns, die[3] / rows)
    pitch_um = (pitch[0] / units, pitch[1] / units)

    wire = wire_per_window(segments, pitch, columns, rows)
    cell_count, macro_cover = cells_per_window(cells, sizes, units, pitch, columns, rows)
    draws = read_draws(arguments.draw, pitch_um, columns, rows)

    layers = sorted({layer for window in wire.values() for layer in window}, key=layer_key)
    total = {window: sum(wire[window].values()) / units
             for window in ((c, r) for c in range(columns) for r in range(rows))}
    taken = {window: [label for label, (_, _, windows) in draws.items() if window in windows]
             for window in total}
    sets = {window: len({frozenset(draws[label][2]) for label in taken[window]}) for window in total}
    drawn = [window for window in total if taken[window]]
    never = [window for window in total if not taken[window]]

    # Inputs
    print(f"DEF {arguments.def_path}")
    print(f"die {die[2] / units:.3f} x {die[3] / units:.3f} um, {columns} x {rows} windows "
          f"of {pitch_um[0]:.3f} x {pitch_um[1]:.3f} um, column and row from the south-west corner")
    skipped = ", ".join(f"{count} {use}" for use, count in sorted(skipped_nets.items())) or "none"
    print(f"wire: routed segments of the {net_count} nets of NETS, clipped to each window "
          f"(SPECIALNETS not read; NETS with USE POWER or GROUND left out: {skipped})")
    print(f"total wire {sum(total.values()):.1f} um in {len(segments)} segments")
    print("cells: placed instances by origin, without fill, decap and tap cells"
          + (", block macros as share of window area" if sizes else ""))
    print("draws: labels whose clips fall on the window, sets: distinct window sets among those labels")
    print()
    width = max(len("draw"), *(len(label) for label in draws))
    first_label = {}
    print(f"{'draw':<{width}} {'clips':>5} {'windows':>7}  {'same windows as':<{width}}  folder")
    for label, (folder, clip_count, windows) in draws.items():
        same = first_label.setdefault(frozenset(windows), label)
        same = "-" if same == label else same
        print(f"{label:<{width}} {clip_count:>5} {len(windows):>7}  {same:<{width}}  {folder}")
    print()

    # Window table
    macro_heading = f" {'macro%':>6}" if sizes else ""
    print(f"{'col':>3} {'row':>3} {'wire_um':>9} "
          + " ".join(f"{layer:>8}" for layer in layers)
          + f" {'cells':>5}{macro_heading} {'draws':>5} {'sets':>4}  labels")
    for column in range(columns):
        for row in range(rows):
            window = (column, row)
            macro = f" {100 * macro_cover[window]:>6.1f}" if sizes else ""
            print(f"{column:>3} {row:>3} {total[window]:>9.1f} "
                  + " ".join(f"{wire[window][layer] / units:>8.1f}" for layer in layers)
                  + f" {cell_count[window]:>5}{macro} {len(taken[window]):>5} {sets[window]:>4}  "
                  + (",".join(taken[window]) or "-"))
    print()

    # Never drawn against drawn
    distinct = len({frozenset(windows) for _, _, windows in draws.values()})
    print(f"drawn {len(drawn)} of {columns * rows} windows by {len(draws)} labelled draws "
          f"with {distinct} distinct window sets, never drawn {len(never)}")
    histogram = collections.Counter(sets.values())
    print("windows by the number of distinct window sets that hold them: "
          + " ".join(f"{count}:{histogram[count]}" for count in sorted(histogram)))
    if not never or not drawn:
        return
    print("rank: share of the drawn windows with less (ties count half) of the quantity, in %")
    print(f"{'col':>3} {'row':>3} {'wire_um':>9} {'rank':>5} {'cells':>5} {'rank':>5}"
          + (f" {'macro%':>6}" if sizes else ""))
    drawn_wire = [total[window] for window in drawn]
    drawn_cells = [cell_count[window] for window in drawn]
    for window in sorted(never):
        macro = f" {100 * macro_cover[window]:>6.1f}" if sizes else ""
        print(f"{window[0]:>3} {window[1]:>3} {total[window]:>9.1f} "
              f"{rank_percent(total[window], drawn_wire):>5.1f} {cell_count[window]:>5} "
              f"{rank_percent(cell_count[window], drawn_cells):>5.1f}{macro}")
    print()
    print(f"{'quantity':<22} {'min':>8} {'p10':>8} {'p25':>8} {'median':>8} {'p75':>8} {'p90':>8} {'max':>8}")
    rows_of_summary = [("wire_um, drawn", drawn_wire),
                       ("wire_um, never drawn", [total[window] for window in never]),
                       ("cells, drawn", drawn_cells),
                       ("cells, never drawn", [cell_count[window] for window in never])]
    if sizes:
        rows_of_summary += [("macro%, drawn", [100 * macro_cover[window] for window in drawn]),
                            ("macro%, never drawn", [100 * macro_cover[window] for window in never])]
    for name, values in rows_of_summary:
        print(f"{name:<22} " + " ".join(f"{value:>8.1f}" for value in quantiles(values)))
    print(f"time {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
