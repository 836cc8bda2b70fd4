#!/usr/bin/env python3
# =============================================================================
# eco2_names.py : register names of a new netlist paired with the layout's
# =============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*\w+\s+\\(\S+\$_\w+_)\s+\(", re.M)


def registers(text):
    return set(INSTANCE.findall(text))


def base_of(name):
    return name.rsplit("$", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--netlist", required=True, help="netlist of the changed RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    with open(arguments.start) as handle:
        start = registers(handle.read())
    with open(arguments.netlist) as handle:
        text = handle.read()
    new = registers(text)
    if not start or not new:
        sys.exit("eco2_names: no registers found in one of the netlists")

    # Synthesis names a register after the kind of flop it inferred, which
    # includes the polarity of its reset. Only that suffix may differ, and
    # only where both names are unique on each side.
    start_by_base = {}
    for name in start:
        start_by_base.setdefault(base_of(name), []).append(name)
    new_by_base = {}
    for name in new:
        new_by_base.setdefault(base_of(name), []).append(name)

    pairs = []
    for name in sorted(new - start):
        base = base_of(name)
        olds = [old for old in start_by_base.get(base, []) if old not in new]
        if not olds:
            continue
        if len(olds) > 1 or len(new_by_base[base]) > 1:
            sys.exit(f"eco2_names: {base} has more than one register on one side")
        pairs.append((name, olds[0]))

    for name, old in pairs:
        pattern = re.compile(r"\\" + re.escape(name) + r"(?=\s)")
        text, count = pattern.subn(lambda _: "\\" + old, text)
        if count != 1:
            sys.exit(f"eco2_names: {name} occurs {count} times in {arguments.netlist}")

    with open(arguments.out, "w") as handle:
        handle.write(text)
    with open(arguments.report, "w") as handle:
        handle.write(f"{'start registers':<20} {len(start)}\n")
        handle.write(f"{'new registers':<20} {len(new)}\n")
        handle.write(f"{'paired by base':<20} {len(pairs)}\n\n")
        for name, old in pairs:
            handle.write(f"paired  {name} as {old}\n")


if __name__ == "__main__":
    main()
