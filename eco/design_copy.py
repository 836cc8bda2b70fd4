#!/usr/bin/env python3
# =============================================================================
# design_copy.py : design description of a patched source copy
# =============================================================================

import argparse
import filecmp
import json
import os
import re
import sys

TEST = re.compile(r"\+test=(\S+)")


def relocate(path, copy, trees):
    if path.split("/")[0] not in trees:
        if not os.path.exists(path):
            sys.exit(f"design_copy: {path} is named but missing")
        return path
    copied = f"{copy}/{path}"
    if not os.path.exists(copied):
        sys.exit(f"design_copy: {path} is named but missing from {copy}")
    return copied


# The bench reads tests/cases/NAME.hex from the project root unless +case
# names another file, so a case that the patch changed or added is named
def case_argument(plusargs, copy):
    match = TEST.search(plusargs)
    if not match or "+case=" in plusargs:
        return plusargs
    case = f"tests/cases/{match.group(1)}.hex"
    copied = f"{copy}/{case}"
    if not os.path.exists(copied):
        if os.path.exists(case):
            sys.exit(f"design_copy: {case} was removed from {copy}, but the bench would still read it")
        return plusargs
    if os.path.exists(case) and filecmp.cmp(case, copied, shallow=False):
        return plusargs
    return f"{plusargs} +case={copied}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project root")
    parser.add_argument("--trees", nargs="+", required=True, help="top folders held in the copy")
    arguments = parser.parse_args()

    path = f"{arguments.copy}/design.json"
    design = json.load(open(path))
    copy = arguments.copy
    trees = set(arguments.trees)

    # Top level
    for key in ("files", "inc", "verilog"):
        if design.get(key) is not None:
            design[key] = [relocate(item, copy, trees) for item in design[key]]
    for key in ("spec", "model"):
        if design.get(key) is not None:
            design[key] = relocate(design[key], copy, trees)

    # Bench
    bench = design.get("bench")
    if bench is not None:
        for key in ("files", "inc", "data"):
            if bench.get(key) is not None:
                bench[key] = [relocate(item, copy, trees) for item in bench[key]]
        bench["plusargs"] = [case_argument(item, copy) for item in bench.get("plusargs") or []]

    # Flow
    flow = design.get("flow")
    if flow is not None:
        if flow.get("config") is not None:
            flow["config"] = relocate(flow["config"], copy, trees)
        if flow.get("sdc") is not None:
            flow["sdc"] = [relocate(item, copy, trees) for item in flow["sdc"]]

    with open(path + ".tmp", "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    os.replace(path + ".tmp", path)
    print(f"{path}: {len(design['files'])} RTL files from {copy}")


if __name__ == "__main__":
    main()
