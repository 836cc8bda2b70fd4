#!/usr/bin/env python3
# =============================================================================
# eco1_figures.py : cell and net changes between two routed DEFs
# =============================================================================

import argparse
import hashlib
import re
import sys

FILL = re.compile(r"(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")


def read_def(path):
    components = {}
    nets       = {}
    section    = None
    entry      = []
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            entry.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text  = " ".join(entry)
            entry = []
            name  = text.split()[1].replace("\\", "")
            if section == "COMPONENTS":
                fields = text.split()
                place  = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                components[name] = (fields[2], place.groups()[1:] if place else None)
            else:
                nets[name] = hashlib.sha256(text.encode()).hexdigest()
    if not components or not nets:
        sys.exit(f"eco1_figures: {path} has no components or no nets")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.start, "rb") as handle:
        start_hash = hashlib.sha256(handle.read()).hexdigest()
    start_cells, start_nets = read_def(arguments.start)
    final_cells, final_nets = read_def(arguments.final)

    def logic(cells):
        return {name for name, (master, _) in cells.items() if not FILL.match(master)}

    start_logic = logic(start_cells)
    final_logic = logic(final_cells)
    added   = sorted(final_logic - start_logic)
    removed = sorted(start_logic - final_logic)
    kept    = start_logic & final_logic
    resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
    moved   = sorted(name for name in kept if start_cells[name][1] != final_cells[name][1])
    fill_changed = sum(1 for name in set(start_cells) ^ set(final_cells)
                       if FILL.match((start_cells.get(name) or final_cells[name])[0]))

    rerouted = sorted(name for name in final_nets if start_nets.get(name) != final_nets[name])
    gone     = sorted(set(start_nets) - set(final_nets))

    with open(arguments.out, "w") as handle:
        handle.write(f"{'start_def':<20} {arguments.start}\n")
        handle.write(f"{'start_def_sha256':<20} {start_hash}\n")
        handle.write(f"{'final_def':<20} {arguments.final}\n")
        handle.write(f"{'cells_added':<20} {len(added)}\n")
        handle.write(f"{'cells_removed':<20} {len(removed)}\n")
        handle.write(f"{'cells_resized':<20} {len(resized)}\n")
        handle.write(f"{'cells_moved':<20} {len(moved)}\n")
        handle.write(f"{'fill_changed':<20} {fill_changed}\n")
        handle.write(f"{'nets_rerouted':<20} {len(rerouted)}\n")
        handle.write(f"{'nets_removed':<20} {len(gone)}\n\n")
        for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
            for name in names:
                master = (final_cells.get(name) or start_cells[name])[0]
                handle.write(f"{title:<8} {name} {master}\n")


if __name__ == "__main__":
    main()
