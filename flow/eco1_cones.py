#!/usr/bin/env python3
# =============================================================================
# eco1_cones.py : changed register cones, as a patch for the layout
# =============================================================================

import argparse
import glob
import gzip
import hashlib
import math
import re
import sys

# Nets are compared by their values over random patterns. A net that is almost
# constant over them is copied rather than matched, since a match proves little.
WIDTH = 8192
RARE  = 32
MASK  = (1 << WIDTH) - 1

# Plain flops are added as scan flops. The asynchronous reset flop keeps its
# own master and stays off the chains, like the flops of the clock
# controllers.
PLAIN_FLOPS = ("DFFHQN", "SDFH")
ASYNC_FLOP  = "DFFASRHQNx1_ASAP7_75t_R"
ASYNC_PINS  = ("RESETN", "SETN")
SCAN_FLOP   = "SDFHx1_ASAP7_75t_R"

# =============================================================================
# Liberty
# =============================================================================

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin  = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                found = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = cells.setdefault(found.group(1), {"inputs": [], "outputs": {}, "state": False})
                    pin  = None
                    continue
                if cell is None:
                    continue
                found = re.match(r"(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    continue
                if re.match(r"(ff|latch|statetable|memory)\s*\(|clock_gating_integrated_cell", line):
                    cell["state"] = True
                    continue
                found = re.match(r"direction\s*:\s*(\w+)", line)
                if found and pin is not None:
                    if found.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    elif pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    continue
                found = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if found and pin in cell["outputs"]:
                    cell["outputs"][pin] = found.group(1)
    for cell in cells.values():
        if not cell["outputs"] or any(function is None for function in cell["outputs"].values()):
            cell["state"] = True
    return cells


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", expression))
    return compile(expression.strip(), function, "eval")

# =============================================================================
# Verilog
# =============================================================================

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    netlist = {"insts": {}, "inputs": set(), "outputs": set()}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        declared = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if declared:
            kind = "inputs" if declared.group(1) == "input" else "outputs"
            for port in declared.group(5).split(","):
                port = net_name(port)
                if declared.group(2):
                    high, low = int(declared.group(3)), int(declared.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist[kind].add(f"{port}[{bit}]")
                else:
                    netlist[kind].add(port)
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            continue
        master, name, body = instance.groups()
        name = net_name(name)
        if not body.strip():
            continue
        if master not in cells:
            if body.strip():
                sys.exit(f"eco1_cones: {path}: no library cell {master} for {name}")
            continue
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
            pin, nets = connection.groups()
            if not nets.strip():
                continue
            bits = split_bits(nets)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        netlist["insts"][name] = {"master": master, "pins": pins}
    return netlist


def index_drivers(netlist, cells):
    drivers = {}
    loads   = {}
    for name, inst in netlist["insts"].items():
        outputs = cells[inst["master"]]["outputs"]
        for pin, net in inst["pins"].items():
            if pin.split("[")[0] in outputs:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    netlist["drivers"] = drivers
    netlist["loads"]   = loads

# =============================================================================
# Signatures
# =============================================================================

def leaf_value(key):
    digest = hashlib.shake_256(key.encode()).digest(WIDTH // 8)
    return int.from_bytes(digest, "little")


def signatures(netlist, cells, functions):
    values = {}
    drivers = netlist["drivers"]
    for port in netlist["inputs"]:
        values[port] = leaf_value("port " + port)

    def value_of(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in drivers:
                values[top] = leaf_value("open " + top)
                stack.pop()
                continue
            name, pin = drivers[top]
            inst = netlist["insts"][name]
            cell = cells[inst["master"]]
            if cell["state"]:
                values[top] = leaf_value(f"state {name}/{pin}")
                stack.pop()
                continue
            missing = [inst["pins"][input_pin] for input_pin in cell["inputs"]
                       if input_pin in inst["pins"] and inst["pins"][input_pin] not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {"MASK": MASK, "ZERO": 0}
            for input_pin in cell["inputs"]:
                scope[input_pin] = values.get(inst["pins"].get(input_pin), 0)
            values[top] = eval(functions[(inst["master"], pin)], scope) & MASK
            stack.pop()
        return values[net]

    for net in list(drivers):
        value_of(net)
    for net in netlist["loads"]:
        value_of(net)
    return values

# =============================================================================
# DEF placement
# =============================================================================

def read_locations(path):
    locations = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations

# =============================================================================
# Patch
# =============================================================================

def tcl(text):
    if re.search(r"[{}\\\s]", text):
        sys.exit(f"eco1_cones: name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--start-def", required=True, help="DEF of the start layout")
    parser.add_argument("--netlist", required=True, help="netlist of the changed RTL")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = f"{arguments.platform}/lib/NLDM"
    paths = sorted(glob.glob(f"{library}/asap7sc7p5t_*_SS_nldm_2*.lib*"))
    paths = [path for path in paths if "_SRAM_" not in path and "250407" not in path]
    paths.append(f"{library}/fakeregfile_128x64.lib")
    cells = read_liberty(paths)
    functions = {}
    for master, cell in cells.items():
        for pin, function in cell["outputs"].items():
            if function is not None and not cell["state"]:
                functions[(master, pin)] = compile_function(function)

    start = read_netlist(arguments.start, cells)
    new   = read_netlist(arguments.netlist, cells)
    for netlist in (start, new):
        index_drivers(netlist, cells)
    start_values = signatures(start, cells, functions)
    new_values   = signatures(new, cells, functions)
    locations    = read_locations(arguments.start_def)

    def is_state(netlist, name):
        return cells[netlist["insts"][name]["master"]]["state"]

    def clock_pins(master):
        return {pin for pin in cells[master]["inputs"] if pin in ("CLK", "rclk", "wclk")}

    # -------------------------------------------------------------------------
    # Key points
    # -------------------------------------------------------------------------

    start_state = {name for name in start["insts"] if is_state(start, name)}
    new_state   = {name for name in new["insts"] if is_state(new, name)}
    removed     = sorted(start_state - new_state)
    added       = sorted(new_state - start_state)
    for name in removed + added:
        master = (start["insts"].get(name) or new["insts"][name])["master"]
        if not master.startswith(PLAIN_FLOPS) and master != ASYNC_FLOP:
            sys.exit(f"eco1_cones: {name} ({master}) is added or removed, and only flops can be")
    for name in sorted(start_state & new_state):
        if (start["insts"][name]["master"] == ASYNC_FLOP) != (new["insts"][name]["master"] == ASYNC_FLOP):
            sys.exit(f"eco1_cones: {name} changes between a plain and an asynchronous reset flop")

    # -------------------------------------------------------------------------
    # Removed flops that live on as added ones
    # -------------------------------------------------------------------------

    # A removed flop whose loads read exactly like an added flop's, once its
    # value is taken for the added one, is kept and renamed. Its loads then
    # stay as they are, which keeps the patch inside the changed module. An
    # asynchronous flop cannot be a renamed scan flop, so it replaces the flop
    # instead and drives the same output net.
    def key_pins(netlist, names):
        for name in names:
            inst = netlist["insts"][name]
            for pin, net in inst["pins"].items():
                if pin.split("[")[0] not in cells[inst["master"]]["outputs"]:
                    yield name, pin, net

    def fanout(net):
        seen  = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            for load, _ in start["loads"].get(top, []):
                inst = start["insts"][load]
                if cells[inst["master"]]["state"]:
                    continue
                stack.extend(inst["pins"][pin] for pin in cells[inst["master"]]["outputs"] if pin in inst["pins"])
        return seen

    def reevaluate(cone, overrides):
        values = dict(overrides)

        def value_of(net):
            if net in values:
                return values[net]
            if net not in cone:
                return start_values[net]
            name, pin = start["drivers"][net]
            inst  = start["insts"][name]
            scope = {"MASK": MASK, "ZERO": 0}
            for input_pin in cells[inst["master"]]["inputs"]:
                scope[input_pin] = value_of(inst["pins"][input_pin]) if input_pin in inst["pins"] else 0
            values[net] = eval(functions[(inst["master"], pin)], scope) & MASK
            return values[net]

        for net in cone:
            value_of(net)
        return values

    common  = sorted(start_state & new_state)
    targets = [(name, pin, net) for name, pin, net in key_pins(new, common)]
    renamed  = []
    replaced = []
    while removed and added:
        best = None
        for old in removed:
            old_qn = start["insts"][old]["pins"].get("QN")
            if old_qn is None:
                continue
            cone = fanout(old_qn)
            open_points = [(name, pin, net) for name, pin, net in targets
                           if start["insts"][name]["pins"].get(pin) in cone
                           and start_values[start["insts"][name]["pins"][pin]] != new_values[net]]
            if not open_points:
                continue
            for candidate in added:
                if start_values[start["insts"][old]["pins"]["CLK"]] != new_values[new["insts"][candidate]["pins"]["CLK"]]:
                    continue
                trial = reevaluate(cone, {old_qn: new_values[new["insts"][candidate]["pins"]["QN"]]})
                gain  = sum(trial[start["insts"][name]["pins"][pin]] == new_values[net] for name, pin, net in open_points)
                if gain and (best is None or gain > best[0]):
                    best = (gain, old, candidate, cone, trial)
        if best is None:
            break
        gain, old, candidate, cone, trial = best
        start_values.update(trial)
        if new["insts"][candidate]["master"] == ASYNC_FLOP:
            replaced.append((old, candidate, gain))
        else:
            renamed.append((old, candidate, gain))
        removed.remove(old)
        added.remove(candidate)
        inst = start["insts"].pop(old)
        start["insts"][candidate] = inst
        index_drivers(start, cells)
        start_values[inst["pins"]["QN"]] = new_values[new["insts"][candidate]["pins"]["QN"]]
        start_state = (start_state - {old}) | {candidate}
        common = sorted(start_state & new_state)
        targets = [(name, pin, net) for name, pin, net in key_pins(new, common)]

    replacing     = {name for _, name, _ in replaced}
    changed_pins  = []
    changed_ports = []
    for name in sorted(start_state & new_state - replacing):
        inst = new["insts"][name]
        for pin, net in sorted(inst["pins"].items()):
            if pin.split("[")[0] in cells[inst["master"]]["outputs"]:
                continue
            old_net = start["insts"][name]["pins"].get(pin)
            if old_net is None:
                sys.exit(f"eco1_cones: {name}/{pin} is not connected in the start layout")
            if start_values[old_net] == new_values[net]:
                continue
            if pin in clock_pins(inst["master"]):
                sys.exit(f"eco1_cones: the clock of {name} changed, which this patch does not handle")
            changed_pins.append((name, pin, net))
    for port in sorted(new["outputs"]):
        if port.startswith("scan_out"):
            continue
        if start_values.get(port) != new_values.get(port):
            changed_ports.append(port)

    # -------------------------------------------------------------------------
    # Reusable nets of the start layout
    # -------------------------------------------------------------------------

    clock_nets = set()
    for name, inst in start["insts"].items():
        for pin in clock_pins(inst["master"]):
            if pin in inst["pins"]:
                clock_nets.add(inst["pins"][pin])
    reusable = {}
    for net, value in start_values.items():
        if net in clock_nets or net not in start["drivers"] and net not in start["inputs"]:
            continue
        if start["drivers"].get(net, ("",))[0] in removed:
            continue
        reusable.setdefault(value, []).append(net)

    clear_points = [locations[name] for name in removed + [old for old, _, _ in replaced] if name in locations]
    clear_points = clear_points or [locations[name] for name, _, _ in changed_pins if name in locations]
    if not clear_points:
        sys.exit("eco1_cones: no placed cell marks the changed logic")
    centre = (sum(x for x, _ in clear_points) / len(clear_points), sum(y for _, y in clear_points) / len(clear_points))

    def distance(net, hint):
        driver = start["drivers"].get(net)
        point  = locations.get(driver[0]) if driver else None
        if point is None:
            return math.inf
        return abs(point[0] - hint[0]) + abs(point[1] - hint[1])

    # -------------------------------------------------------------------------
    # Cone copies
    # -------------------------------------------------------------------------

    realized   = {}
    new_cells  = []
    new_nets   = []
    copied_of  = {}
    net_count  = [0]

    def fresh_net():
        net_count[0] += 1
        name = f"{arguments.prefix}net_{net_count[0]}"
        new_nets.append(name)
        return name

    register_nets = {name: fresh_net() for name in added}
    for name in replacing:
        register_nets[name] = start["insts"][name]["pins"]["QN"]

    def realize(net, hint):
        if net in realized:
            return realized[net]
        if net in new["inputs"]:
            realized[net] = net
            return net
        value = new_values[net]
        popcount = value.bit_count()
        if RARE <= popcount <= WIDTH - RARE and value in reusable:
            choice = min(reusable[value], key=lambda candidate: (distance(candidate, hint), candidate))
            realized[net] = choice
            return choice
        name, pin = new["drivers"][net]
        if name in register_nets:
            realized[net] = register_nets[name]
            return realized[net]
        if name in new_state:
            old_net = start["insts"][name]["pins"].get(pin)
            if old_net is None:
                sys.exit(f"eco1_cones: {name}/{pin} has no net in the start layout")
            realized[net] = old_net
            return old_net
        inst = new["insts"][name]
        if name not in copied_of:
            cell_name = f"{arguments.prefix}cell_{len(new_cells) + 1}"
            copied_of[name] = cell_name
            entry = {"name": cell_name, "master": inst["master"], "pins": {}, "source": name}
            new_cells.append(entry)
            for output_pin in cells[inst["master"]]["outputs"]:
                if output_pin in inst["pins"]:
                    entry["pins"][output_pin] = fresh_net()
                    realized[inst["pins"][output_pin]] = entry["pins"][output_pin]
            for input_pin in cells[inst["master"]]["inputs"]:
                if input_pin in inst["pins"]:
                    entry["pins"][input_pin] = realize(inst["pins"][input_pin], hint)
        return realized[net]

    reconnects = []
    for name, pin, net in changed_pins:
        hint = locations.get(name, centre)
        reconnects.append((name, pin, realize(net, hint)))
    port_reconnects = [(port, realize(port, centre)) for port in changed_ports]
    # The cone of a reset or set pin is copied like that of a data pin, tie
    # cells included
    registers = []
    for name in added + sorted(replacing):
        inst   = new["insts"][name]
        master = ASYNC_FLOP if inst["master"] == ASYNC_FLOP else SCAN_FLOP
        pins   = {"D": realize(inst["pins"]["D"], centre), "QN": register_nets[name]}
        if master == ASYNC_FLOP:
            for pin in ASYNC_PINS:
                pins[pin] = realize(inst["pins"][pin], centre)
        registers.append({"name": name, "master": master, "pins": pins, "clock": inst["pins"]["CLK"]})

    # -------------------------------------------------------------------------
    # Clock nets of the new registers
    # -------------------------------------------------------------------------

    for register in registers:
        value  = new_values[register["clock"]]
        leaves = sorted({start["insts"][name]["pins"]["CLK"] for name in start_state - set(removed)
                         if "CLK" in start["insts"][name]["pins"]
                         and start_values[start["insts"][name]["pins"]["CLK"]] == value
                         and "SI" in cells[start["insts"][name]["master"]]["inputs"]})
        if not leaves:
            sys.exit(f"eco1_cones: no scan flop of the start layout shares the clock of {register['name']}")
        register["leaves"] = leaves

    # -------------------------------------------------------------------------
    # Dead cells
    # -------------------------------------------------------------------------

    def live_cells(connections):
        driver_of = {}
        for name, pins in connections.items():
            master = pins["__master__"]
            for pin, net in pins.items():
                if pin != "__master__" and pin.split("[")[0] in cells[master]["outputs"]:
                    driver_of[net] = name
        live  = set()
        stack = []
        for name, pins in connections.items():
            if cells[pins["__master__"]]["state"]:
                stack.extend(net for pin, net in pins.items()
                             if pin != "__master__" and pin.split("[")[0] not in cells[pins["__master__"]]["outputs"])
        stack.extend(start["outputs"])
        while stack:
            net  = stack.pop()
            name = driver_of.get(net)
            if name is None or name in live:
                continue
            live.add(name)
            pins = connections[name]
            if cells[pins["__master__"]]["state"]:
                continue
            stack.extend(net for pin, net in pins.items()
                         if pin != "__master__" and pin.split("[")[0] not in cells[pins["__master__"]]["outputs"])
        return live

    before = {name: dict(inst["pins"], __master__=inst["master"]) for name, inst in start["insts"].items()}
    after  = {name: dict(pins) for name, pins in before.items() if name not in removed}
    for name, pin, net in reconnects:
        after[name][pin] = net
    for entry in new_cells:
        after[entry["name"]] = dict(entry["pins"], __master__=entry["master"])
    for register in registers:
        after[register["name"]] = dict(register["pins"], __master__=register["master"])
    port_driver = {}
    for port, net in port_reconnects:
        port_driver[port] = net
    if port_driver:
        start["outputs"] = {port_driver.get(port, port) for port in start["outputs"]}

    live_before = live_cells(before)
    live_after  = live_cells(after)
    dead = sorted(name for name in live_before - live_after if name in after and not is_state(start, name))

    # Every load of a removed flop must die with it, apart from the scan path
    dead_set = set(dead)
    for name in removed:
        qn = start["insts"][name]["pins"].get("QN")
        for load, pin in start["loads"].get(qn, []):
            if load in dead_set or load in removed or pin == "SI" or load.startswith("scan_out_gate"):
                continue
            sys.exit(f"eco1_cones: {load}/{pin} still reads the removed flop {name}")

    # -------------------------------------------------------------------------
    # Output
    # -------------------------------------------------------------------------

    with open(arguments.tcl, "w") as handle:
        handle.write("# Patch data written by flow/eco1_cones.py\n\n")
        handle.write(f"set eco_prefix {tcl(arguments.prefix)}\n")
        handle.write(f"set eco_centre {{{centre[0]:.0f} {centre[1]:.0f}}}\n\n")
        handle.write("set eco_nets {\n")
        for net in new_nets:
            handle.write(f"    {tcl(net)}\n")
        handle.write("}\n\nset eco_registers {\n")
        for register in registers:
            pins   = " ".join(f"{tcl(pin)} {tcl(net)}" for pin, net in register["pins"].items())
            leaves = " ".join(tcl(leaf) for leaf in register["leaves"])
            handle.write(f"    {{{tcl(register['name'])} {tcl(register['master'])} {{{pins}}} {{{leaves}}}}}\n")
        handle.write("}\n\nset eco_cells {\n")
        for entry in new_cells:
            pins = " ".join(f"{tcl(pin)} {tcl(net)}" for pin, net in sorted(entry["pins"].items()))
            handle.write(f"    {{{tcl(entry['name'])} {tcl(entry['master'])} {{{pins}}}}}\n")
        handle.write("}\n\nset eco_reconnects {\n")
        for name, pin, net in reconnects:
            handle.write(f"    {{{tcl(name)} {tcl(pin)} {tcl(net)}}}\n")
        handle.write("}\n\nset eco_ports {\n")
        for port, net in port_reconnects:
            handle.write(f"    {{{tcl(port)} {tcl(net)}}}\n")
        handle.write("}\n\nset eco_renamed {\n")
        for old, name, _ in renamed:
            handle.write(f"    {{{tcl(old)} {tcl(name)}}}\n")
        handle.write("}\n\nset eco_replaced {\n")
        for old, name, _ in replaced:
            handle.write(f"    {{{tcl(old)} {tcl(name)}}}\n")
        handle.write("}\n\nset eco_removed_registers {\n")
        for name in removed:
            handle.write(f"    {tcl(name)}\n")
        handle.write("}\n\nset eco_removed_cells {\n")
        for name in dead:
            handle.write(f"    {tcl(name)}\n")
        handle.write("}\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"{'start netlist':<24} {arguments.start}\n")
        handle.write(f"{'changed netlist':<24} {arguments.netlist}\n")
        handle.write(f"{'signature bits':<24} {WIDTH}\n")
        handle.write(f"{'changed pins':<24} {len(changed_pins)}\n")
        handle.write(f"{'changed ports':<24} {len(changed_ports)}\n")
        handle.write(f"{'added registers':<24} {len(added)}\n")
        handle.write(f"{'asynchronous registers':<24} {sum(r['master'] == ASYNC_FLOP for r in registers)}\n")
        handle.write(f"{'removed registers':<24} {len(removed)}\n")
        handle.write(f"{'renamed registers':<24} {len(renamed)}\n")
        handle.write(f"{'replaced registers':<24} {len(replaced)}\n")
        handle.write(f"{'copied gates':<24} {len(new_cells)}\n")
        handle.write(f"{'dead gates':<24} {len(dead)}\n\n")
        for name, pin, net in changed_pins:
            handle.write(f"changed  {name}/{pin}\n")
        for port in changed_ports:
            handle.write(f"changed  port {port}\n")
        for register in registers:
            handle.write(f"added    {register['name']} {register['master']}\n")
        for name in removed:
            handle.write(f"removed  {name}\n")
        for old, name, gain in renamed:
            handle.write(f"renamed  {old} to {name} ({gain} loads agree)\n")
        for old, name, gain in replaced:
            handle.write(f"replaced {old} by {name} ({gain} loads agree)\n")
        for entry in new_cells:
            handle.write(f"copied   {entry['name']} {entry['master']} from {entry['source']}\n")
        for name in dead:
            handle.write(f"dead     {name} {start['insts'][name]['master']}\n")


if __name__ == "__main__":
    main()
