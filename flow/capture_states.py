#!/usr/bin/env python3
# =============================================================================
# capture_states.py : FIFO clear phases in each scan capture pattern
# =============================================================================
"""Group the patterns of a scan capture log by the clear's phases.

  capture_states.py CAPTURE_LOG

prints, for each class of pattern (resets high, or the resets held low), the
line and host phase of the clear as loaded before the capture and as found
after it, with the patterns that gave each. It stops with an error on a log
without patterns, a pattern without both states, or a phase it cannot read.
"""

import collections
import re
import sys

PHASES = {"00": "IDLE", "01": "REQUEST", "11": "CLEARED", "10": "RELEASE", "xx": "unknown"}
PATTERN = re.compile(r"pattern +(\d+) +resets (high|low: [a-z ]+?) +line phase")
STATE = re.compile(r"  u_fifo_clear (before|after) capture: +(.*)")


def fail(message):
    sys.exit(f"capture_states.py: {message}")


def phase(state, name):
    value = state.get(name)
    if value is None:
        fail(f"no {name} in a state line")
    return PHASES.get(value, value)


def main():
    if len(sys.argv) != 2:
        fail("usage: capture_states.py CAPTURE_LOG")
    patterns = []
    with open(sys.argv[1]) as handle:
        for line in handle:
            found = PATTERN.match(line)
            if found:
                patterns.append({"number": int(found.group(1)), "class": found.group(2).strip()})
                continue
            found = STATE.match(line)
            if found and patterns:
                patterns[-1][found.group(1)] = dict(item.split("=", 1) for item in found.group(2).split())
    if not patterns:
        fail(f"no pattern in {sys.argv[1]}")

    groups = collections.defaultdict(list)
    for pattern in patterns:
        if "before" not in pattern or "after" not in pattern:
            fail(f"pattern {pattern['number']} lacks a state line")
        kind = "resets high" if pattern["class"] == "high" else "resets low"
        key = (kind, phase(pattern["before"], "line_phase_q"), phase(pattern["before"], "host_phase_q"),
               phase(pattern["after"], "line_phase_q"), phase(pattern["after"], "host_phase_q"))
        groups[key].append(pattern["number"])

    print(f"{'class':<12} {'loaded line':<12} {'loaded host':<12} {'after line':<12} {'after host':<12} patterns")
    for key in sorted(groups):
        print(f"{key[0]:<12} {key[1]:<12} {key[2]:<12} {key[3]:<12} {key[4]:<12} "
              + " ".join(str(number) for number in groups[key]))


if __name__ == "__main__":
    main()
