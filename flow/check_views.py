#!/usr/bin/env python3
# =============================================================================
# check_views.py : Liberty views against flat timing of the block
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from kit_libraries import LibraryError, abstracts, kit_libraries

KINDS = ["setup_rise", "setup_fall", "hold_rise", "hold_fall",
         "output_max_rise", "output_max_fall", "output_min_rise", "output_min_fall"]

# Tolerance of a view figure against flat timing. The pessimistic side is
# wider, because the view's writer takes some multi-input cells' delays as
# larger than OpenSTA does, by up to 18 ps on the ring node's inputs.
OPTIMISM_PS    = 1.0
PESSIMISM_PS   = 20.0
PESSIMISM_PCT  = 3.0

# Slack of a port under the stand-alone SDC against the block's constraints
BUDGET_PS      = 1.0

# Messages of the kit's own Liberty that every session prints
KNOWN_WARNINGS = [re.compile(r"^(Warning 1212:|\[WARNING STA-1212\]) \S+asap7sc7p5t_\w+_nldm_\d+\.lib(\.gz)?"
                             r" line \d+, timing group from output port\.$")]

# OpenSTA finds no common multiple of the clocks' periods (888.9, 1000, 4000
# and 10000 ps) and says so for each pair that a crossing joins. Every crossing
# keeps its set_max_delay bound without clock latency, so the budget sessions
# take the warning as known.
KNOWN_BUDGET_WARNINGS = [re.compile(r"^(Warning 1010:|\[WARNING STA-1010\]) No common period was found between clocks "
                                    r"\w+ and \w+\.$")]


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Session inputs
# -----------------------------------------------------------------------------

def plain_constraints(sdc, output):
    """The constraints without port budgets and drivers, and the derates and load that the view takes."""
    kept = []
    derates = {}
    load = None
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        if line.rstrip().endswith("\\"):
            raise CheckError(f"{sdc}:{number}: continued line")
        if re.match(r"\s*(set_input_delay|set_output_delay|set_driving_cell)\b", line):
            continue
        found = re.match(r"\s*set_timing_derate\s+-(early|late)\s+-cell_delay(\s+-net_delay)?\s+([0-9.]+)\s*$", line)
        if found:
            if found.group(1) in derates:
                raise CheckError(f"{sdc}:{number}: second {found.group(1)} derate")
            derates[found.group(1)] = found.group(3)
        found = re.match(r"\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$", line)
        if found:
            load = found.group(1)
        kept.append(line)
    if set(derates) != {"early", "late"} or load is None:
        raise CheckError(f"{sdc}: no early and late cell derate and output load for the whole block")
    Path(output).write_text("\n".join(kept) + "\n")
    return derates["early"], derates["late"], load


def wrapper(netlist, output):
    """A top with one instance of the block, its ports taken from the routed netlist."""
    text = Path(netlist).read_text()
    module = re.search(r"^module lunette_dsk\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise CheckError(f"{netlist}: no module lunette_dsk")
    names = [name.strip() for name in module.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", module.group(2), re.M)
    declared = [name for _, _, name in declarations]
    if not names or sorted(names) != sorted(declared):
        raise CheckError(f"{netlist}: ports and declarations of lunette_dsk differ")
    lines = [f"module lunette_dsk_view ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append("  lunette_dsk u_block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    Path(output).write_text("\n".join(lines) + "\n")


def run_session(environment, log, threads, program="sta"):
    """One session of check_views.tcl; any message other than the kit's own fails it."""
    command = [program, "-no_splash", "-threads", str(threads), "-exit", "flow/check_views.tcl"]
    if program == "openroad":
        command.insert(1, "-no_init")
    with open(log, "w") as output:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=output, stderr=subprocess.STDOUT).returncode
    known = KNOWN_WARNINGS + (KNOWN_BUDGET_WARNINGS if environment["CHECK_STEP"] == "budgets" else [])
    messages = []
    for line in Path(log).read_text().splitlines():
        if re.match(r"^(Warning|Error)\b|^\[(WARNING|ERROR)", line) and not any(pattern.match(line) for pattern in known):
            messages.append(line)
    if status != 0 or messages:
        raise CheckError(f"{program} ended with {status}, see {log}: " + " | ".join(messages[:3]))


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

def read_report(path, step):
    """{(port, clock, kind): ps} and {clock: period} of a session's report, read strictly."""
    lines = Path(path).read_text().splitlines()
    if not lines or not re.fullmatch(rf"check_views {step} (ss|ff)", lines[0]):
        raise CheckError(f"{path}: no header of a {step} report")
    corner = lines[0].split()[2]
    clocks, arcs = {}, {}
    ended = None
    for number, line in enumerate(lines[1:], 2):
        if ended is not None:
            raise CheckError(f"{path}:{number}: line after the end")
        found = re.fullmatch(r"clock (\w+) (\w+) (-?\d+\.\d+)", line)
        if found:
            clocks[found.group(1)] = found.group(3)
            continue
        found = re.fullmatch(r"arc (\S+) (\w+) (\w+) (-?\d+\.\d+)", line)
        if found and found.group(3) in KINDS:
            key = found.group(1, 2, 3)
            if key in arcs:
                raise CheckError(f"{path}:{number}: second figure of {' '.join(key)}")
            arcs[key] = float(found.group(4))
            continue
        found = re.fullmatch(r"end (\d+)", line)
        if found:
            ended = int(found.group(1))
            continue
        raise CheckError(f"{path}:{number}: unread line '{line}'")
    if ended is None or ended != len(arcs):
        raise CheckError(f"{path}: {len(arcs)} arcs against an end count of {ended}")
    if not clocks or not arcs:
        raise CheckError(f"{path}: no clocks or no arcs")
    return corner, clocks, arcs


def read_slacks(path):
    """{(port, max|min): ps or None} of a budget session's report, read strictly."""
    lines = Path(path).read_text().splitlines()
    if not lines or not re.fullmatch(r"check_views budgets (ss|ff)", lines[0]):
        raise CheckError(f"{path}: no header of a budgets report")
    slacks = {}
    ended = None
    for number, line in enumerate(lines[1:], 2):
        found = re.fullmatch(r"slack (\S+) (max|min) (-?\d+\.\d+|none)", line)
        if found and ended is None and found.group(1, 2) not in slacks:
            slacks[found.group(1, 2)] = None if found.group(3) == "none" else float(found.group(3))
            continue
        found = re.fullmatch(r"end (\d+)", line)
        if found and ended is None:
            ended = int(found.group(1))
            continue
        raise CheckError(f"{path}:{number}: unread line '{line}'")
    if ended is None or ended != len(slacks) or not any(value is not None for value in slacks.values()):
        raise CheckError(f"{path}: {len(slacks)} slacks against an end count of {ended}, or none timed")
    return lines[0].split()[2], slacks


def compare_budgets(reference_path, candidate_path):
    """The stand-alone SDC must time every port as the block's own constraints do."""
    reference_corner, reference = read_slacks(reference_path)
    candidate_corner, candidate = read_slacks(candidate_path)
    failures = []
    if reference_corner != candidate_corner:
        failures.append(f"corner {candidate_corner} against {reference_corner}")
    worst = {}
    for key in sorted(set(reference) | set(candidate)):
        if key not in reference or key not in candidate:
            failures.append(f"{' '.join(key)} in one report only")
            continue
        if (reference[key] is None) != (candidate[key] is None):
            failures.append(f"{' '.join(key)}: timed in one file only")
            continue
        if reference[key] is None:
            continue
        difference = candidate[key] - reference[key]
        if abs(difference) > BUDGET_PS:
            failures.append(f"{' '.join(key)}: {candidate[key]:.2f} ps against {reference[key]:.2f} ps")
        group = (port_group(key[0]), key[1])
        if group not in worst or abs(difference) > abs(worst[group][3]):
            worst[group] = (key[0], candidate[key], reference[key], difference)
    print(f"{'ports':<16} {'check':<5} {'worst port':<18} {'sdc_ps':>9} {'block_ps':>9} {'diff_ps':>8}")
    for (group, delay), (port, value, block, difference) in sorted(worst.items()):
        print(f"{group:<16} {delay:<5} {port:<18} {value:9.2f} {block:9.2f} {difference:8.2f}")
    timed = sum(value is not None for value in reference.values())
    print(f"{timed} port slacks compared at {reference_corner}, at most {BUDGET_PS} ps apart")
    return failures


def port_group(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def compare(flat_path, view_path, table_path):
    flat_corner, _, flat = read_report(flat_path, "flat")
    view_corner, _, view = read_report(view_path, "view")
    failures = []
    if flat_corner != view_corner:
        failures.append(f"corner {view_corner} of the view against {flat_corner} of the flat timing")

    rows = []
    for key in sorted(set(flat) | set(view)):
        if key not in view:
            failures.append(f"missing arc {' '.join(key)}")
            continue
        if key not in flat:
            failures.append(f"arc {' '.join(key)} that flat timing does not have")
            continue

        # A later clock-to-output, a larger setup or hold time, or an earlier
        # shortest clock-to-output is pessimistic at the top
        difference = view[key] - flat[key]
        pessimism = -difference if key[2].startswith("output_min") else difference
        limit = max(PESSIMISM_PS, PESSIMISM_PCT / 100 * abs(flat[key]))
        rows.append((key, view[key], flat[key], difference, pessimism))
        if pessimism < -OPTIMISM_PS or pessimism > limit:
            failures.append(f"{' '.join(key)}: view {view[key]:.2f} ps, flat {flat[key]:.2f} ps")

    with open(table_path, "w") as table:
        table.write(f"{'port':<18} {'clock':<9} {'arc':<16} {'view_ps':>9} {'flat_ps':>9} {'diff_ps':>8} {'pessimism_ps':>12}\n")
        for (port, clock, kind), value, reference, difference, pessimism in rows:
            table.write(f"{port:<18} {clock:<9} {kind:<16} {value:9.2f} {reference:9.2f} {difference:8.2f} {pessimism:12.2f}\n")

    # Summary: the largest difference of each port group and arc
    worst = {}
    for (port, clock, kind), value, reference, difference, _ in rows:
        group = (port_group(port), clock, kind)
        if group not in worst or abs(difference) > abs(worst[group][3]):
            worst[group] = (port, value, reference, difference)
    print(f"{'ports':<16} {'clock':<9} {'arc':<16} {'worst port':<18} {'view_ps':>9} {'flat_ps':>9} {'diff_ps':>8}")
    for (group, clock, kind), (port, value, reference, difference) in sorted(worst.items()):
        print(f"{group:<16} {clock:<9} {kind:<16} {port:<18} {value:9.2f} {reference:9.2f} {difference:8.2f}")
    print(f"{len(rows)} arcs compared at {flat_corner}, at most {OPTIMISM_PS} ps optimistic and {PESSIMISM_PS} ps "
          f"or {PESSIMISM_PCT}% pessimistic, table in {table_path}")
    return failures


# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["flat", "view", "compare", "budgets", "compare-budgets"])
    parser.add_argument("--corner", choices=["ss", "ff"])
    parser.add_argument("--platform")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--sdc")
    parser.add_argument("--liberty")
    parser.add_argument("--flat", help="report of the flat session")
    parser.add_argument("--view", help="report of the view session")
    parser.add_argument("--table")
    parser.add_argument("--reference", help="budgets report under the block's own constraints")
    parser.add_argument("--candidate", help="budgets report under the stand-alone SDC")
    parser.add_argument("--out", help="report that the session writes")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    try:
        if args.step in ("compare", "compare-budgets"):
            if args.step == "compare":
                failures = compare(args.flat, args.view, args.table)
            else:
                failures = compare_budgets(args.reference, args.candidate)
            for failure in failures[:20]:
                print(f"FAIL {failure}")
            if len(failures) > 20:
                print(f"FAIL {len(failures) - 20} more")
            print(f"check_views: {'FAIL' if failures else 'PASS'}")
            return 1 if failures else 0

        out = Path(args.out)
        work = out.parent / out.stem
        work.mkdir(parents=True, exist_ok=True)
        out.unlink(missing_ok=True)
        if args.step == "budgets":
            libraries = kit_libraries(args.platform, args.corner.upper(), work / "liberty")
            environment = {"CHECK_STEP": args.step, "CHECK_CORNER": args.corner, "CHECK_REPORT": str(out),
                           "CHECK_LIBERTY": " ".join(map(str, libraries)),
                           "CHECK_LEF": " ".join(map(str, abstracts(args.platform))),
                           "CHECK_NETLIST": args.netlist, "CHECK_SPEF": args.spef, "CHECK_SDC": args.sdc}
            run_session(environment, work / "openroad.log", args.threads, "openroad")
            read_slacks(out)
            print(f"check_views: budgets {args.corner} of {args.sdc} written to {out}")
            return 0

        plain = work / "func.sdc"
        early, late, load = plain_constraints(args.sdc, plain)
        environment = {"CHECK_STEP": args.step, "CHECK_CORNER": args.corner, "CHECK_REPORT": str(out)}
        if args.step == "flat":
            libraries = kit_libraries(args.platform, args.corner.upper(), work / "liberty")
            environment.update(CHECK_LIBERTY=" ".join(map(str, libraries)), CHECK_NETLIST=args.netlist,
                               CHECK_SPEF=args.spef, CHECK_SDC=str(plain))
        else:
            _, clocks, _ = read_report(args.flat, "flat")
            wrapper(args.netlist, work / "wrapper.v")
            environment.update(CHECK_LIBERTY=args.liberty, CHECK_WRAPPER=str(work / "wrapper.v"),
                               CHECK_CLOCKS=" ".join(f"{name} {period}" for name, period in clocks.items()),
                               CHECK_DERATE_EARLY=early, CHECK_DERATE_LATE=late, CHECK_LOAD=load)
        run_session(environment, work / "sta.log", args.threads)
        read_report(out, args.step)
        print(f"check_views: {args.step} {args.corner} written to {out}")
        return 0
    except (CheckError, LibraryError, OSError) as error:
        print(f"check_views: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
