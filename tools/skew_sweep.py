#!/usr/bin/env python3
# =============================================================================
# skew_sweep.py : skew rows of the specification swept in poppy
# =============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

PERIOD = 256
LANES = 8
CLUSTER_GAP = 128

# -----------------------------------------------------------------------------
# Rows of the specification, section 11.1, by the spread that the skew check
# compares (first word, last word, outcome)
# -----------------------------------------------------------------------------

ROWS = [
    (0,   100, "read"),
    (101, 117, "restart"),
    (118, 122, "overflow at some arms"),
    (123, 127, "overflow at every arm"),
    (128, 128, "never"),
]

RUN_OF_ROW = {
    "read":                  "skew_limit",
    "restart":               "skew_check",
    "overflow at some arms": "skew_overflow",
    "overflow at every arm": "skew_overflow",
    "never":                 "skew_gap",
}

# Cases beyond the rows of the arm at the earliest lane: the widest gap of the
# gap case is the spread less 77, and the split case has two groups
EXTRA_POINTS = ["skew_gap:150", "skew_gap:180", "skew_gap:205", "skew_gap:206", "skew_gap:210",
                "skew_gap:211", "skew_gap:215", "skew_gap:216", "skew_gap:232", "skew_gap:233",
                "skew_gap:240", "skew_split:129", "skew_split:134", "skew_split:135",
                "skew_split:138", "skew_split:139", "skew_split:155", "skew_split:156",
                "skew_split:180", "skew_split:200"]


def row_of(spread):
    for first, last, outcome in ROWS:
        if first <= spread <= last:
            return outcome
    raise ValueError(f"spread {spread} is in no row")


# -----------------------------------------------------------------------------
# Expected outcome of one point
# -----------------------------------------------------------------------------

def case_skews(case):
    words = []
    with open(f"tests/cases/{case}.hex") as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return [word & 0xFF for word in words[16:16 + LANES]]


def spread_case(skews, spread):
    latest, earliest = max(skews), min(skews)
    return [earliest + spread if skew == latest else skew for skew in skews]


def mask(lanes):
    return sum(1 << lane for lane in lanes)


def expect(case, spread, forced_run):
    skews = spread_case(case_skews(case), spread)
    order = sorted(set(skews))
    wrap = PERIOD - (order[-1] - order[0])

    # Where the arm rises, and the lanes that start on the next marker instance
    widest, gap_end = 0, order[0]
    for before, after in zip(order, order[1:]):
        if after - before > widest:
            widest, gap_end = after - before, after
    if wrap > CLUSTER_GAP:
        arm, start = "earliest", list(skews)
    elif widest > CLUSTER_GAP:
        arm, start = f"after a gap of {widest}", [skew + PERIOD if skew < gap_end else skew for skew in skews]
    else:
        arm, start = "never", None

    if start is None:
        compared = order[-1] - order[0]
        outcome = "never"
    else:
        compared = max(start) - min(start)
        outcome = row_of(compared)
    run = RUN_OF_ROW[outcome]
    if outcome == "read" and arm != "earliest":
        run = "skew_split"

    # A lane may overflow when its own distance to the last start is in an
    # overflow row, and must when that row is the one of every arm
    may, must = [], []
    if start is not None:
        for lane in range(LANES):
            distance = max(start) - start[lane]
            if distance > 127:
                continue
            if row_of(distance).startswith("overflow"):
                may.append(lane)
            if row_of(distance) == "overflow at every arm":
                must.append(lane)

    return {"case": case, "spread": spread, "compared": compared, "arm": arm, "outcome": outcome,
            "run": forced_run or run, "may": mask(may), "must": mask(must)}


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def sources(build):
    with open("design.json") as handle:
        design = json.load(handle)
    return [f"{build}/cells/cells_R.v", f"{build}/cells/cells_SL.v", "macros/fakeregfile_128x64.sv"] \
        + design["files"] + ["tb/lunette_dsk_tb.sv"]


def simulate(point, files, cache, logs, seed):
    tag = f"{point['run']}_{point['case']}_{point['spread']}" + (f"_seed{seed}" if seed else "")
    log = f"{logs}/{tag}.log"
    command = ["poppy", "sim", "-nospecify", "--threads", "1", "--build-threads", "1", "--cache", cache,
               "--top", "lunette_dsk_tb"] + files + [f"+test={point['run']}", f"+case=tests/cases/{point['case']}.hex",
               f"+spread={point['spread']}"]
    if seed:
        command.append(f"+seed={seed}")
    began = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=300).returncode
    return dict(point, seed=seed, log=log, status=status, seconds=time.monotonic() - began)


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------

NOTE = re.compile(r"^NOTE +[0-9.]+ ns: skew (check|overflow): (\d+) restarts in 6 marker periods, overflow ([0-9a-f]{2})$")
SKEW = re.compile(r"^NOTE +[0-9.]+ ns: (\w+): skew (\d+) words, marker period (\d+), earliest lanes [0-9a-f]{2}$")
ERROR = re.compile(r"^ERROR +[0-9.]+ ns: (.*)$")
ENDING = re.compile(r"^BENCH (PASS|FAIL: (\d+) errors in test \w+)$")
TOOL_ERROR = re.compile(r"^ERROR: tb/lunette_dsk_tb\.sv:\d+: lunette_dsk_tb: (\d+) checks failed$")

# The holds of skew_check delay every lane but the latest by one word and
# expect a start. Where the held spread is still in a restart row, no start is
# the row's outcome, so only these may fail there.
HOLD_REFUSED = [re.compile(pattern) for pattern in (
    r"^skew check, lanes held at word \d+: read not started after \d+ ns \(starts 0, wanted 1\)$",
    r"^skew check after the hold: 0 of 100 words checked$",
    r"^skew check after the latest lanes' hold: 0 of 50 words checked$",
    r"^watchdog: test skew_check still running after \d+ ns$")]

# skew_overflow asks for the case's earliest lanes, and lets only lanes 119
# words or more from the latest overflow. The sweep judges the lanes itself.
OVERFLOW_LANES = re.compile(r"^skew overflow: SNAP_OVERFLOW ([0-9a-f]{2}), lanes [0-9a-f]{2} must be set and only [0-9a-f]{2} may be$")


def judge(result):
    faults = []
    note, seen_skew, ending, tool_failures = None, None, None, None
    errors = []
    with open(result["log"], errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if match := NOTE.match(line):
                note = (int(match.group(2)), int(match.group(3), 16))
            elif match := SKEW.match(line):
                seen_skew = (match.group(1), int(match.group(2)), int(match.group(3)))
            elif match := ERROR.match(line):
                errors.append(match.group(1))
            elif match := ENDING.match(line):
                ending = match
            elif match := TOOL_ERROR.match(line):
                tool_failures = int(match.group(1))

    if seen_skew != (result["run"], result["spread"], PERIOD):
        faults.append(f"bench set no skew of {result['spread']} words in {result['run']} ({seen_skew})")
    if ending is None:
        faults.append("no BENCH line")
    passed = ending is not None and ending.group(1) == "PASS"
    if passed != (result["status"] == 0):
        faults.append(f"exit status {result['status']} against {ending.group(0) if ending else 'no ending'}")
    if not passed and tool_failures is None:
        faults.append("no failure count from the simulator")

    restarts, overflow, source = None, None, "bench"
    if note is not None:
        restarts, overflow = note
    elif passed and result["run"] in ("skew_limit", "skew_gap", "skew_split"):
        restarts, overflow, source = 0, 0, "asserted"
    else:
        source = "-"
        faults.append("no restart count")

    tolerated = []
    outcome = result["outcome"]
    held = result["compared"] - 1 if result["arm"] == "earliest" else result["compared"] + 1
    if result["run"] == "skew_check" and outcome == "restart" and row_of(held) != "read":
        tolerated = HOLD_REFUSED
    if result["run"] == "skew_overflow" and outcome.startswith("overflow"):
        tolerated = [OVERFLOW_LANES]
    refused = 0
    for error in errors:
        if any(pattern.match(error) for pattern in tolerated):
            refused += 1
        else:
            faults.append(error)

    if restarts is not None:
        if outcome in ("read", "never"):
            if restarts != 0 or overflow != 0:
                faults.append(f"{restarts} restarts, overflow {overflow:02x} where the row has none")
        else:
            if not 5 <= restarts <= 7:
                faults.append(f"{restarts} restarts in 6 marker periods, the row has one at every arm")
            if overflow & ~result["may"]:
                faults.append(f"overflow {overflow:02x} beyond the lanes {result['may']:02x} that may overflow")
            if overflow & result["must"] != result["must"]:
                faults.append(f"overflow {overflow:02x} without the lanes {result['must']:02x} of every arm")
    if outcome in ("read", "never") and not passed:
        faults.append("the run does not pass")

    return dict(result, restarts=restarts, overflow=overflow, source=source, refused=refused, faults=faults)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def points_of(text):
    points = []
    for item in text.split(","):
        case, _, spreads = item.rpartition(":")
        first, _, last = spreads.partition("-")
        for spread in range(int(first), int(last or first) + 1):
            points.append((case or None, spread))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", default="96-140," + ",".join(EXTRA_POINTS))
    parser.add_argument("--seeds", default="", help="comma-separated bench seeds, the case's own if empty")
    parser.add_argument("--run", default="", help="one run for every point")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build", default="build/gatesim")
    parser.add_argument("--out", default="build/skew_sweep")
    arguments = parser.parse_args()

    if not 1 <= arguments.jobs <= 4:
        sys.exit("skew-sweep: at most 4 jobs")
    cpus = sorted(os.sched_getaffinity(0))[:arguments.jobs]
    os.sched_setaffinity(0, cpus)

    files = sources(arguments.build)
    for name in files:
        if not os.path.isfile(name):
            sys.exit(f"skew-sweep: FAIL, {name} missing")
    if shutil.which("poppy") is None:
        sys.exit("skew-sweep: FAIL, no simulator on PATH")
    shutil.rmtree(arguments.out, ignore_errors=True)
    cache, logs = f"{arguments.out}/cache", f"{arguments.out}/logs"
    os.makedirs(logs)

    points = []
    for case, spread in points_of(arguments.points):
        if case is None:
            case = arguments.run or RUN_OF_ROW[row_of(spread)] if spread <= 128 else "skew_gap"
        points.append(expect(case, spread, arguments.run))
    seeds = [int(seed) for seed in arguments.seeds.split(",") if seed] or [0]
    jobs = [(point, seed) for point in points for seed in seeds]

    # The first run builds the image in the cache, and the others load it
    began = time.monotonic()
    results = [simulate(jobs[0][0], files, cache, logs, jobs[0][1])]
    built = time.monotonic() - began
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results += list(pool.map(lambda job: simulate(job[0], files, cache, logs, job[1]), jobs[1:]))
    images = len([name for name in os.listdir(cache) if name.endswith(".image")])

    print(f"{'case':<14}{'spread':>7}{'seed':>6}{'compared':>10}  {'row':<22}{'run':<15}{'verdict':<8}"
          f"{'restarts':>9}{'overflow':>9}  {'from':<9}{'tolerated':>10}{'s':>6}")
    failed = 0
    for result in map(judge, results):
        verdict = "FAIL" if result["faults"] else "pass"
        failed += bool(result["faults"])
        restarts = "-" if result["restarts"] is None else str(result["restarts"])
        overflow = "-" if result["overflow"] is None else f"{result['overflow']:02x}"
        print(f"{result['case']:<14}{result['spread']:>7}{result['seed'] or '-':>6}{result['compared']:>10}  "
              f"{result['outcome']:<22}{result['run']:<15}{verdict:<8}{restarts:>9}{overflow:>9}  "
              f"{result['source']:<9}{result['refused']:>10}{result['seconds']:>6.1f}")
        for fault in result["faults"][:4]:
            print(f"    {fault} ({result['log']})")

    total = time.monotonic() - began
    print(f"skew-sweep: {len(results)} runs on {len(cpus)} cpus, first run with the build {built:.1f} s, "
          f"all {total:.1f} s, {images} image(s) in the cache")
    if images != 1:
        print("skew-sweep: FAIL, the bench was not built exactly once")
        failed += 1
    print(f"skew-sweep: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
