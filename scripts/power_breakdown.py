#!/usr/bin/env python3
# Power breakdown of a signed-off run
# Generates the tables of runs/r13_power.rst from the sign-off's power and activity outputs.

import argparse
import json
import os
import re
import sys

DOMAINS = ["clk_core", "clk_reg", "clk_band0", "clk_band1"]
CLOCK_PORTS = ["clk_core", "clk_band0", "clk_band1"]
REG_CLOCK_GATE = "u_reg_clock.u_gate.u_cell"
FREQUENCY_HZ = {"clk_core": 122.88e6, "clk_reg": 61.44e6, "clk_band0": 122.88e6, "clk_band1": 122.88e6}
CLOCK_RATE_TOLERANCE = 0.01
HOLD_FRACTION = 1.0 / 8.0
GOAL_MW = 92.3
REGISTERS_PER_GATE = 8
SUM_TOLERANCE_MW = 0.1

# Clock tree and synchronizer names
CLOCK_NAME = re.compile(r"^(clk_(core|reg)_tree_|clk_band[01]_(gated|twin)_?|clk_\w+_root|u_\S*_u_gate_\w+_tree_|u_\S*\.u_(gate\w*|root_gate|twin_gate)\.u_cell$)")
SYNCHRONIZER_NAME = re.compile(r"(^|\.)u_\w+\.(stage\d+|caught)(\[\d+\])?\$")

UNIT_RULES = [
    (re.compile(r"^u_band([01])\.g_lane\[(\d+)\]\."), lambda m: f"Band {m.group(1)} lane {m.group(2)}"),
    (re.compile(r"^u_band[01]\.u_seq\."), lambda m: "Band sequencers"),
    (re.compile(r"^u_band[01]\.u_cancel\."), lambda m: "Cancel paths"),
    (re.compile(r"^u_band[01]\.u_detector\."), lambda m: "Detectors"),
    (re.compile(r"^u_band[01]\.u_capture\."), lambda m: "Capture control"),
    (re.compile(r"^u_band[01]\.u_clkctl\."), lambda m: "Band clock control"),
    (re.compile(r"^u_correlator\."), lambda m: "Correlator"),
    (re.compile(r"^u_gain_loop\."), lambda m: "Gain loop"),
    (re.compile(r"^u_reg_file\."), lambda m: "Register file"),
    (re.compile(r"^u_axi_slave\."), lambda m: "AXI slave"),
    (re.compile(r"^u_supervisor[01]\."), lambda m: "Supervisors"),
    (re.compile(r"^u_capture[01]\."), lambda m: "Capture memories"),
    (re.compile(r"^u_reg_clock\."), lambda m: "Register clock"),
    (re.compile(r"^u_(core_reset|reg_reset|fe_mute_req_sync)\."), lambda m: "Top-level synchronizers"),
]
UNIT_ORDER = [
    "Band 0 lane 0", "Band 0 lane 1", "Band 1 lane 0", "Band 1 lane 1",
    "Band sequencers", "Cancel paths", "Detectors", "Capture control", "Band clock control",
    "Correlator", "Gain loop", "Register file", "AXI slave", "Supervisors", "Capture memories",
    "Register clock", "Top-level synchronizers",
]
RESET_SYNCHRONIZER_NAME = re.compile(r"(^|\.)u_\w*reset\w*\.(stage\d+|caught)\$")
LANE_UNIT = re.compile(r"^Band \d lane \d$")
ACCUMULATOR_NAME = re.compile(r"\.u_lane\.acc_[iq]\[")
SHARED_UNIT = "Logic shared by several units"
OUTPUT_UNIT = "Logic driving outputs only"


class InputError(Exception):
    pass


def progress(text):
    print(f"power_breakdown: {text}", file=sys.stderr, flush=True)


def need_file(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    return path


# Read the sign-off's outputs

def read_instances(path):
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    instances = {}
    with open(need_file(path)) as table:
        first = table.readline().rstrip("\n")
        if first != header:
            raise InputError(f"{path}:1: unexpected header {first!r}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed power figures")
            if fields[0] in instances:
                raise InputError(f"{path}:{number}: instance {fields[0]} listed twice")
            instances[fields[0]] = {
                "cell": fields[1], "internal": internal, "switching": switching,
                "leakage": leakage, "total": total,
            }
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_power_log(folder):
    path = need_file(os.path.join(folder, "power", "power.log"))
    with open(path) as log:
        text = log.read()
    if "SCRIPT FINISHED" not in text or "Error" in text:
        raise InputError(f"{path}: the power run did not finish cleanly")
    pins = re.search(r"^PINS (\d+)$", text, re.M)
    if not pins:
        raise InputError(f"{path}: no PINS line")
    unannotated_path = need_file(os.path.join(folder, "power", "unannotated.txt"))
    with open(unannotated_path) as unannotated:
        left = sum(1 for line in unannotated if line.strip())
    return int(pins.group(1)), left


def read_libraries(folder):
    path = need_file(os.path.join(folder, "power", "power.tcl"))
    with open(path) as script:
        match = re.search(r"set ::so::libs \[list (.*)\]", script.read())
    if not match:
        raise InputError(f"{path}: no list of Liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


def read_liberty(path, cells):
    opener = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(direction|function|clock|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")
    register = re.compile(r"^\s*(ff|latch|statetable)\s*\(")
    stack = []
    depth = 0
    cell = None
    with open(need_file(path)) as liberty:
        for line in liberty:
            opened = opener.match(line)
            if opened:
                kind, name = opened.groups()
                if kind == "cell":
                    cell = {"pins": {}, "functions": {}, "clock_pins": set(), "kind": "logic"}
                    cells[name] = cell
                stack.append((depth, kind, name))
            elif cell is not None:
                setting = attribute.match(line)
                if setting and stack:
                    key, value = setting.groups()
                    kind, name = stack[-1][1], stack[-1][2]
                    if key == "clock_gating_integrated_cell":
                        cell["kind"] = "clock_gate"
                    elif kind in ("pin", "bus") and "[" not in name:
                        if key == "direction":
                            cell["pins"][name] = value.strip()
                        elif key == "function":
                            cell["functions"][name] = value.strip()
                        elif key == "clock" and value.strip() == "true":
                            cell["clock_pins"].add(name)
                elif register.match(line) and cell["kind"] == "logic":
                    keyword = register.match(line).group(1)
                    if keyword == "ff":
                        cell["kind"] = "register"
                    elif keyword == "latch":
                        cell["kind"] = "latch"
            depth += line.count("{") - line.count("}")
            while stack and depth <= stack[-1][0]:
                stack.pop()
            if not stack:
                cell = None


def read_activity(path):
    line_form = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(need_file(path)) as script:
        for number, line in enumerate(script, start=1):
            line = line.rstrip("\n")
            if line.startswith("foreach"):
                break
            match = line_form.match(line)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line")
            try:
                rate, probability = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed activity figures")
            activity[match.group(1).replace("\\", "")] = (rate, probability)
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


# Read the netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\[[^\]]*\])|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, index, constant, symbol = match.groups()
        if escaped is not None:
            yield "id", escaped
        elif word is not None:
            yield "id", word
        elif index is not None:
            yield "index", index
        elif constant is not None:
            yield "const", constant
        else:
            yield "sym", symbol


def read_netlist(path):
    with open(need_file(path)) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    stream = list(tokens(text))
    position = 0
    ports = {}
    instances = {}

    def expect(kind, value=None):
        nonlocal position
        if position >= len(stream):
            raise InputError(f"{path}: the netlist ends early")
        token = stream[position]
        if token[0] != kind or (value is not None and token[1] != value):
            raise InputError(f"{path}: unparsed netlist near token {position} {token!r}")
        position += 1
        return token[1]

    def net_name():
        nonlocal position
        name = expect("id")
        if position < len(stream) and stream[position][0] == "index":
            name += stream[position][1]
            position += 1
        return name

    def skip_statement():
        nonlocal position
        while stream[position] != ("sym", ";"):
            position += 1
        position += 1

    expect("id", "module")
    expect("id")
    skip_statement()
    while True:
        kind, word = stream[position]
        if kind != "id":
            raise InputError(f"{path}: unparsed netlist near token {position} {stream[position]!r}")
        if word == "endmodule":
            break
        if word in ("input", "output", "inout"):
            position += 1
            width = 1
            if stream[position][0] == "index":
                bounds = re.match(r"\[(\d+):(\d+)\]", stream[position][1])
                if not bounds:
                    raise InputError(f"{path}: unparsed port range {stream[position][1]}")
                high, low = int(bounds.group(1)), int(bounds.group(2))
                position += 1
                width = (high, low)
            name = expect("id")
            expect("sym", ";")
            if width == 1:
                ports[name] = word
            else:
                for bit in range(min(width), max(width) + 1):
                    ports[f"{name}[{bit}]"] = word
            continue
        if word == "wire":
            skip_statement()
            continue
        if word == "assign":
            raise InputError(f"{path}: assign statements are not handled")
        cell = expect("id")
        name = expect("id")
        expect("sym", "(")
        pins = {}
        while stream[position] != ("sym", ")"):
            expect("sym", ".")
            pin = expect("id")
            expect("sym", "(")
            if stream[position] == ("sym", "{"):
                position += 1
                bits = []
                while stream[position] != ("sym", "}"):
                    bits.append(net_name())
                    if stream[position] == ("sym", ","):
                        position += 1
                position += 1
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            elif stream[position] == ("sym", ")"):
                pass
            elif stream[position][0] == "const":
                raise InputError(f"{path}: constant on pin {pin} of {name}")
            else:
                pins[pin] = net_name()
            expect("sym", ")")
            if stream[position] == ("sym", ","):
                position += 1
        position += 1
        expect("sym", ";")
        if name in instances:
            raise InputError(f"{path}: instance {name} appears twice")
        instances[name] = (cell, pins)
    return ports, instances


def base_pin(pin):
    return pin.split("[", 1)[0]


# Connect the netlist

def connect(ports, netlist, cells):
    drivers = {}
    loads = {}
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads.setdefault(port, []).append(("port", port))
    for name, (cell, pins) in netlist.items():
        if cell not in cells:
            raise InputError(f"no Liberty view of cell {cell} ({name})")
        directions = cells[cell]["pins"]
        for pin, net in pins.items():
            direction = directions.get(pin, directions.get(base_pin(pin)))
            if direction is None:
                raise InputError(f"pin {pin} of {name} is not in the Liberty view of {cell}")
            if direction == "output":
                if net in drivers:
                    raise InputError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            elif direction == "input":
                loads.setdefault(net, []).append((name, pin))
            else:
                raise InputError(f"pin {pin} of {name} has direction {direction}")
    return drivers, loads


def single_input(cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["functions"].get(outputs[0], "")
    if function.replace(" ", "") in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})", f"(!{inputs[0]})"):
        return inputs[0]
    return None


def tied(net, drivers, netlist, cells):
    name = drivers.get(net, ("port", None))[0]
    return name != "port" and "input" not in cells[netlist[name][0]]["pins"].values()


def trace_clock(net, drivers, netlist, cells, tree):
    # Follow a clock pin's net back to its source, noting every cell passed
    seen = set()
    while True:
        if net in seen:
            raise InputError(f"clock net {net} loops")
        seen.add(net)
        if net not in drivers:
            raise InputError(f"clock net {net} has no driver")
        name, pin = drivers[net]
        if name == "port":
            if pin not in CLOCK_PORTS:
                raise InputError(f"a clock pin traces back to port {pin}")
            return pin
        tree.add(name)
        if name == REG_CLOCK_GATE:
            return "clk_reg"
        cell, pins = netlist[name]
        kind = cells[cell]["kind"]
        if kind == "clock_gate":
            net = pins["CLK"]
            continue
        through = single_input(cells[cell])
        if through is None:
            raise InputError(f"clock net {net} is driven by {name} ({cell}), no buffer or clock gate")
        net = pins[through]


def main():
    parser = argparse.ArgumentParser(description="Power of a signed-off run by group, clock domain and unit")
    parser.add_argument("signoff", help="the sign-off's output folder of the run")
    parser.add_argument("netlist", help="the final netlist that the sign-off read")
    arguments = parser.parse_args()
    try:
        tables = breakdown(arguments.signoff, arguments.netlist)
    except InputError as error:
        progress(f"FAIL: {error}")
        return 1
    print(tables)
    progress("PASS")
    return 0


def breakdown(folder, netlist_path):
    progress(f"reading {folder}")
    with open(need_file(os.path.join(folder, "report.json"))) as report_file:
        try:
            figures = json.load(report_file)["figures"]
        except (ValueError, KeyError):
            raise InputError("report.json holds no figures")
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            raise InputError(f"report.json has no figure {key}")
    power = read_instances(os.path.join(folder, "power", "instances.tsv"))
    progress(f"{len(power)} instances in instances.tsv")
    pin_count, unannotated = read_power_log(folder)
    progress(f"the power run annotated {pin_count - unannotated} of {pin_count} pins")
    cells = {}
    for library in read_libraries(folder):
        read_liberty(library, cells)
    progress(f"{len(cells)} cells in the Liberty views")
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    progress(f"{len(activity)} pins and ports with activity")
    ports, netlist = read_netlist(netlist_path)
    progress(f"{len(netlist)} instances and {len(ports)} port bits in the netlist")
    drivers, loads = connect(ports, netlist, cells)

    # Match the netlist against the power table
    physical = set()
    for name, entry in power.items():
        if name in netlist:
            if netlist[name][0] != entry["cell"]:
                raise InputError(f"{name} is {netlist[name][0]} in the netlist, {entry['cell']} in instances.tsv")
        elif re.match(r"sg13g2_(fill|decap)", entry["cell"]) and entry["total"] == 0.0:
            physical.add(name)
        else:
            raise InputError(f"{name} ({entry['cell']}) of instances.tsv is not in the netlist")
    missing = [name for name in netlist if name not in power]
    if missing:
        raise InputError(f"{len(missing)} instances have no power, {missing[0]} first")

    # Sort instances by kind
    macros = {name for name, (cell, _) in netlist.items() if cell.startswith("RM_IHPSG13_")}
    registers = {name for name, (cell, _) in netlist.items() if cells[cell]["kind"] == "register"}
    latches = [name for name, (cell, _) in netlist.items() if cells[cell]["kind"] == "latch"]
    if latches:
        raise InputError(f"{len(latches)} latches, {latches[0]} first, are not classified")

    # Trace every clock pin back to its source
    clock_tree = set()
    domain_of = {}
    gated = set()
    sink_of = {}
    macro_ports = {}
    for name in sorted(registers | macros):
        cell, pins = netlist[name]
        for pin in sorted(cells[cell]["clock_pins"]):
            if pin not in pins or tied(pins[pin], drivers, netlist, cells):
                continue
            path = set()
            source = trace_clock(pins[pin], drivers, netlist, cells, path)
            clock_tree |= path
            sink_of.setdefault(pins[pin], []).append(name)
            if name in registers:
                if any(".u_gate_" in cell for cell in path):
                    gated.add(name)
                if name in domain_of and domain_of[name] != source:
                    raise InputError(f"register {name} has clocks from {domain_of[name]} and {source}")
                domain_of[name] = source
            elif "BIST" not in pin:
                macro_ports[(name, pin[0])] = source
    for name in macros:
        sources = {source for (macro, _), source in macro_ports.items() if macro == name}
        if not sources:
            raise InputError(f"macro {name} has no traced clock")
        domain_of[name] = sources.pop() if len(sources) == 1 else "mixed"
    for name in clock_tree:
        if not CLOCK_NAME.match(name):
            raise InputError(f"{name} is on a clock net but not named as a clock tree cell")
    for name in netlist:
        if CLOCK_NAME.match(name) and name not in clock_tree:
            raise InputError(f"{name} is named as a clock tree cell but drives no clock pin")
    tree_domain = {}
    for name in clock_tree:
        cell, pins = netlist[name]
        if name == REG_CLOCK_GATE:
            tree_domain[name] = "clk_reg"
            continue
        input_pin = "CLK" if cells[cell]["kind"] == "clock_gate" else single_input(cells[cell])
        tree_domain[name] = trace_clock(pins[input_pin], drivers, netlist, cells, set())
    progress(f"{len(registers)} registers, {len(macros)} macros and {len(clock_tree)} clock tree cells traced")

    # Name the unit of each register, macro and clock gate
    def unit_of(name):
        for pattern, label in UNIT_RULES:
            match = pattern.match(name)
            if match:
                return label(match)
        raise InputError(f"no unit for {name}")

    unit = {name: unit_of(name) for name in registers | macros}
    for name, (cell, _) in netlist.items():
        if "output" not in cells[cell]["pins"].values():
            physical.add(name)
    logic = set(netlist) - registers - macros - clock_tree - physical
    clock_gates = {name for name in clock_tree if cells[netlist[name][0]]["kind"] == "clock_gate"}

    # Label every endpoint of the fan-out walk
    domain_index = {domain: bit for bit, domain in enumerate(DOMAINS)}
    unit_index = {name: bit for bit, name in enumerate(UNIT_ORDER)}
    endpoint_domain = {}
    endpoint_unit = {}
    for name in registers:
        cell, pins = netlist[name]
        for pin in pins:
            if pin not in cells[cell]["clock_pins"]:
                endpoint_domain[(name, pin)] = 1 << domain_index[domain_of[name]]
                endpoint_unit[(name, pin)] = 1 << unit_index[unit[name]]
    for name in macros:
        cell, pins = netlist[name]
        for pin in pins:
            side = pin[0]
            if (name, side) not in macro_ports:
                raise InputError(f"pin {pin} of macro {name} has no clocked side")
            endpoint_domain[(name, pin)] = 1 << domain_index[macro_ports[(name, side)]]
            endpoint_unit[(name, pin)] = 1 << unit_index[unit[name]]
    for name in clock_gates:
        cell, pins = netlist[name]
        for pin in pins:
            if pin != "CLK":
                endpoint_domain[(name, pin)] = 1 << domain_index[tree_domain[name]]
                endpoint_unit[(name, pin)] = 1 << unit_index[unit_of(name)]

    # Walk the fan-out of every logic cell to the first register or macro input
    reach = {}

    def net_reach(start):
        stack = [(start, False)]
        on_path = set()
        while stack:
            net, expanded = stack.pop()
            if net in reach:
                continue
            followers = []
            for load, pin in loads.get(net, []):
                if load in logic:
                    cell, pins = netlist[load]
                    followers += [out for out_pin, out in pins.items() if cells[cell]["pins"][base_pin(out_pin)] == "output"]
            if not expanded:
                if net in on_path:
                    raise InputError(f"combinational loop through net {net}")
                on_path.add(net)
                stack.append((net, True))
                stack += [(follower, False) for follower in followers if follower not in reach]
                continue
            on_path.discard(net)
            domains = units = 0
            output = False
            for load, pin in loads.get(net, []):
                if load == "port":
                    output = True
                elif load in logic or load in physical:
                    continue
                elif (load, pin) in endpoint_domain:
                    domains |= endpoint_domain[(load, pin)]
                    units |= endpoint_unit[(load, pin)]
                elif load not in clock_tree:
                    raise InputError(f"net {net} reaches pin {pin} of {load}, no endpoint")
            for follower in followers:
                follower_domains, follower_units, follower_output = reach[follower]
                domains |= follower_domains
                units |= follower_units
                output = output or follower_output
            reach[net] = (domains, units, output)
        return reach[start]

    def masks_of(name):
        cell, pins = netlist[name]
        domains = units = 0
        output = False
        for pin, net in pins.items():
            if cells[cell]["pins"][base_pin(pin)] == "output":
                pin_domains, pin_units, pin_output = net_reach(net)
                domains |= pin_domains
                units |= pin_units
                output = output or pin_output
        return domains, units, output

    logic_domain = {}
    logic_unit = {}
    for name in sorted(logic):
        domains, units, output = masks_of(name)
        members = [domain for domain in DOMAINS if domains >> domain_index[domain] & 1]
        logic_domain[name] = members[0] if len(members) == 1 else ("mixed" if members else "outputs")
        reached = [label for label in UNIT_ORDER if units >> unit_index[label] & 1]
        logic_unit[name] = reached[0] if len(reached) == 1 else (SHARED_UNIT if reached else OUTPUT_UNIT)
    progress(f"{len(logic)} logic cells walked to their endpoints")

    def milliwatts(names, field="total"):
        return sum(power[name][field] for name in names) * 1e3

    output = []

    # Groups
    groups = [
        ("Clock tree", clock_tree, "clock_power_mw"),
        ("Registers", registers, "sequential_power_mw"),
        ("Combinational logic", logic, "combinational_power_mw"),
        ("Macros", macros, "macro_power_mw"),
    ]
    grouped = sum(len(members) for _, members, _ in groups) + len(physical)
    if grouped != len(power):
        raise InputError(f"the groups hold {grouped} instances, instances.tsv {len(power)}")
    total = sum(milliwatts(members) for _, members, _ in groups) + milliwatts(physical)
    if abs(total - figures["power_mw"]) > SUM_TOLERANCE_MW:
        raise InputError(f"the groups add up to {total:.3f} mW, report.json gives {figures['power_mw']:.3f} mW")
    progress(f"the groups add up to {total:.3f} mW against {figures['power_mw']:.3f} mW")
    rows = []
    for label, members, figure in groups:
        rows.append([
            label, f"{len(members):,}", f"{milliwatts(members, 'internal'):.2f}", f"{milliwatts(members, 'switching'):.2f}",
            f"{milliwatts(members):.2f}", f"{100 * milliwatts(members) / total:.1f}", f"{figures[figure]:.2f}",
        ])
    rows.append(["Fillers and antenna diodes", f"{len(physical):,}"]
                + [f"{round(milliwatts(physical, field), 2) + 0.0:.2f}" for field in ("internal", "switching", "total")]
                + ["0.0", ""])
    rows.append(["Total", f"{len(power):,}", f"{milliwatts(power, 'internal'):.2f}",
                 f"{milliwatts(power, 'switching'):.2f}", f"{total:.2f}", "100.0", f"{figures['power_mw']:.2f}"])
    output.append(list_table(
        "Power by group", ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Total (mW)", "Share (%)", "Sign-off group (mW)"], rows))

    # Clock domains
    rows = []
    columns = {
        "Registers": lambda domain: [name for name in registers if domain_of[name] == domain],
        "Clock tree": lambda domain: [name for name in clock_tree if tree_domain[name] == domain],
        "Logic": lambda domain: [name for name in logic_domain if logic_domain[name] == domain],
        "Macros": lambda domain: [name for name in macros if domain_of[name] == domain],
    }
    domain_total = 0.0
    for domain in DOMAINS + ["mixed", "outputs"]:
        figures_row = [milliwatts(select(domain)) for select in columns.values()]
        if not any(select(domain) for select in columns.values()):
            continue
        domain_total += sum(figures_row)
        rows.append([f"``{domain}``" if domain in DOMAINS else domain.capitalize()]
                    + [f"{value:.2f}" for value in figures_row] + [f"{sum(figures_row):.2f}"])
    rows.append(["Total"] + [f"{sum(milliwatts(select(domain)) for domain in DOMAINS + ['mixed', 'outputs']):.2f}"
                             for select in columns.values()] + [f"{domain_total:.2f}"])
    output.append(list_table(
        "Power by clock domain (mW)", ["Domain", "Registers", "Clock tree", "Logic", "Macros", "Total"], rows))

    # Register activity
    def toggles(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            raise InputError(f"no activity for {key}")
        return activity[key][0]

    # Check each traced domain against the clock pin's own rate. A register
    # behind a register clock gate sees at most its domain's rate.
    for name in registers:
        expected = 2.0 * FREQUENCY_HZ[domain_of[name]]
        rate = toggles(name, "CLK")
        if name in gated:
            if rate > (1.0 + CLOCK_RATE_TOLERANCE) * expected:
                raise InputError(f"{name} is traced to {domain_of[name]} through a clock gate but its clock pin toggles {rate:.4g} times a second")
            continue
        if abs(rate - expected) > CLOCK_RATE_TOLERANCE * expected:
            raise InputError(f"{name} is traced to {domain_of[name]} but its clock pin toggles {toggles(name, 'CLK'):.4g} times a second")
    progress(f"every register's clock pin toggles within {100 * CLOCK_RATE_TOLERANCE:.0f}% of its domain's rate")

    changes = {}
    for name in registers:
        clock_rate = FREQUENCY_HZ[domain_of[name]]
        changes[name] = toggles(name, "Q") / clock_rate if clock_rate > 0 else 0.0
    holding = {name for name in registers if changes[name] < HOLD_FRACTION}
    progress(f"{len(holding)} of {len(registers)} registers change in under 1 cycle in 8")

    # Units
    rows = []
    unit_total = 0.0
    for label in UNIT_ORDER + [SHARED_UNIT, OUTPUT_UNIT]:
        members = [name for name in registers if unit[name] == label]
        memories = [name for name in macros if unit[name] == label]
        gates = [name for name in logic_unit if logic_unit[name] == label]
        values = [milliwatts(members), milliwatts(gates), milliwatts(memories)]
        if not (members or memories or gates):
            continue
        unit_total += sum(values)
        rows.append([label] + [f"{value:.2f}" for value in values] + [f"{sum(values):.2f}"])
    tree_power = milliwatts(clock_tree)
    unit_total += tree_power
    rows.append(["Clock tree", "", "", "", f"{tree_power:.2f}"])
    rows.append(["Total", f"{milliwatts(registers):.2f}", f"{milliwatts(logic_unit):.2f}", f"{milliwatts(macros):.2f}", f"{unit_total:.2f}"])
    output.append(list_table(
        "Power by unit (mW)", ["Unit", "Registers", "Logic", "Macros", "Total"], rows))

    # Clock pin share of the leaf nets
    leaf_share = {}
    for net, sinks in sink_of.items():
        driver = drivers[net][0]
        if driver in clock_tree:
            pin_count = len(loads.get(net, []))
            for sink in sinks:
                leaf_share[sink] = leaf_share.get(sink, 0.0) + power[driver]["switching"] * 1e3 / pin_count

    # Registers by unit
    rows = []
    totals = [0, 0, 0, 0.0, 0.0, 0.0]
    for label in UNIT_ORDER:
        members = [name for name in registers if unit[name] == label]
        if not members:
            continue
        every_edge = [name for name in members if "$_DFF_" in name]
        held = [name for name in members if name in holding]
        share = sum(leaf_share.get(name, 0.0) for name in held)
        values = [len(members), len(every_edge), len(held), milliwatts(members), milliwatts(held), share]
        totals = [old + new for old, new in zip(totals, values)]
        rows.append([label, f"{values[0]:,}", f"{values[1]:,}", f"{values[2]:,}",
                     f"{values[3]:.2f}", f"{values[4]:.2f}", f"{values[5]:.2f}"])
    rows.append(["Total", f"{totals[0]:,}", f"{totals[1]:,}", f"{totals[2]:,}",
                 f"{totals[3]:.2f}", f"{totals[4]:.2f}", f"{totals[5]:.2f}"])
    output.append(list_table(
        "Registers by unit",
        ["Unit", "Registers", "Load on every edge", "Change in under 1 cycle in 8", "Register power (mW)",
         "Power of those that change in under 1 in 8 (mW)", "Their share of leaf clock switching (mW)"], rows))

    # Gating candidates
    rows = []
    reset_sources = set()
    for name in registers:
        cell, pins = netlist[name]
        net = pins.get("RESET_B")
        if net:
            while net in drivers and drivers[net][0] in logic:
                load_cell, load_pins = netlist[drivers[net][0]]
                through = single_input(cells[load_cell])
                if through is None:
                    break
                net = load_pins[through]
            if net in drivers and drivers[net][0] in registers:
                reset_sources.add(drivers[net][0])
    crossing = set()
    for name in registers:
        cell, pins = netlist[name]
        domains = 0
        for pin in ("Q", "Q_N"):
            if pin in pins:
                domains |= net_reach(pins[pin])[0]
        if domains & ~(1 << domain_index[domain_of[name]]):
            crossing.add(name)

    def reason(name):
        if name in reset_sources or RESET_SYNCHRONIZER_NAME.search(name):
            return "reset path"
        if SYNCHRONIZER_NAME.search(name):
            return "synchronizer"
        if name in crossing:
            return "crossing source"
        if LANE_UNIT.match(unit[name]) and ("$_DFF_" in name or ACCUMULATOR_NAME.search(name)):
            return "lane pipeline"
        return None

    kept = {}
    for name in holding:
        kept.setdefault(reason(name), []).append(name)
    for label in UNIT_ORDER:
        members = [name for name in kept.get(None, []) if unit[name] == label]
        if not members:
            continue
        register_power = milliwatts(members)
        share = sum(leaf_share.get(name, 0.0) for name in members)
        rows.append([label, f"{len(members):,}", f"{register_power:.2f}", f"{share:.2f}", f"{register_power + share:.2f}"])
    candidates = kept.get(None, [])
    candidate_power = milliwatts(candidates)
    candidate_share = sum(leaf_share.get(name, 0.0) for name in candidates)
    rows.append(["Total", f"{len(candidates):,}", f"{candidate_power:.2f}", f"{candidate_share:.2f}",
                 f"{candidate_power + candidate_share:.2f}"])
    output.append(list_table(
        "Holding registers that can be gated",
        ["Unit", "Registers", "Register power (mW)", "Leaf clock share (mW)", "Upper bound of the saving (mW)"], rows))
    # Estimate the saving of gating them
    loaded = sum((milliwatts([name]) + leaf_share.get(name, 0.0)) * changes[name] for name in candidates)
    gates = sorted(clock_gates)
    gate_power = milliwatts(gates) / len(gates)
    new_gates = -(-len(candidates) // REGISTERS_PER_GATE)
    needed = figures["power_mw"] - GOAL_MW
    estimate = candidate_power + candidate_share - loaded - new_gates * gate_power
    rows = [
        ["Register power of the holding registers that can be gated", f"{candidate_power:.2f}"],
        ["Their share of leaf clock switching", f"{candidate_share:.2f}"],
        ["Upper bound, gated in every cycle", f"{candidate_power + candidate_share:.2f}"],
        ["Less the cycles in which they change", f"-{loaded:.2f}"],
        [f"Less {new_gates:,} new clock gates, one for every {REGISTERS_PER_GATE} registers, "
         f"at {1e3 * gate_power:.1f} uW each, the mean of the {len(gates)} present gates", f"-{new_gates * gate_power:.2f}"],
        ["Estimate of the saving", f"{estimate:.2f}"],
        [f"Saving needed, {figures['power_mw']:.1f} mW down to {GOAL_MW} mW", f"{needed:.2f}"],
        ["Estimate less the saving needed", f"{estimate - needed:+.2f}"],
    ]
    output.append(list_table("Estimate of the saving", ["Item", "Power (mW)"], rows))
    progress(f"estimate {estimate:.2f} mW against {needed:.2f} mW needed")

    rows = []
    for label in ("lane pipeline", "synchronizer", "crossing source", "reset path"):
        members = kept.get(label, [])
        counts = {}
        for name in members:
            counts[unit[name]] = counts.get(unit[name], 0) + 1
        places = ", ".join(f"{place} {count}" for place, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])))
        rows.append([label.capitalize(), f"{len(members):,}", f"{milliwatts(members):.2f}", places])
    output.append(list_table(
        "Holding registers left ungated", ["Kind", "Registers", "Register power (mW)", "Units"], rows))

    # Memory enables
    rows = []
    for name in sorted(macros):
        for side in ("A", "B"):
            if (name, side) not in macro_ports:
                continue
            clock = toggles(name, f"{side}_CLK") / 2.0
            enable = activity.get(f"{name}.{side}_MEN")
            reads = activity.get(f"{name}.{side}_REN")
            writes = activity.get(f"{name}.{side}_WEN")
            if enable is None or reads is None or writes is None:
                raise InputError(f"no enable activity for {name} port {side}")
            rows.append([f"``{name}`` {side}", f"``{macro_ports[(name, side)]}``", f"{100 * enable[1]:.1f}",
                         f"{100 * reads[1]:.1f}", f"{100 * writes[1]:.1f}",
                         f"{enable[0] / clock if clock else 0:.3f}"])
    output.append(list_table(
        "Macro enables",
        ["Macro port", "Clock", "Enable high (%)", "Read high (%)", "Write high (%)", "Enable toggles per cycle"], rows))
    return "\n\n".join(output)


def list_table(title, header, rows):
    lines = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}".rstrip() for value in row[1:]]
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
