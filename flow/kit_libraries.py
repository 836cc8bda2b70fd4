#!/usr/bin/env python3
# =============================================================================
# kit_libraries.py : one corner's Liberty files and the cells' abstracts
# =============================================================================

# The timing sessions that read the routed netlist take these: the view check
# and the stand-alone constraints of each mode and corner. Run alone, it
# writes the corner's mended copies into a folder and prints every Liberty
# file of the corner, one to a line.

import argparse
import re
import sys
from pathlib import Path


class LibraryError(Exception):
    pass


def kit_libraries(platform, kit, folder):
    """The corner's Liberty files, with the sequential ones mended in a run-time copy."""
    library = Path(platform) / "lib" / "NLDM"
    names = []
    for vt in ("RVT", "LVT", "SLVT"):
        names += [f"asap7sc7p5t_AO_{vt}_{kit}_nldm_211120.lib.gz", f"asap7sc7p5t_INVBUF_{vt}_{kit}_nldm_220122.lib.gz",
                  f"asap7sc7p5t_OA_{vt}_{kit}_nldm_211120.lib.gz", f"asap7sc7p5t_SIMPLE_{vt}_{kit}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SEQ_{vt}_{kit}_nldm_220123.lib"]
    names.append("fakeregfile_128x64.lib")

    # A clock gate held open by case analysis passes no rising edge in
    # OpenSTA, because the condition of its falling-only arc disables the
    # default arc. The copies drop that condition, so that the registers
    # behind the clock controllers keep their clock.
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for name in names:
        path = library / name
        if not path.exists():
            raise LibraryError(f"missing kit library {path}")
        if "_SEQ_" not in name:
            paths.append(path)
            continue
        text = path.read_text()
        text, count = re.subn(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
        if count == 0:
            raise LibraryError(f"{path}: no clock gate arc to mend")
        copy = folder / name
        copy.write_text(text)
        paths.append(copy)
    return paths


def abstracts(platform):
    folder = Path(platform) / "lef"
    paths = [folder / name for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                                        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                                        "fakeregfile_128x64.lef")]
    for path in paths:
        if not path.exists():
            raise LibraryError(f"missing kit abstract {path}")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--corner", required=True, choices=["ss", "ff"])
    parser.add_argument("--folder", required=True, help="folder for the mended copies")
    args = parser.parse_args()
    try:
        for path in kit_libraries(args.platform, args.corner.upper(), Path(args.folder)):
            print(path)
    except (LibraryError, OSError) as error:
        print(f"kit_libraries: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
