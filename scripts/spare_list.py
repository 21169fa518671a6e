#!/usr/bin/env python3
"""Spare cell list of a layout"""

import argparse
import csv
import re
import subprocess
import sys

NAME = re.compile(r"^spare_(?P<unit>.+)_(?P<cluster>\d+)_(?P<kind>[a-z][a-z0-9]*)_(?P<index>\d+)$")
REVISION = re.compile(r"^u_reg_file\.g_rev\[(?P<bit>\d)\]\.u_rev\.g_(?:high|low)\.u_tie$")
FIXED = ("FIRM", "FIXED", "LOCKED")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
NONINVERTING = re.compile(r"^sg13g2_(buf|dlygate)")
GATE = re.compile(r"^sg13g2_s?lgcp_")
TIES = ("tielo", "tiehi", "freelo", "freehi")

# Reset synchronizer of each clock domain, its last stage, and whether the
# domain's registers take its output inverted. Most core registers take the
# core reset caught on clk_core (u_core_catch, active high, then one
# inverter), so that tree is the core domain's. The tree builder names the
# register domain's tree clk_core_reset_*, because it builds it while it
# visits clk_core, whose registers include those on clk_reg.
SYNCHRONIZERS = {
    "clk_core": ("u_core_catch", "stage3", True),
    "clk_reg": ("u_reg_reset", "stage2", False),
    "clk_band0": ("u_band0.u_clkctl.u_band_reset", "stage2", False),
    "clk_band1": ("u_band1.u_clkctl.u_band_reset", "stage2", False),
}


class InputError(Exception):
    pass


def read_settings(path):
    script = ("set ::env(THREADS) 1; source %s; "
              "dict for {mix kinds} $spare_mixes {foreach {kind cell count} $kinds {puts \"mix $mix $kind $cell $count\"}}; "
              "foreach {unit path clock mix count focus} $spare_units {puts \"unit $unit $path $clock $mix $count\"}; "
              "foreach {clock root} $spare_clock_roots {puts \"root $clock $root\"}" % path)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise InputError(f"can't read {path}: {result.stderr.strip()}")
    mixes, units, roots = {}, {}, {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "mix":
            mixes.setdefault(words[1], {})[words[2]] = (words[3], int(words[4]))
        elif words[0] == "unit":
            units[words[1]] = (words[2], words[3], words[4], int(words[5]))
        elif words[0] == "root":
            roots[words[1]] = words[2]
    if not mixes or not units or not roots:
        raise InputError(f"{path} gives no spare_mixes, spare_units or spare_clock_roots")
    for unit, (path_name, clock, mix, count) in units.items():
        if mix not in mixes or clock not in roots:
            raise InputError(f"unit {unit} names mix {mix} or clock {clock}, which {path} lacks")
    return mixes, units, roots


def read_layout(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    wiring = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not section or not wiring:
        raise InputError(f"{path} has no UNITS, COMPONENTS or NETS")
    scale = float(units.group(1))
    components = {}
    for item in section.group(1).split(";"):
        words = item.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if place:
            status, x, y, orient = place.groups()
            components[name] = (words[2], status, int(x) / scale, int(y) / scale, orient)
        else:
            components[name] = (words[2], "UNPLACED", None, None, None)

    # Pins of each net, and the net on each pin. Only the connections before
    # the first property are read, since the routes hold points too.
    nets, pin_nets = {}, {}
    for item in re.split(r";\s*\n", wiring.group(1)):
        head = re.split(r"\s\+\s", item, 1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name] = pins
        for pin in pins:
            pin_nets[pin] = name
    return components, nets, pin_nets


def is_output(components, inst, pin):
    return inst == "PIN" or pin in OUTPUTS


def clock_domains(components, nets, pin_nets, roots):
    """Nets of each clock's tree, traced from its root through buffers and
    clock gates, stopping at the roots of the other clocks."""
    starts = {}
    for clock, root in roots.items():
        if ("PIN", root) in pin_nets:
            starts[clock] = pin_nets[("PIN", root)]
        elif (root, "GCLK") in pin_nets:
            starts[clock] = pin_nets[(root, "GCLK")]
        else:
            raise InputError(f"no net at the root {root} of {clock}")
    domain_of = {}
    for clock, start in starts.items():
        queue = [start]
        while queue:
            net = queue.pop()
            if net in domain_of:
                continue
            domain_of[net] = clock
            for inst, pin in nets.get(net, []):
                master = components.get(inst, ("",))[0]
                if inst in roots.values():
                    continue
                if BUFFER.match(master) and pin == "A":
                    output = pin_nets.get((inst, "X")) or pin_nets.get((inst, "Y"))
                elif GATE.match(master) and pin == "CLK":
                    output = pin_nets.get((inst, "GCLK"))
                else:
                    continue
                if output:
                    queue.append(output)
    return domain_of


def driver_of(components, nets, net):
    """The one driver of a net, as (instance, pin)"""
    drivers = [(inst, pin) for inst, pin in nets.get(net, []) if is_output(components, inst, pin)]
    return drivers[0] if len(drivers) == 1 else (None, None)


def synchronizer_output(components, nets, pin_nets, synchronizer, last_stage, inverted):
    """Net driven by a reset synchronizer: the test-mode bypass that its
    last stage feeds, reached through buffers, and past one inverter where
    the domain takes it inverted"""
    stages = [name for name in components if name.startswith(f"{synchronizer}.{last_stage}$")]
    if len(stages) != 1 or (stages[0], "Q") not in pin_nets:
        raise InputError(f"no last stage of the synchronizer {synchronizer}")
    outputs = set()
    queue = [pin_nets[(stages[0], "Q")]]
    while queue:
        net = queue.pop()
        for inst, pin in nets.get(net, []):
            if is_output(components, inst, pin) or (inst, "CLK") in pin_nets:
                continue
            output = [pin_nets[(inst, name)] for name in OUTPUTS if (inst, name) in pin_nets]
            if NONINVERTING.match(components[inst][0]):
                queue.extend(output)
            else:
                outputs.update(output)
    if len(outputs) != 1:
        raise InputError(f"the synchronizer {synchronizer} drives {len(outputs)} nets past its buffers, not one")
    output = outputs.pop()
    if not inverted:
        return output
    inverters = [pin_nets[(inst, "Y")] for inst, pin in nets.get(output, [])
                 if pin == "A" and components.get(inst, ("",))[0].startswith("sg13g2_inv_") and (inst, "Y") in pin_nets]
    if len(inverters) != 1:
        raise InputError(f"the output {output} of {synchronizer} drives {len(inverters)} inverters, not one")
    return inverters[0]


def reset_trees(components, nets, pin_nets, domain_of):
    """Each clock's reset tree, from its synchronizer's output through
    buffers: the nets, the places of their pins, and the domain's flops on
    the tree and off it"""
    trees = {}
    for clock, (synchronizer, last_stage, inverted) in SYNCHRONIZERS.items():
        start = synchronizer_output(components, nets, pin_nets, synchronizer, last_stage, inverted)
        tree = set()
        queue = [start]
        while queue:
            net = queue.pop()
            if net in tree:
                continue
            tree.add(net)
            for inst, pin in nets.get(net, []):
                if pin == "A" and NONINVERTING.match(components.get(inst, ("",))[0]) and (inst, "X") in pin_nets:
                    queue.append(pin_nets[(inst, "X")])
        places = []
        for net in tree:
            for inst, pin in nets.get(net, []):
                if inst in components and components[inst][2] is not None:
                    places.append((components[inst][2], components[inst][3], net))

        # Count the domain's flops with a reset, on the tree and off it
        on_tree = off_tree = 0
        for name, (master, status, x, y, orient) in components.items():
            if name.startswith("spare_") or (name, "RESET_B") not in pin_nets or (name, "CLK") not in pin_nets:
                continue
            if domain_of.get(pin_nets[(name, "CLK")]) != clock:
                continue
            net = pin_nets[(name, "RESET_B")]
            if net in tree:
                on_tree += 1
            elif not source_cell(components, nets, pin_nets, net).startswith("sg13g2_tie"):
                off_tree += 1
        trees[clock] = (start, tree, places, on_tree, off_tree, synchronizer)
    return trees


def source_cell(components, nets, pin_nets, net):
    """Kit cell behind the buffers and inverters that drive a net"""
    for _ in range(64):
        inst, pin = driver_of(components, nets, net)
        if inst is None or inst == "PIN":
            return ""
        master = components[inst][0]
        if not BUFFER.match(master) or (inst, "A") not in pin_nets:
            return master
        net = pin_nets[(inst, "A")]
    raise InputError(f"net {net} loops through buffers")


def tree_source(components, nets, pin_nets, net):
    """Net reached from a net back through buffers alone"""
    for _ in range(64):
        inst, pin = driver_of(components, nets, net)
        if inst is None or inst == "PIN" or not NONINVERTING.match(components[inst][0]):
            return net
        if (inst, "A") not in pin_nets:
            return net
        net = pin_nets[(inst, "A")]
    raise InputError(f"net {net} loops through buffers")


def check_reset_nets(path, components, nets, pin_nets, trees):
    """Trace each list row's domain reset net back through buffers to its
    clock's synchronizer"""
    failures = []
    rows = 0
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        clock, net = row.get("clock", ""), row.get("domain_reset_net", "")
        if not clock:
            continue
        rows += 1
        if clock not in trees:
            failures.append(f"{row['instance']}: no reset synchronizer is known for {clock}")
        elif net not in nets:
            failures.append(f"{row['instance']}: {net or 'no net'} is not in the layout")
        else:
            source = tree_source(components, nets, pin_nets, net)
            if source != trees[clock][0]:
                failures.append(f"{row['instance']}: {net} is reached through buffers from {source}, "
                                f"not from the output {trees[clock][0]} of {trees[clock][5]}")
    return rows, failures


def scan_only(components, nets, pin_nets, net, driver):
    """True where a net feeds scan data inputs and scan outputs alone,
    through buffers"""
    for inst, pin in nets.get(net, []):
        if inst == driver:
            continue
        if pin == "SCD" or (inst == "PIN" and pin.startswith("scan_out")):
            continue
        if pin == "A" and NONINVERTING.match(components.get(inst, ("",))[0]):
            output = pin_nets.get((inst, "X"))
            if output and scan_only(components, nets, pin_nets, output, inst):
                continue
        return False
    return True


TIES_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")


def spare_used(components, nets, pin_nets, cell_pins, name, kind, cluster_cells, tie_nets):
    """Whether a revision used a spare: an input off its cluster's tie
    nets, or an output with a load. A flop's clock and scan pins, and a
    shared tie's loads in its own cluster, do not count."""
    for pin in cell_pins.get(name, []):
        net = pin_nets[(name, pin)]
        if pin in OUTPUTS:
            loads = [load for load in nets.get(net, []) if load[0] != name]
            if kind in ("tielo", "tiehi"):
                loads = [load for load in loads if load[0] not in cluster_cells]
            if kind == "flop" and scan_only(components, nets, pin_nets, net, name):
                loads = []
            if loads:
                return True
        elif pin not in ("CLK", "SCE", "SCD") and net not in tie_nets and not tied(components, nets, net):
            return True
    return False


def tied(components, nets, net):
    """True where a tie cell drives the net, such as a revision tie that
    keeps a spare input of its own value"""
    return any(pin in ("L_HI", "L_LO") and components.get(inst, ("",))[0] in TIES_CELLS
               for inst, pin in nets.get(net, []))


def main():
    parser = argparse.ArgumentParser(description="List the spare cells and revision ties of a layout")
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("-o", "--output", help="list to write")
    parser.add_argument("--left", help="cells left in each cluster, by kind, to write")
    parser.add_argument("--check", metavar="LIST", help="check the domain reset nets of a written list only")
    args = parser.parse_args()
    if not args.output and not args.check:
        parser.error("give -o or --check")

    try:
        mixes, units, roots = read_settings(args.settings)
        print(f"spare_list: reading {args.layout}")
        components, nets, pin_nets = read_layout(args.layout)
        domain_of = clock_domains(components, nets, pin_nets, roots)
        resets = reset_trees(components, nets, pin_nets, domain_of)
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"spare_list: FAIL: {error!r}")
        return 1
    for clock, (start, tree, places, on_tree, off_tree, synchronizer) in sorted(resets.items()):
        print(f"spare_list: {clock} reset tree from {synchronizer} (net {start}), {len(tree)} nets, "
              f"{on_tree} flops on it and {off_tree} on other resets")

    # Check a written list alone
    if args.check:
        try:
            rows, failures = check_reset_nets(args.check, components, nets, pin_nets, resets)
        except (OSError, KeyError, csv.Error) as error:
            print(f"spare_list: FAIL: {error!r}")
            return 1
        for failure in failures[:20]:
            print(f"spare_list: FAIL: {failure}")
        if failures or rows == 0:
            print(f"spare_list: FAIL, {len(failures)} of {rows} domain reset nets off their trees")
            return 1
        print(f"spare_list: {rows} domain reset nets of {args.check} on their trees")
        print("spare_list: PASS")
        return 0

    # Sort the spares into their clusters
    failures = []
    clusters = {}
    revision = {}
    for name, (master, status, x, y, orient) in components.items():
        spare = NAME.match(name)
        bit = REVISION.match(name)
        if not spare and not bit:
            continue
        if status not in FIXED:
            failures.append(f"{name} is {status}, not fixed")
        if spare:
            key = (spare["unit"], int(spare["cluster"]))
            clusters.setdefault(key, []).append((name, spare["kind"], master, x, y, orient))
        else:
            revision[int(bit["bit"])] = (name, master, x, y, orient)
    print(f"spare_list: {sum(len(cells) for cells in clusters.values())} spare cells in {len(clusters)} clusters, "
          f"{len(revision)} revision ties")

    # Check every cluster against its mix, and every unit's count
    for unit, (path, clock, mix, count) in units.items():
        found = sorted(cluster for name, cluster in clusters if name == unit)
        if found != list(range(count)):
            failures.append(f"unit {unit} has clusters {found}, not 0 to {count - 1}")
        if clock not in resets:
            failures.append(f"no reset synchronizer is known for {clock} of unit {unit}")
    for clock, (start, tree, places, on_tree, off_tree, synchronizer) in sorted(resets.items()):
        if on_tree <= off_tree:
            failures.append(f"the reset tree of {synchronizer} holds {on_tree} flops of {clock}, "
                            f"other resets {off_tree}")
    for (unit, cluster), cells in sorted(clusters.items()):
        if unit not in units:
            failures.append(f"cluster {unit} {cluster} belongs to no unit of {args.settings}")
            continue
        for kind, (cell, count) in mixes[units[unit][2]].items():
            have = [c for c in cells if c[1] == kind]
            if len(have) != count or any(c[2] != cell for c in have):
                failures.append(f"cluster {unit} {cluster} has {len(have)} {kind}, not {count} {cell}")
        for kind, cell in (("tielo", "sg13g2_tielo"), ("tiehi", "sg13g2_tiehi"), ("freehi", "sg13g2_tiehi"),
                           ("freelo", "sg13g2_tielo")):
            have = [c for c in cells if c[1] == kind]
            if not have or any(c[2] != cell for c in have) or (kind.startswith("free") and len(have) != 1):
                failures.append(f"cluster {unit} {cluster} lacks its {kind} cells")
    if sorted(revision) != list(range(8)):
        failures.append(f"revision ties of bits {sorted(revision)}, not 0 to 7")

    # Judge which spares a revision used, from their connections
    cell_pins = {}
    for inst, pin in pin_nets:
        cell_pins.setdefault(inst, []).append(pin)
    used = {}
    for (unit, cluster), cells in clusters.items():
        cluster_cells = {c[0] for c in cells}
        tie_nets = {pin_nets[(c[0], pin)] for c in cells if c[1] in TIES
                    for pin in ("L_HI", "L_LO") if (c[0], pin) in pin_nets}
        for name, kind, master, x, y, orient in cells:
            used[name] = spare_used(components, nets, pin_nets, cell_pins, name, kind, cluster_cells, tie_nets)

    # Clock and reset nets of every spare flop. Each must be on its own
    # unit's clock, and have its reset tied high by its cluster or, once a
    # revision used it, joined to its domain's reset tree.
    flop_nets = {}
    for (unit, cluster), cells in clusters.items():
        for name, kind, master, x, y, orient in cells:
            if (name, "CLK") not in pin_nets:
                continue
            clock_net = pin_nets[(name, "CLK")]
            reset_net = pin_nets.get((name, "RESET_B"), "")
            flop_nets[name] = (clock_net, reset_net)
            if unit not in units:
                continue
            clock = units[unit][1]
            if domain_of.get(clock_net) != clock:
                failures.append(f"{name} is clocked by {clock_net}, not by a net of {clock}")
            on_tie = reset_net == f"spare_{unit}_{cluster}_tiehi_0_net" or any(
                pin == "L_HI" and components.get(inst, ("",))[0] == "sg13g2_tiehi" for inst, pin in nets.get(reset_net, []))
            on_tree = used[name] and clock in resets and reset_net in resets[clock][1]
            if not on_tie and not on_tree:
                failures.append(f"{name} has RESET_B on {reset_net or 'no net'}, not on its cluster's tie "
                                f"or its domain's reset tree")

    # Nearest net of its clock's reset tree to the middle of each cluster
    nearest_reset = {}
    for (unit, cluster), cells in clusters.items():
        if unit not in units or units[unit][1] not in resets:
            continue
        x0 = sum(c[3] for c in cells) / len(cells)
        y0 = sum(c[4] for c in cells) / len(cells)
        distance, net = min((abs(x - x0) + abs(y - y0), net) for x, y, net in resets[units[unit][1]][2])
        nearest_reset[(unit, cluster)] = (net, distance)

    # Nearest free tie cell of the other value for each revision bit
    free = {"sg13g2_tiehi": [], "sg13g2_tielo": []}
    for cells in clusters.values():
        for name, kind, master, x, y, orient in cells:
            if kind.startswith("free") and x is not None and not used[name]:
                free[master].append((name, x, y))
    for bit, (name, master, x, y, orient) in sorted(revision.items()):
        other = "sg13g2_tielo" if master == "sg13g2_tiehi" else "sg13g2_tiehi"
        output = next((pin_nets[(name, pin)] for pin in ("L_HI", "L_LO") if (name, pin) in pin_nets), None)
        if not output or len(nets.get(output, [])) < 2:
            print(f"spare_list: revision bit {bit} ({master}) drives nothing, so a revision moved its load")
            continue
        if x is None or not free[other]:
            continue
        tie, distance = min(((t[0], abs(t[1] - x) + abs(t[2] - y)) for t in free[other]), key=lambda t: t[1])
        print(f"spare_list: revision bit {bit} ({master}) at ({x:.2f}, {y:.2f}), nearest free {other} {tie} "
              f"{distance:.1f} um")

    for failure in failures[:20]:
        print(f"spare_list: FAIL: {failure}")
    if failures:
        print(f"spare_list: FAIL, {len(failures)} misses")
        return 1

    # Count the cells left in each cluster by kind, shared ties aside
    left_rows = []
    for (unit, cluster), cells in sorted(clusters.items()):
        kinds = list(mixes[units[unit][2]]) + ["freehi", "freelo"]
        counts = []
        for kind in kinds:
            have = [c[0] for c in cells if c[1] == kind]
            taken = sum(used[name] for name in have)
            counts.append((kind, len(have), taken))
            left_rows.append((unit, cluster, units[unit][1], units[unit][2], kind, len(have), taken))
        taken = sum(count[2] for count in counts)
        ties_taken = [c[0] for c in cells if c[1] in ("tielo", "tiehi") and used[c[0]]]
        summary = ", ".join(f"{kind} {total - gone}" for kind, total, gone in counts)
        print(f"spare_list: {unit} {cluster}: {taken} used, left {summary}"
              + (f", shared ties used {' '.join(ties_taken)}" if ties_taken else ""))
    total = sum(len(cells) for cells in clusters.values())
    print(f"spare_list: {sum(used.values())} of {total} spare cells used, in "
          f"{sum(any(used[c[0]] for c in cells) for cells in clusters.values())} of {len(clusters)} clusters")

    # Write the list
    with open(args.output, "w") as output:
        output.write(f"# Generated by scripts/spare_list.py from {args.layout}. Do not edit.\n")
        output.write("# Spare cells and revision ties of the layout. x and y give the placed origin in um.\n")
        output.write("# clock_net and reset_net are a spare flop's own. domain_reset_net is the net of the\n")
        output.write("# reset tree of the cluster's clock nearest the cluster, domain_reset_um the distance\n")
        output.write("# to its nearest pin. used is yes where a revision connected the cell.\n")
        output.write("instance,master,kind,x_um,y_um,orientation,cluster,unit,mix,clock,clock_net,reset_net,"
                     "domain_reset_net,domain_reset_um,used\n")
        for (unit, cluster), cells in sorted(clusters.items()):
            path, clock, mix, count = units[unit]
            reset, distance = nearest_reset[(unit, cluster)]
            for name, kind, master, x, y, orient in sorted(cells):
                clock_net, reset_net = flop_nets.get(name, ("", ""))
                output.write(f"{name},{master},{kind},{x:.3f},{y:.3f},{orient},{cluster},{unit},{mix},{clock},"
                             f"{clock_net},{reset_net},{reset},{distance:.1f},{'yes' if used[name] else 'no'}\n")
        for bit, (name, master, x, y, orient) in sorted(revision.items()):
            output.write(f"{name},{master},revision_bit{bit},{x:.3f},{y:.3f},{orient},,revision_field,,,,,,,\n")
    rows = sum(len(cells) for cells in clusters.values()) + len(revision)
    print(f"spare_list: {rows} rows written to {args.output}")

    if args.left:
        with open(args.left, "w") as output:
            output.write(f"# Generated by scripts/spare_list.py from {args.layout}. Do not edit.\n")
            output.write("# Spare cells of each cluster by kind: cells placed, used by a revision and left.\n")
            output.write("unit,cluster,clock,mix,kind,cells,used,left\n")
            for unit, cluster, clock, mix, kind, count, taken in left_rows:
                output.write(f"{unit},{cluster},{clock},{mix},{kind},{count},{taken},{count - taken}\n")
        print(f"spare_list: {len(left_rows)} rows written to {args.left}")

    # Trace every named domain reset net back to its synchronizer
    checked, failures = check_reset_nets(args.output, components, nets, pin_nets, resets)
    for failure in failures[:20]:
        print(f"spare_list: FAIL: {failure}")
    if failures:
        print(f"spare_list: FAIL, {len(failures)} of {checked} domain reset nets off their trees")
        return 1
    print(f"spare_list: {checked} domain reset nets traced back to their synchronizers")
    print("spare_list: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
