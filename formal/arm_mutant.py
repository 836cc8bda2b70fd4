#!/usr/bin/env python3
# =============================================================================
# arm_mutant.py : writes a changed copy of the arm
# =============================================================================

import argparse
import pathlib
import sys

# Each change ties stop to 0 in one of its two uses
START_TERM = "map_ready_q & any_flag & gap_open & ~stop;\n"
ARM_CONDITION = "      if (stop) begin\n"

CHANGES = {
    "start_stop": (START_TERM, START_TERM.replace("~stop", "~1'b0")),
    "arm_stop": (ARM_CONDITION, ARM_CONDITION.replace("(stop)", "(1'b0)")),
}

HELP = """changes:
  start_stop  stop stuck at 0 in the start term (the sign-off's mutant 11)
  arm_stop    stop stuck at 0 in the condition that drops the arm and the
              write enables, which must be told apart from the arm
"""

MODULE = "module lunette_dsk_arm\n"
MODULE_MUTANT = "module lunette_dsk_arm_mutant\n"


def replace_once(text, old, new):
    count = text.count(old)
    if count != 1:
        sys.exit(f"arm_mutant.py: expected one match, found {count}:\n{old}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(epilog=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rtl", required=True, help="rtl/lunette_dsk_arm.sv")
    parser.add_argument("--change", required=True, choices=sorted(CHANGES))
    parser.add_argument("--out", required=True, help="file to write")
    args = parser.parse_args()

    text = pathlib.Path(args.rtl).read_text()
    text = replace_once(text, MODULE, MODULE_MUTANT)
    old, new = CHANGES[args.change]
    text = replace_once(text, old, new)

    header = f"// Written by formal/arm_mutant.py --change {args.change} from {args.rtl}\n"
    pathlib.Path(args.out).write_text(header + text)


if __name__ == "__main__":
    main()
