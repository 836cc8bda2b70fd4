#!/usr/bin/env python3
# =============================================================================
# check_vt.py : SLVT share and starting utilization
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 25.0
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 0.5
AGREEMENT_PCT = 0.05
CORE_AGREEMENT_UM = 0.01

# Threshold flavour by the kit's name suffix
FLAVOURS = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT"}

# Placed instances are the standard cells without taps and fill
LEFT_OUT = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

OUTLINE_KEYS = ("cell_area_um2", "macro_area_um2", "core_width_um", "core_height_um", "utilization_pct")


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_lef(paths):
    classes = {}
    sizes = {}
    for path in paths:
        if not path.is_file():
            raise Unreadable(f"missing LEF {path}")
        name = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and words[0] == "CLASS":
                classes[name] = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not classes:
        raise Unreadable("no cell classes in the LEF files")
    return classes, sizes


def read_text(path):
    if not path.is_file():
        raise Unreadable(f"missing file {path}")
    return path.read_text()


def read_components(path):
    text = read_text(path)
    found = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not found:
        raise Unreadable(f"{path}: no COMPONENTS section")
    statements = [s.strip() for s in found.group(2).split(";") if s.strip()]
    if len(statements) != int(found.group(1)):
        raise Unreadable(f"{path}: COMPONENTS holds {len(statements)} of {found.group(1)} entries")
    masters = []
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}: unparsed component '{statement[:80]}'")
        masters.append(words[2])
    return masters


def read_core(path, sizes):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS")
    scale = float(units.group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise Unreadable(f"{path}: no ROW statements")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sizes:
            raise Unreadable(f"{path}: no LEF size for site {site}")
        width, height = sizes[site]
        x0, y0 = int(x) / scale, int(y) / scale
        boxes.append((x0, y0, x0 + int(count_x) * width, y0 + int(count_y) * height))
    return (max(b[2] for b in boxes) - min(b[0] for b in boxes),
            max(b[3] for b in boxes) - min(b[1] for b in boxes))


def read_outline(path):
    values = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) != 2:
            raise Unreadable(f"{path}: unparsed line '{line}'")
        try:
            values[words[0]] = float(words[1])
        except ValueError:
            raise Unreadable(f"{path}: unparsed value in '{line}'") from None
    missing = [key for key in OUTLINE_KEYS if key not in values]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    return values


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def slvt_share(masters, classes):
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    left_out = {"macro": 0, "tap or fill": 0}
    for master in masters:
        if master not in classes:
            raise Unreadable(f"no LEF class for {master}")
        kind = classes[master]
        if kind.startswith("BLOCK"):
            left_out["macro"] += 1
            continue
        if any(kind.startswith(name) for name in LEFT_OUT):
            left_out["tap or fill"] += 1
            continue
        flavour = [name for suffix, name in FLAVOURS.items() if master.endswith(suffix)]
        if len(flavour) != 1:
            raise Unreadable(f"no threshold flavour for {master}")
        counts[flavour[0]] += 1
    total = sum(counts.values())
    if total == 0:
        raise Unreadable("no standard cells in the layout")
    return counts, left_out, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--layout", type=Path, required=True)
    parser.add_argument("--outline", type=Path, required=True)
    parser.add_argument("--floorplan", type=Path, required=True)
    args = parser.parse_args()

    results = []
    try:
        classes, sizes = read_lef(args.lef)

        counts, left_out, total = slvt_share(read_components(args.layout), classes)
        share = 100.0 * counts["SLVT"] / total
        results.append(("slvt share", share <= SLVT_LIMIT_PCT,
                        f"{counts['SLVT']} of {total} instances, {share:.2f}% against {SLVT_LIMIT_PCT}% "
                        f"(RVT {counts['RVT']}, LVT {counts['LVT']}; left out {left_out['tap or fill']} taps and fill, "
                        f"{left_out['macro']} macros) in {args.layout}"))

        outline = read_outline(args.outline)
        width, height = read_core(args.floorplan, sizes)
        core = outline["core_width_um"] * outline["core_height_um"]
        start = 100.0 * (outline["cell_area_um2"] + outline["macro_area_um2"]) / core
        results.append(("core size", abs(width - outline["core_width_um"]) <= CORE_AGREEMENT_UM
                        and abs(height - outline["core_height_um"]) <= CORE_AGREEMENT_UM,
                        f"{width:.3f} x {height:.3f} um in {args.floorplan}, "
                        f"{outline['core_width_um']:.3f} x {outline['core_height_um']:.3f} um in {args.outline}"))
        results.append(("utilization record", abs(start - outline["utilization_pct"]) <= AGREEMENT_PCT,
                        f"{outline['utilization_pct']:.2f}% recorded, {start:.2f}% from the recorded areas"))
        results.append(("starting utilization", abs(start - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                        f"{start:.2f}% against {UTILIZATION_PCT}% within {UTILIZATION_TOLERANCE_PCT} points"))
    except Unreadable as problem:
        results.append(("unreadable", False, str(problem)))

    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    failed = sum(1 for _, ok, _ in results if not ok)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
