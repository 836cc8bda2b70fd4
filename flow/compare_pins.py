#!/usr/bin/env python3
# =============================================================================
# compare_pins.py : pins of two abstracts, shape by shape
# =============================================================================

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import read_lef  # noqa: E402


def shapes(pin):
    return sorted((layer, tuple(round(value, 4) for value in box)) for layer, box in pin["shapes"])


def describe(found):
    return ", ".join(f"{layer} ({' '.join(f'{value:g}' for value in box)})" for layer, box in found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="abstract whose pins must stay")
    parser.add_argument("--candidate", required=True, help="abstract to check")
    arguments = parser.parse_args()

    reference_size, reference = read_lef(arguments.reference)
    candidate_size, candidate = read_lef(arguments.candidate)
    print(f"pins: {len(reference)} in {arguments.reference}, {len(candidate)} in {arguments.candidate}")

    faults = []
    if reference_size != candidate_size:
        faults.append(f"FAIL size {reference_size[0]:g} x {reference_size[1]:g} became "
                      f"{candidate_size[0]:g} x {candidate_size[1]:g}")
    for name in sorted(set(reference) - set(candidate)):
        faults.append(f"FAIL pin {name}: missing")
    for name in sorted(set(candidate) - set(reference)):
        faults.append(f"FAIL pin {name}: added")
    for name in sorted(set(reference) & set(candidate)):
        before, after = reference[name], candidate[name]
        if before["direction"] != after["direction"]:
            faults.append(f"FAIL pin {name}: direction {before['direction']} became {after['direction']}")
        if shapes(before) != shapes(after):
            faults.append(f"FAIL pin {name}: {describe(shapes(before))} became {describe(shapes(after))}")

    for fault in faults:
        print(fault)
    if faults:
        sys.exit(f"compare_pins: FAIL, {len(faults)} differences")
    print(f"compare_pins: PASS, {len(reference)} pins equal")


if __name__ == "__main__":
    main()
