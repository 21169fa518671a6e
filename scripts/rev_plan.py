#!/usr/bin/env python3
"""Spare cell plan of a metal-only revision"""

import argparse
import csv
import re
import sys

PINS = {
    "inv1": (["A"], "Y"), "inv4": (["A"], "Y"),
    "nand2": (["A", "B"], "Y"), "nor2": (["A", "B"], "Y"),
    "aoi21": (["A1", "A2", "B1"], "Y"), "oai21": (["A1", "A2", "B1"], "Y"),
    "xor2": (["A", "B"], "X"), "xnor2": (["A", "B"], "Y"),
    "mux2": (["A0", "A1", "S"], "X"),
}
# A gate of one kind may take a spare of another with the same function
SUBSTITUTES = {"inv1": ["inv1", "inv4"]}
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
NET_PREFIX = "rev_"
# Liberty's fanout limit, which the spare ties keep
TIE_LOADS = 8


class PlanError(Exception):
    pass


def read_gates(path):
    taps, gates, moves, ties = {}, [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "tap" and len(words) == 4:
                taps[words[1]] = (words[2], words[3])
            elif words[0] == "gate" and len(words) >= 5:
                name, kind, output = words[1:4]
                if kind not in PINS:
                    raise PlanError(f"{where}: unknown kind {kind}")
                inputs = dict(word.split("=", 1) for word in words[4:])
                if sorted(inputs) != sorted(PINS[kind][0]):
                    raise PlanError(f"{where}: {kind} takes pins {PINS[kind][0]}")
                gates.append(dict(name=name, kind=kind, output=output, inputs=inputs))
            elif words[0] == "move" and len(words) == 4:
                moves.append(tuple(words[1:]))
            elif words[0] == "tie" and len(words) == 3 and words[2] in ("0", "1"):
                ties.append((words[1], int(words[2])))
            else:
                raise PlanError(f"{where}: can't read '{line.strip()}'")
    return taps, gates, moves, ties


def def_name(name):
    return name.replace("\\", "")


def read_layout(path, lef_paths):
    sizes = {}
    for lef in lef_paths:
        text = open(lef).read()
        for macro, width, height in re.findall(r"^MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[macro] = (float(width), float(height))
    text = open(path).read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    places = {}
    for item in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if match:
            inst, master, x, y, orient = match.groups()
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            places[def_name(inst)] = (master, int(x) / scale + width / 2, int(y) / scale + height / 2)
    wiring = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    nets, pin_net = {}, {}
    for item in wiring.split(";"):
        head = item.split("+")[0]
        match = re.match(r"\s*-\s+(\S+)", head)
        if not match:
            continue
        net = def_name(match.group(1))
        pins = [(def_name(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[net] = pins
        for pin in pins:
            pin_net[pin] = net
    return places, nets, pin_net


def read_spares(path):
    with open(path) as handle:
        rows = [row for row in csv.reader(line for line in handle if not line.startswith("#"))]
    header = rows[0]
    return [dict(zip(header, row)) for row in rows[1:]]


def hpwl(points):
    if len(points) < 2:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def main():
    parser = argparse.ArgumentParser(description="Map a revision's gates onto spare cells")
    parser.add_argument("gates", help="gate list of the revision")
    parser.add_argument("--layout", required=True, help="DEF of the base layout")
    parser.add_argument("--spares", required=True, help="spare list of the base layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="Tcl edits to write")
    parser.add_argument("--report", required=True, help="plan to write")
    parser.add_argument("--nets", required=True, help="list of the nets that the revision joins or cuts")
    parser.add_argument("--exclude", help="spare cells that the plan must not take, one a line with its reason")
    args = parser.parse_args()

    try:
        taps, gates, moves, ties = read_gates(args.gates)
        places, nets, pin_net = read_layout(args.layout, args.lef)
        spares = read_spares(args.spares)
    except (OSError, PlanError, AttributeError) as error:
        print(f"rev_plan: FAIL: {error}")
        return 1

    # Check that each tapped net still has the driver that the gate list names
    problems = []
    for net, (driver, master) in taps.items():
        pins = nets.get(net)
        if pins is None:
            problems.append(f"tap {net} is not a net of the layout")
            continue
        drivers = [inst for inst, pin in pins if pin in OUTPUTS]
        if drivers != [driver] or places.get(driver, ("",))[0] != master:
            problems.append(f"tap {net} is driven by {drivers}, not by {driver} ({master})")
    used_nets = {net for gate in gates for net in gate["inputs"].values() if not net.startswith("n:")}
    for net in sorted(used_nets - set(taps)):
        problems.append(f"net {net} is used but not listed as a tap")
    for inst, pin, net in moves:
        if (inst, pin) not in pin_net:
            problems.append(f"move: {inst}/{pin} is not connected in the layout")
    if problems:
        for problem in problems:
            print(f"rev_plan: FAIL: {problem}")
        return 1

    # Free spares of each kind, less those that the router could not reach
    excluded = set()
    if args.exclude:
        with open(args.exclude) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if words:
                    excluded.add(words[0])
    unknown = excluded - {row["instance"] for row in spares}
    if unknown:
        print(f"rev_plan: FAIL: excluded cells {sorted(unknown)} are not spares")
        return 1
    free = {}
    for row in spares:
        if row["kind"] in PINS and row.get("used", "no") != "yes" and row["instance"] not in excluded:
            inst = row["instance"]
            free.setdefault(row["kind"], []).append(inst)
    spare_row = {row["instance"]: row for row in spares}

    def point(inst):
        return places[inst][1:]

    # Fixed pins of each net: a tapped net keeps its pins, less those moved away
    fixed = {}
    for net in used_nets:
        fixed[net] = [point(inst) for inst, pin in nets[net]]
    for inst, pin, net in moves:
        old = pin_net[(inst, pin)]
        fixed.setdefault(old, [point(i) for i, p in nets[old]])
        fixed[old] = [point(i) for i, p in nets[old] if (i, p) != (inst, pin)]
        fixed.setdefault(net, []).append(point(inst))

    gate_nets = {}
    for gate in gates:
        for net in list(gate["inputs"].values()) + [gate["output"]]:
            gate_nets.setdefault(net, []).append(gate["name"])
    by_name = {gate["name"]: gate for gate in gates}

    def net_cost(net, assign):
        points = list(fixed.get(net, []))
        points += [point(assign[name]) for name in gate_nets.get(net, []) if name in assign]
        return hpwl(points)

    def total(assign):
        return sum(net_cost(net, assign) for net in gate_nets)

    # Place each gate greedily, then move or swap gates while the wire falls
    assign = {}
    for gate in gates:
        choices = [inst for kind in SUBSTITUTES.get(gate["kind"], [gate["kind"]]) for inst in free.get(kind, [])
                   if inst not in assign.values()]
        if not choices:
            print(f"rev_plan: FAIL: no free spare of kind {gate['kind']} for {gate['name']}")
            return 1
        best = None
        for inst in choices:
            assign[gate["name"]] = inst
            cost = sum(net_cost(net, assign) for net in set(gate["inputs"].values()) | {gate["output"]})
            if best is None or cost < best[0]:
                best = (cost, inst)
        assign[gate["name"]] = best[1]
    cost = total(assign)
    improved = True
    while improved:
        improved = False
        for gate in gates:
            name = gate["name"]
            kinds = SUBSTITUTES.get(gate["kind"], [gate["kind"]])
            taken = {inst: other for other, inst in assign.items()}
            for kind in kinds:
                for inst in free.get(kind, []):
                    if inst == assign[name]:
                        continue
                    trial = dict(assign)
                    other = taken.get(inst)
                    if other is not None:
                        if spare_row[assign[name]]["kind"] not in SUBSTITUTES.get(by_name[other]["kind"],
                                                                                   [by_name[other]["kind"]]):
                            continue
                        trial[other] = assign[name]
                    trial[name] = inst
                    trial_cost = total(trial)
                    if trial_cost < cost - 1e-6:
                        assign, cost, improved = trial, trial_cost, True
                        taken = {i: o for o, i in assign.items()}

    # Revision ties. Each bit's loads join the nearest shared tie of the new
    # value that has room, and the bit's own tie takes one spare input of its
    # value from a shared tie, so that every cell stays connected. The
    # sign-off counts a cell whose pins all change between open and connected
    # as added or removed, which a free tie of the other value would be.
    tie_moves = []
    taken_loads = set()
    for driver, value in ties:
        net = [n for (inst, pin), n in pin_net.items() if inst == driver and pin in OUTPUTS]
        if len(net) != 1:
            print(f"rev_plan: FAIL: revision tie {driver} drives no single net")
            return 1
        loads = [(inst, pin) for inst, pin in nets[net[0]] if pin not in OUTPUTS]
        shared = {1: "tiehi", 0: "tielo"}
        targets = []
        for row in spares:
            if row["kind"] != shared[value] or row["instance"] in excluded:
                continue
            tie_pin = "L_HI" if value else "L_LO"
            tie_net = pin_net.get((row["instance"], tie_pin))
            if tie_net and len(nets[tie_net]) - 1 + len(loads) <= TIE_LOADS:
                points = [point(inst) for inst, pin in nets[tie_net] + loads]
                targets.append((hpwl(points), tie_net))
        if not targets:
            print(f"rev_plan: FAIL: no shared tie of value {value} has room for bit {driver}")
            return 1
        length, target = min(targets)
        keep = []
        for row in spares:
            if row["kind"] != shared[1 - value] or row["instance"] in excluded:
                continue
            tie_net = pin_net.get((row["instance"], "L_HI" if 1 - value else "L_LO"))
            if not tie_net or len(nets[tie_net]) < 3:
                continue
            for inst, pin in nets[tie_net]:
                if pin not in OUTPUTS and inst not in assign.values() and inst not in excluded \
                        and (inst, pin) not in taken_loads:
                    keep.append((hpwl([point(inst), point(driver)]), inst, pin, tie_net))
        if not keep:
            print(f"rev_plan: FAIL: no spare input of value {1 - value} for {driver}")
            return 1
        keep_length, keep_inst, keep_pin, keep_net = min(keep)
        taken_loads.add((keep_inst, keep_pin))
        tie_moves.append((driver, net[0], loads, target, length, keep_inst, keep_pin, keep_net, keep_length))

    # Write the edits: new nets, spare inputs off their ties, moved pins
    new_nets = sorted({net for net in gate_nets if net.startswith("n:")})
    changed = set(used_nets)
    lines = ["# Generated by scripts/rev_plan.py from %s. Do not edit." % args.gates]
    for net in new_nets:
        lines.append(f"eco_net {NET_PREFIX}{net[2:]}")
    for gate in gates:
        inst = assign[gate["name"]]
        pins, output = PINS[spare_row[inst]["kind"]]
        for pin, net in gate["inputs"].items():
            tie = pin_net.get((inst, pin))
            if tie:
                changed.add(tie)
            lines.append(f"eco_connect {inst} {pin} {NET_PREFIX + net[2:] if net.startswith('n:') else net}")
        net = gate["output"]
        lines.append(f"eco_connect {inst} {output} {NET_PREFIX + net[2:] if net.startswith('n:') else net}")
    for inst, pin, net in moves:
        changed.add(pin_net[(inst, pin)])
        lines.append(f"eco_connect {inst} {pin} {NET_PREFIX + net[2:] if net.startswith('n:') else net}")
    for driver, net, loads, target, length, keep_inst, keep_pin, keep_net, keep_length in tie_moves:
        for inst, pin in loads:
            lines.append(f"eco_connect {inst} {pin} {target}")
        lines.append(f"eco_connect {keep_inst} {keep_pin} {net}")
        changed |= {net, target, keep_net}
    changed |= {NET_PREFIX + net[2:] for net in new_nets}
    with open(args.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.nets, "w") as handle:
        handle.write("# Generated by scripts/rev_plan.py: nets that the revision joins or cuts\n")
        handle.write("\n".join(sorted(changed)) + "\n")

    # Report the plan: gates, clusters and wire
    report = ["# Generated by scripts/rev_plan.py from %s. Do not edit." % args.gates,
              f"{'gate':8} {'kind':6} {'spare':36} {'x_um':>9} {'y_um':>9}"]
    clusters = {}
    for gate in gates:
        inst = assign[gate["name"]]
        row = spare_row[inst]
        cluster = f"{row['unit']}_{row['cluster']}"
        clusters.setdefault(cluster, []).append(gate["name"])
        report.append(f"{gate['name']:8} {gate['kind']:6} {inst:36} {point(inst)[0]:9.2f} {point(inst)[1]:9.2f}")
    report.append("")
    report.append(f"{'net':34} {'pins':>5} {'hpwl_um':>9}")
    for net in sorted(gate_nets):
        name = NET_PREFIX + net[2:] if net.startswith("n:") else net
        count = len(fixed.get(net, [])) + len(gate_nets[net])
        report.append(f"{name:34} {count:5d} {net_cost(net, assign):9.1f}")
    for driver, net, loads, target, length, keep_inst, keep_pin, keep_net, keep_length in tie_moves:
        report.append(f"{target:34} {'':5} {length:9.1f}  revision bit of {driver} joins it")
        report.append(f"{net:34} {'':5} {keep_length:9.1f}  {driver} keeps {keep_inst}/{keep_pin} from {keep_net}")
    report.append("")
    for cluster, names in sorted(clusters.items()):
        report.append(f"cluster {cluster}: {len(names)} cells")
    report.append(f"gates {len(gates)}, clusters {len(clusters)}, new nets {len(new_nets)}, "
                  f"joined or cut nets {len(changed)}, half-perimeter wire of the gates' nets {cost:.0f} um")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(f"rev_plan: {line}" for line in report[-len(clusters) - 1:]))
    print("rev_plan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
