#!/usr/bin/env python3
"""Read-back of the hand-off views"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

# Largest difference between a port's slack from the views and from the flat
# layout, both with the same insertion delays
TOLERANCE_NS = 0.05
CORNERS = ("slow", "fast")
MODE = "func"


class CheckError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def sdc_commands(text):
    """Commands of a written SDC, with continued lines joined"""
    return [line.strip() for line in re.sub(r"\\\n\s*", " ", text).splitlines() if line.strip()]


def lef_pins(text, design):
    """Signal pins of the abstract, in order, as (name, direction)"""
    macro = re.search(rf"\nMACRO {design}\n(.*?)\nEND {design}\n", text, re.S)
    if not macro:
        raise CheckError(f"the abstract defines no macro {design}")
    pins = []
    for name, direction, use in re.findall(r"\n  PIN (\S+)\n    DIRECTION (\w+) ;\n    USE (\w+) ;", macro.group(1)):
        if use in ("SIGNAL", "CLOCK"):
            pins.append((name, direction.lower()))
    if not pins:
        raise CheckError("the abstract has no signal pins")
    return pins


def write_wrapper(pins, path):
    """A top that wires every pin of the block out to a port of its own name"""
    buses = {}
    for name, direction in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if index is not None:
            entry[1].append(index)
    lines = [f"module afc_readback ({', '.join(buses)});"]
    for base, (direction, indices) in buses.items():
        width = f" [{max(indices)}:{min(indices)}]" if indices else ""
        lines.append(f"  {direction}{width} {base};")
    lines.append("  afc_top u_block (")
    lines.append(",\n".join(f"    .{base}({base})" for base in buses))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def port_clocks(commands):
    """Clocks of the written constraints and the clock of each port's delays"""
    clocks = {}
    generated = {}
    ports = {}
    for command in commands:
        match = re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$", command)
        if match:
            clocks[match.group(1)] = (match.group(3), float(match.group(2)))
            continue
        match = re.match(r"create_generated_clock -name (\S+) -source \[get_ports \{(\S+)\}\] -edges \{(\d+) \d+ (\d+)\}",
                         command)
        if match:
            generated[match.group(1)] = (match.group(2), (int(match.group(4)) - int(match.group(3))) // 2)
            continue
        match = re.match(r"set_(input|output)_delay .* -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$", command)
        if match:
            ports.setdefault((match.group(3), match.group(1)), match.group(2))
    for name, (source, cycles) in generated.items():
        masters = [clock for clock, (port, _) in clocks.items() if port == source]
        if len(masters) != 1 or cycles < 1:
            raise CheckError(f"cannot find the source clock of {name}")
        generated[name] = (masters[0], cycles)
    return clocks, generated, ports


def budgets(limits, pins, ports, generated):
    """One row for each budgeted port: port, direction, clock, min, max, cycles, own clock, group"""
    entries = [entry for entry in limits.get("timing", {}).get("port", [])
               if MODE in entry.get("modes", [MODE])]
    rows = []
    for name, direction in pins:
        key = f"{direction}_ns"
        base = re.sub(r"\[\d+\]$", "", name)
        bound = [entry for entry in entries
                 if key in entry and (fnmatch.fnmatchcase(name, entry["name"]) or fnmatch.fnmatchcase(base, entry["name"]))]
        if not bound:
            continue
        entry = bound[0]
        clock = ports.get((name, direction))
        if clock is None:
            raise CheckError(f"{name} has a budget but no {direction} delay in the constraints")
        own_clock = clock
        cycles = 1
        if clock in generated:
            clock, cycles = generated[clock]
        low, high = entry[key]
        rows.append((name, direction, clock, low, high, cycles, own_clock, f"{entry['name']} {direction}"))
    if not rows:
        raise CheckError("no port has a budget in the limits")
    return rows


def views_constraints(commands, clocks, path):
    """Clocks, uncertainty, derates, drivers, loads and case analysis for the top of the views"""
    kept = []
    for command in commands:
        words = command.split()
        if words[0] == "create_clock":
            kept.append(command)
        elif words[0] in ("set_clock_uncertainty", "set_propagated_clock"):
            if re.search(r"\b(" + "|".join(map(re.escape, clocks)) + r")\b", command):
                kept.append(command)
        elif words[0] in ("set_driving_cell", "set_load", "set_case_analysis") and "[get_ports" in command:
            kept.append(command)
        elif words[0] == "set_timing_derate":
            kept.append(command)
    with open(path, "w") as handle:
        handle.write("# Clocks and port environment of the hand-off constraints\n")
        handle.write("\n".join(kept) + "\n")


def aligned_constraints(commands, rows, path):
    """The written constraints without the budgeted ports' delays"""
    budgeted = {row[0] for row in rows}
    kept = []
    for command in commands:
        match = re.match(r"set_(?:input|output)_delay .*\[get_ports \{(\S+)\}\]$", command)
        if not (match and match.group(1) in budgeted):
            kept.append(command)
    with open(path, "w") as handle:
        handle.write("# Hand-off constraints without the budgeted ports' delays\n")
        handle.write("\n".join(kept) + "\n")


def run_session(side, corner, work, views, final, timer):
    environment = dict(os.environ, SIDE=side, CORNER=corner, VIEWS=views, WORK=work,
                       FINAL_DIR=final, FINAL_DB=os.path.join(final, os.environ["DESIGN_NAME"] + ".odb"))
    log = open(os.path.join(work, f"{side}_{corner}.log"), "w")
    return side, corner, log, subprocess.Popen(timer.split() + ["scripts/handoff_timing.tcl"], env=environment,
                                               stdout=log, stderr=subprocess.STDOUT)


def finish(jobs):
    failed = []
    for side, corner, log, process in jobs:
        process.wait()
        log.close()
        text = read(log.name)
        if process.returncode != 0 or "handoff_timing: FAIL" in text:
            failed.append(f"{side} {corner}: " + (re.findall(r"handoff_timing: FAIL: .*", text) or [text.strip()[-300:]])[0])
        else:
            print(f"check_handoff: {side} at the {corner} corner timed")
    if failed:
        raise CheckError("; ".join(failed))


def run_sessions(work, views, final, timer):
    """Fresh timing sessions, two at a time: the views of each corner first,
    since the aligned flat timing takes their insertion delays"""
    finish([run_session("views", corner, work, views, final, timer) for corner in CORNERS])
    for corner in CORNERS:
        finish([run_session(side, corner, work, views, final, timer) for side in ("layout", "aligned")])


def results(path):
    facts = {"port": {}, "latency": {}, "pin": {}, "obstruction": [], "timing_pin": {}, "size": None}
    for line in read(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "port":
            facts["port"][words[1]] = tuple(None if value == "none" else float(value) for value in words[3:5])
        elif words[0] == "latency":
            facts["latency"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "pin":
            facts["pin"][words[1]] = (words[2], words[3].split(",") if len(words) > 3 else [])
        elif words[0] == "timing_pin":
            facts["timing_pin"][words[1]] = words[2]
        elif words[0] == "obstruction":
            facts["obstruction"].append((words[1], *map(float, words[2:6])))
        elif words[0] == "size":
            facts["size"] = (float(words[1]), float(words[2]))
    return facts


def layout_outline(def_path, tech_lef):
    """Die size and the keep-out that is blocked on every routing layer, in um"""
    units = None
    die = None
    blocked = {}
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = list(map(float, re.findall(r"-?\d+", line)))
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("BLOCKAGES"):
                for line in handle:
                    if line.startswith("END BLOCKAGES"):
                        break
                    match = re.search(r"LAYER (\S+) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                    if match:
                        box = tuple(float(value) / units for value in match.groups()[1:])
                        blocked.setdefault(box, set()).add(match.group(1))
            elif line.startswith("SPECIALNETS"):
                break
    layers = re.findall(r"\nLAYER (\S+)\s+TYPE\s+ROUTING", read(tech_lef))
    if units is None or die is None:
        raise CheckError(f"{def_path} gives no die")
    die = (die[0] / units, die[1] / units)
    keepouts = [box for box, names in blocked.items() if set(layers) <= names]
    if len(keepouts) != 1:
        raise CheckError(f"{def_path} has {len(keepouts)} areas blocked on every layer, not one keep-out")
    return die, keepouts[0], layers


def check_abstract(facts, die, keepout, layers, limits, failures):
    size = facts["size"]
    print(f"check_handoff: abstract {size[0]:.2f} x {size[1]:.2f} um, die {die[0]:.2f} x {die[1]:.2f} um")
    if abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        failures.append(f"the abstract is {size[0]} x {size[1]} um, the die {die[0]} x {die[1]} um")

    signal_pins = {name for name, (kind, _) in facts["pin"].items() if kind in ("SIGNAL", "CLOCK")}
    timing_pins = set(facts["timing_pin"])
    for name in sorted(signal_pins ^ timing_pins):
        where = "abstract" if name in signal_pins else "timing view"
        failures.append(f"pin {name} is only in the {where}")
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer")
    if top_layer not in layers or supply_layer not in layers:
        raise CheckError("the limits name no routing layers of the kit")
    allowed = set(layers[:layers.index(top_layer) + 1])
    for name, (kind, pin_layers) in sorted(facts["pin"].items()):
        wanted = {supply_layer} if kind in ("POWER", "GROUND") else allowed
        if not pin_layers or not set(pin_layers) <= wanted:
            failures.append(f"pin {name} lies on {','.join(pin_layers) or 'no layer'}")
    supplies = sorted(name for name, (kind, _) in facts["pin"].items() if kind in ("POWER", "GROUND"))
    print(f"check_handoff: {len(signal_pins)} signal pins in both views, supply pins {', '.join(supplies)} on {supply_layer}")
    if len(supplies) < 2:
        failures.append("the abstract has no power and ground pins")

    left, bottom, right, top = keepout
    before = len(failures)
    covered = set()
    for layer, x0, y0, x1, y1 in facts["obstruction"]:
        covered.add(layer)
        if x0 < right - 0.001 and x1 > left + 0.001 and y0 < top - 0.001 and y1 > bottom + 0.001:
            failures.append(f"an obstruction on {layer} reaches into the keep-out")
    free_above = layers[layers.index(supply_layer) + 1:]
    for layer in sorted(covered & set(free_above)):
        failures.append(f"the abstract blocks {layer}, which the chip's grid needs")
    for layer in ["OVERLAP"] + sorted(allowed | {supply_layer}, key=layers.index):
        if layer not in covered:
            failures.append(f"the abstract does not block {layer}")
    if len(failures) == before:
        print(f"check_handoff: keep-out {left:.2f} {bottom:.2f} {right:.2f} {top:.2f} free on every layer, "
              f"{', '.join(free_above) or 'no layer'} left to the chip")


def compare(rows, model, flat, signed, failures):
    """Worst slack of each port group from the views, from the flat layout
    with the same insertion delays, and from the flat layout with the
    written constraints"""
    lines = [f"{'Ports':<20} {'Corner':<6} {'Check':<5} {'Views':>7} {'Flat':>7} {'Diff':>7} {'Written':>8}"]
    groups = {}
    for row in rows:
        groups.setdefault(row[7], []).append(row[0])
    for corner in CORNERS:
        for group, ports in groups.items():
            for index, check in enumerate(("setup", "hold")):
                worst = {}
                largest = 0.0
                for port in ports:
                    slacks = [side[corner]["port"].get(port, (None, None))[index] for side in (model, flat, signed)]
                    if None in slacks:
                        if any(slack is not None for slack in slacks):
                            failures.append(f"{port} {check} is timed on some sides only at the {corner} corner")
                        continue
                    views_slack, flat_slack, _ = slacks
                    if views_slack < 0:
                        failures.append(f"{port} misses its {check} budget by {-views_slack:.3f} ns at the {corner} corner")
                    difference = views_slack - flat_slack
                    if abs(difference) > abs(largest):
                        largest = difference
                    if abs(difference) > TOLERANCE_NS:
                        failures.append(f"{port} {check} slack from the views differs by {difference:+.3f} ns "
                                        f"from the flat timing at the {corner} corner")
                    for name, slack in zip(("views", "flat", "signed"), slacks):
                        worst[name] = min(worst.get(name, slack), slack)
                if worst:
                    lines.append(f"{group:<20} {corner:<6} {check:<5} {worst['views']:>7.3f} {worst['flat']:>7.3f} "
                                 f"{largest:>+7.3f} {worst['signed']:>8.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--final", required=True, help="folder of the final layout and its parasitics")
    parser.add_argument("--limits", required=True, help="limits with the port budgets")
    parser.add_argument("--report", required=True, help="report to write")
    arguments = parser.parse_args()

    failures = []
    try:
        for name in ("TIMER", "DESIGN_NAME", "TECH_LEF", "SLOW_LIB", "FAST_LIB", "MACRO_SLOW_LIBS", "MACRO_FAST_LIBS"):
            if not os.environ.get(name):
                raise CheckError(f"{name} is not set")
        design = os.environ["DESIGN_NAME"]
        views = os.path.abspath(arguments.views)
        final = os.path.abspath(arguments.final)
        work = os.path.join(views, "readback")
        os.makedirs(work, exist_ok=True)

        # Check that every view is there
        expected = [f"{design}.gds", f"{design}.lef", f"{design}.v", "func.sdc", "shift.sdc"]
        for corner in CORNERS:
            expected += [f"{design}_{corner}.lib", f"{design}_{corner}.spef", f"clock_tree_{corner}.rpt"]
        for name in expected:
            if not os.path.isfile(os.path.join(views, name)) or os.path.getsize(os.path.join(views, name)) == 0:
                raise CheckError(f"the view {name} is missing or empty")
        print(f"check_handoff: {len(expected)} views in {views}")

        # Build the top of the views and its constraints
        try:
            limits = tomllib.loads(read(arguments.limits))
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"cannot parse {arguments.limits}: {error}")
        pins = lef_pins(read(os.path.join(views, f"{design}.lef")), design)
        write_wrapper(pins, os.path.join(work, "wrapper.v"))
        commands = sdc_commands(read(os.path.join(views, "func.sdc")))
        if any("/opt/signoff" in command or command.startswith("source") for command in commands):
            failures.append("func.sdc sources another file")
        clocks, generated, ports = port_clocks(commands)
        rows = budgets(limits, pins, ports, generated)
        with open(os.path.join(work, "budgets.txt"), "w") as handle:
            for row in rows:
                handle.write(" ".join(map(str, row[:7])) + "\n")
        views_constraints(commands, clocks, os.path.join(work, "views.sdc"))
        aligned_constraints(commands, rows, os.path.join(work, "aligned.sdc"))
        print(f"check_handoff: {len(rows)} budgeted ports, clocks {', '.join(clocks)}"
              + "".join(f", {name} as {cycles} cycles of {master}" for name, (master, cycles) in generated.items()))

        # Time the ports from the views and from the flat layout
        run_sessions(work, views, final, os.environ["TIMER"])
        model = {corner: results(os.path.join(work, f"views_{corner}.txt")) for corner in CORNERS}
        flat = {corner: results(os.path.join(work, f"aligned_{corner}.txt")) for corner in CORNERS}
        signed = {corner: results(os.path.join(work, f"layout_{corner}.txt")) for corner in CORNERS}

        # Check the abstract against the layout
        die, keepout, layers = layout_outline(os.path.join(final, f"{design}.def"), os.environ["TECH_LEF"])
        check_abstract(model["slow"], die, keepout, layers, limits, failures)

        # Check that the fast view has the fast corner's delays. Every clock
        # reaches its last register there before it reaches its first one at
        # the slow corner, which a view written with both corners loaded
        # breaks.
        for clock, (early, late) in model["slow"]["latency"].items():
            fast = model["fast"]["latency"].get(clock)
            if fast is None or fast[1] >= early:
                failures.append(f"the fast view is not faster than the slow one: {clock} reaches its registers in "
                                f"{fast[0] if fast else 0:.3f} to {fast[1] if fast else 0:.3f} ns there, "
                                f"and in {early:.3f} to {late:.3f} ns at the slow corner")
            else:
                print(f"check_handoff: {clock} insertion {fast[0]:.3f} to {fast[1]:.3f} ns in the fast view, "
                      f"{early:.3f} to {late:.3f} ns in the slow view")

        # Compare the slacks and the insertion delays
        lines = [f"Hand-off views read back against the flat timing, mode {MODE}", "",
                 f"Views: {views}", f"Layout: {final}", ""]
        lines.append(f"{'Clock':<10} {'Corner':<6} {'Views earliest':>14} {'latest':>8} {'middle':>8} {'Flat reference':>14}")
        for corner in CORNERS:
            for clock, (early, late) in model[corner]["latency"].items():
                reference = signed[corner]["latency"].get(clock)
                flat_text = f"{(reference[0] + reference[1]) / 2:>14.3f}" if reference else f"{'-':>14}"
                lines.append(f"{clock:<10} {corner:<6} {early:>14.3f} {late:>8.3f} {(early + late) / 2:>8.3f} {flat_text}")
        lines.append("")
        lines += compare(rows, model, flat, signed, failures)
        lines.append("")
        lines.append("Slacks in ns, worst of each group. Views and Flat count the budgets from the middle of the")
        lines.append("views' insertion delays. Diff is the largest difference of one port, views less flat.")
        lines.append("Written is the flat timing with the written constraints, whose budgets count from the")
        lines.append("register nearest the mean clock arrival.")
        lines.append(f"A port passes with a slack of 0 or more from the views, within {TOLERANCE_NS} ns of the flat timing.")
        for line in lines:
            print(f"check_handoff: {line}" if line else "check_handoff:")
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"check_handoff: wrote {arguments.report}")
    except CheckError as error:
        failures.append(str(error))

    for failure in failures[:40]:
        print(f"check_handoff: FAIL: {failure}")
    if len(failures) > 40:
        print(f"check_handoff: FAIL: {len(failures) - 40} more")
    if failures:
        sys.exit(1)
    print("check_handoff: PASS")


if __name__ == "__main__":
    main()
