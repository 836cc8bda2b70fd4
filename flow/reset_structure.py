#!/usr/bin/env python3
# =============================================================================
# reset_structure.py : asynchronous resets and what they reach in the RTL
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ASYNC_TYPES = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr", "$sr"}
SYNC_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$ff", "$dlatch"}
DATA_PORTS = ("D", "EN", "SRST", "AD")
CONTROL_PORTS = ("ARST", "ALOAD", "SET", "CLR")
KIT_LIBRARIES = ("AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                 "SEQ_{vt}_TT_nldm_220123.lib", "SIMPLE_{vt}_TT_nldm_211120.lib.gz")


def name_depth(text):
    return (text.count("."), text.endswith("_q"), -len(text))


def fail(message):
    print(f"reset-structure: FAIL, {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def read_netlist(args):
    with open(args.design) as handle:
        design = json.load(handle)
    root = os.path.dirname(os.path.abspath(args.design))
    sources = [os.path.join(root, name) for name in design["files"]]
    missing = [name for name in sources if not os.path.isfile(name)]
    if missing:
        fail(f"missing source {missing[0]}")

    libraries = []
    for vt in ("R", "SL"):
        suffix = "RVT" if vt == "R" else "SLVT"
        for pattern in KIT_LIBRARIES:
            path = os.path.join(args.platform, "lib", "NLDM", "asap7sc7p5t_" + pattern.format(vt=suffix))
            if not os.path.isfile(path):
                fail(f"missing kit library {path}")
            libraries.append(path)

    # Macros stay black boxes with their model's ports
    macros = [os.path.join(root, "macros", name + ".sv") for name in design.get("macros", [])]
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in design.get("macros", []))

    with tempfile.TemporaryDirectory() as scratch:
        netlist = os.path.join(scratch, "netlist.json")
        script = (f"read_liberty -lib {' '.join(libraries)}; "
                  f"read_slang {blackboxes} {' '.join(sources + macros)} --top {design['top']}; "
                  f"hierarchy -top {design['top']}; proc; flatten; memory -nomap; memory_map; opt_clean; "
                  f"write_json {netlist}")
        try:
            result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        except OSError as error:
            fail(f"yosys did not start ({error})")
        if result.returncode != 0 or not os.path.isfile(netlist):
            print(result.stdout[-2000:], result.stderr[-2000:])
            fail("yosys did not read the RTL")
        with open(netlist) as handle:
            return design["top"], json.load(handle)


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="design description with the RTL file list")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder of the flow")
    parser.add_argument("--catch", default=r"^u_fifo_clear\.u_(line|host)_reset_sync\.",
                        help="registers that may catch a reset asynchronously")
    args = parser.parse_args()

    top, netlist = read_netlist(args)
    if top not in netlist.get("modules", {}):
        fail(f"no module {top} in the netlist")
    module = netlist["modules"][top]
    cells = module["cells"]

    # Public names of every bit: registers take the name of the innermost
    # module, clocks that of the outermost
    inner_name = {}
    outer_name = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            if bit not in inner_name or name_depth(label) > name_depth(inner_name[bit]):
                inner_name[bit] = label
            if bit not in outer_name or (label.count("."), len(label)) < (outer_name[bit].count("."), len(outer_name[bit])):
                outer_name[bit] = label

    # Drivers, registers and clock roots
    driver = {}
    registers = {}
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output" or (cell["type"] in ASYNC_TYPES | SYNC_TYPES and port == "Q"):
                for bit in bits:
                    if not isinstance(bit, str):
                        driver[bit] = (cell_name, port)
        if cell["type"] in ASYNC_TYPES | SYNC_TYPES:
            registers[cell_name] = cell
    if not registers:
        fail("no registers found")

    def clock_root(bit):
        while bit in driver:
            cell = cells[driver[bit][0]]
            if not cell["type"].startswith("ICG"):
                break
            bit = cell["connections"]["CLK"][0]
        return outer_name.get(bit, str(bit))

    # The reader names each register's cell after the variable it drives
    def register_name(cell_name):
        if cell_name.startswith("$driver$"):
            return cell_name[len("$driver$"):]
        bits = registers[cell_name]["connections"]["Q"]
        names = sorted({re.sub(r"\[\d+\]$", "", inner_name.get(bit, cell_name)) for bit in bits})
        return names[0] if len(names) == 1 else names[0] + " (and others)"

    def instance(cell_name):
        return register_name(cell_name).rsplit(".", 1)[0]

    asynchronous = {name for name, cell in registers.items() if cell["type"] in ASYNC_TYPES}
    catch = {name for name in asynchronous if re.search(args.catch, register_name(name))}
    catch_stages = {name for name in registers if re.search(args.catch, register_name(name))}

    # Registers that reach each bit through logic alone: the asynchronously
    # reset ones, and whether any register does
    memo = {}

    def sources(bit):
        if isinstance(bit, str) or bit not in driver:
            return frozenset(), False
        if bit in memo:
            return memo[bit]
        memo[bit] = (frozenset(), False)
        cell_name, _ = driver[bit]
        cell = cells[cell_name]
        attributes = netlist["modules"].get(cell["type"], {}).get("attributes", {})
        if cell_name in registers:
            found = (frozenset({cell_name}) if cell_name in asynchronous else frozenset(), True)
        elif attributes.get("blackbox") and not re.search(r"_ASAP7_75t_", cell["type"]):
            found = (frozenset(), True)
        else:
            directions = cell.get("port_directions", {})
            reached = frozenset()
            register = False
            for port, bits in cell["connections"].items():
                if directions.get(port, "input") == "input":
                    for source_bit in bits:
                        more, seen = sources(source_bit)
                        reached |= more
                        register |= seen
            found = (reached, register)
        memo[bit] = found
        return found

    # Input ports behind a register's asynchronous controls, through logic
    # and through the controls of the registers on the way
    port_memo = {}

    def reset_ports(cell_name):
        if cell_name in port_memo:
            return port_memo[cell_name]
        port_memo[cell_name] = frozenset()
        found = set()
        pending = [bit for port in CONTROL_PORTS for bit in registers[cell_name]["connections"].get(port, [])]
        seen = set()
        while pending:
            bit = pending.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            if bit not in driver:
                found.add(re.sub(r"\[\d+\]$", "", outer_name.get(bit, str(bit))))
                continue
            source_cell = driver[bit][0]
            if source_cell in registers:
                found |= reset_ports(source_cell)
                continue
            directions = cells[source_cell].get("port_directions", {})
            for port, bits in cells[source_cell]["connections"].items():
                if directions.get(port, "input") == "input":
                    pending.extend(bits)
        port_memo[cell_name] = frozenset(found)
        return port_memo[cell_name]

    def reset_text(cell_name):
        ports = sorted(reset_ports(cell_name))
        return " and ".join(ports) if ports else "no port"

    sys.setrecursionlimit(200000)
    offences = []
    checked = 0
    for name, cell in sorted(registers.items(), key=lambda item: register_name(item[0])):
        label = register_name(name)
        domain = clock_root(cell["connections"]["CLK"][0]) if "CLK" in cell["connections"] else "none"
        if name in asynchronous and name not in catch:
            offences.append(f"{label} ({domain}) has an asynchronous reset, from {reset_text(name)}")

        # A synchronizer stage may take the catch flops of its own
        # synchronizer, and the other synchronizer's straight
        for port in DATA_PORTS:
            for bit in cell["connections"].get(port, []):
                checked += 1
                for source in sources(bit)[0]:
                    direct = driver.get(bit, (None,))[0] == source
                    if name in catch_stages and (instance(source) == instance(name) or direct):
                        continue
                    source_domain = clock_root(registers[source]["connections"]["CLK"][0])
                    where = "the other domain" if source_domain != domain else "its own domain"
                    offences.append(f"{label} ({domain}) takes {port} from {register_name(source)} "
                                    f"of {where}, reset asynchronously from {reset_text(source)}")

        # A catch flop's reset comes from the ports through logic alone
        if name in asynchronous:
            for port in CONTROL_PORTS:
                for bit in cell["connections"].get(port, []):
                    if sources(bit)[1]:
                        offences.append(f"{label} ({domain}) takes its asynchronous {port} from a register")

    print(f"reset-structure: {len(registers)} registers ({sum(len(c['connections']['Q']) for c in registers.values())} bits), "
          f"{checked} data, enable and synchronous reset bits traced")
    print(f"reset-structure: {len(asynchronous)} asynchronously reset registers, {len(catch)} of them catch flops "
          f"of the clear's reset synchronizers")
    for name in sorted(catch, key=register_name):
        print(f"  catch flop {register_name(name)} on {clock_root(registers[name]['connections']['CLK'][0])}, "
              f"reset from {reset_text(name)}")
    if not catch:
        offences.append("no catch flop of the clear's reset synchronizers found")

    unique = sorted(set(offences))
    for offence in unique[:200]:
        print(f"  offending: {offence}")
    if len(unique) > 200:
        print(f"  and {len(unique) - 200} more")
    if unique:
        print(f"reset-structure: FAIL, {len(unique)} offences")
        sys.exit(1)
    print("reset-structure: PASS, only the catch flops reset asynchronously, and no other register takes "
          "their output but the next synchronizer stage")


if __name__ == "__main__":
    main()
