#!/usr/bin/env python3
"""Spare cell list of a layout"""

import argparse
import math
import re
import subprocess
import sys

NAME = re.compile(r"^spare_(?P<unit>.+)_(?P<cluster>\d+)_(?P<kind>[a-z][a-z0-9]*)_(?P<index>\d+)$")
REVISION = re.compile(r"^u_reg_file\.g_rev\[(?P<bit>\d)\]\.u_rev\.g_(?:high|low)\.u_tie$")
FIXED = ("FIRM", "FIXED", "LOCKED")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
GATE = re.compile(r"^sg13g2_s?lgcp_")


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


def reset_root(components, nets, pin_nets, net):
    """Net at the root of a reset tree, traced back through buffers and
    inverters, and the cell or port that drives it"""
    for _ in range(64):
        drivers = [(inst, pin) for inst, pin in nets.get(net, []) if is_output(components, inst, pin)]
        if not drivers:
            return net, None
        inst, pin = drivers[0]
        master = components.get(inst, ("PIN",))[0]
        if not BUFFER.match(master) or (inst, "A") not in pin_nets:
            return net, inst if inst != "PIN" else pin
        net = pin_nets[(inst, "A")]
    raise InputError(f"reset net {net} loops")


def domain_resets(components, nets, pin_nets, domain_of):
    """For each clock, the reset tree that reaches most of its flops: its
    root and every net of it, with the places of their pins"""
    trees, counts, sources = {}, {}, {}
    for name, (master, status, x, y, orient) in components.items():
        if name.startswith("spare_") or (name, "RESET_B") not in pin_nets or (name, "CLK") not in pin_nets:
            continue
        clock = domain_of.get(pin_nets[(name, "CLK")])
        if not clock:
            continue
        net = pin_nets[(name, "RESET_B")]
        root, source = reset_root(components, nets, pin_nets, net)
        if source is None or components.get(source, ("",))[0].startswith("sg13g2_tie"):
            continue
        counts[(clock, root)] = counts.get((clock, root), 0) + 1
        trees.setdefault((clock, root), set()).add(net)
        sources[root] = source
    main = {}
    for (clock, root), count in counts.items():
        if clock not in main or count > counts[(clock, main[clock])]:
            main[clock] = root
    resets = {}
    for clock, root in main.items():
        # Take in the buffers between the root and the flops' nets
        tree = set(trees[(clock, root)])
        for net in list(tree):
            while net != root:
                drivers = [inst for inst, pin in nets.get(net, []) if is_output(components, inst, pin)]
                net = pin_nets[(drivers[0], "A")]
                tree.add(net)
        places = []
        for net in tree:
            for inst, pin in nets.get(net, []):
                if inst in components and components[inst][2] is not None:
                    places.append((components[inst][2], components[inst][3], net))
        # Name the flop behind the root's cell, the synchronizer's last stage
        synchronizer = sources[root]
        for pin in ("A", "A0", "A1", "B"):
            driver = [inst for inst, out in nets.get(pin_nets.get((sources[root], pin)), []) if out == "Q"]
            if driver:
                synchronizer = driver[0]
        resets[clock] = (root, places, counts[(clock, root)], synchronizer)
    return resets


def main():
    parser = argparse.ArgumentParser(description="List the spare cells and revision ties of a layout")
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("-o", "--output", required=True, help="list to write")
    args = parser.parse_args()

    try:
        mixes, units, roots = read_settings(args.settings)
        print(f"spare_list: reading {args.layout}")
        components, nets, pin_nets = read_layout(args.layout)
        domain_of = clock_domains(components, nets, pin_nets, roots)
        resets = domain_resets(components, nets, pin_nets, domain_of)
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"spare_list: FAIL: {error!r}")
        return 1
    for clock, (root, places, count, synchronizer) in sorted(resets.items()):
        print(f"spare_list: {clock} reset tree from net {root} ({synchronizer}) reaches {count} flops")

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
            failures.append(f"no reset tree found on {clock}")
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

    # Clock and reset nets of every spare flop. Each must be on its own
    # unit's clock and have its reset tied high by its cluster.
    flop_nets = {}
    for (unit, cluster), cells in clusters.items():
        for name, kind, master, x, y, orient in cells:
            if (name, "CLK") not in pin_nets:
                continue
            clock_net = pin_nets[(name, "CLK")]
            reset_net = pin_nets.get((name, "RESET_B"), "")
            flop_nets[name] = (clock_net, reset_net)
            if unit in units and domain_of.get(clock_net) != units[unit][1]:
                failures.append(f"{name} is clocked by {clock_net}, not by a net of {units[unit][1]}")
            if reset_net != f"spare_{unit}_{cluster}_tiehi_0_net":
                failures.append(f"{name} has RESET_B on {reset_net or 'no net'}, not on its cluster's tie")

    # Nearest net of its clock's reset tree to the middle of each cluster
    nearest_reset = {}
    for (unit, cluster), cells in clusters.items():
        if unit not in units or units[unit][1] not in resets:
            continue
        x0 = sum(c[3] for c in cells) / len(cells)
        y0 = sum(c[4] for c in cells) / len(cells)
        distance, net = min((abs(x - x0) + abs(y - y0), net) for x, y, net in resets[units[unit][1]][1])
        nearest_reset[(unit, cluster)] = (net, distance)

    # Nearest free tie cell of the other value for each revision bit
    free = {"sg13g2_tiehi": [], "sg13g2_tielo": []}
    for cells in clusters.values():
        for name, kind, master, x, y, orient in cells:
            if kind.startswith("free") and x is not None:
                free[master].append((name, x, y))
    for bit, (name, master, x, y, orient) in sorted(revision.items()):
        other = "sg13g2_tielo" if master == "sg13g2_tiehi" else "sg13g2_tiehi"
        if x is None or not free[other]:
            continue
        tie, distance = min(((t[0], abs(t[1] - x) + abs(t[2] - y)) for t in free[other]), key=lambda t: t[1])
        print(f"spare_list: revision bit {bit} ({master}) at ({x:.2f}, {y:.2f}), nearest {other} {tie} "
              f"{distance:.1f} um")

    for failure in failures[:20]:
        print(f"spare_list: FAIL: {failure}")
    if failures:
        print(f"spare_list: FAIL, {len(failures)} misses")
        return 1

    # Write the list
    with open(args.output, "w") as output:
        output.write(f"# Generated by scripts/spare_list.py from {args.layout}. Do not edit.\n")
        output.write("# Spare cells and revision ties of the layout. x and y give the placed origin in um.\n")
        output.write("# clock_net and reset_net are a spare flop's own. domain_reset_net is the net of the\n")
        output.write("# cluster's clock's reset tree nearest the cluster, domain_reset_um the distance to its\n")
        output.write("# nearest pin.\n")
        output.write("instance,master,kind,x_um,y_um,orientation,cluster,unit,mix,clock,clock_net,reset_net,"
                     "domain_reset_net,domain_reset_um\n")
        for (unit, cluster), cells in sorted(clusters.items()):
            path, clock, mix, count = units[unit]
            reset, distance = nearest_reset[(unit, cluster)]
            for name, kind, master, x, y, orient in sorted(cells):
                clock_net, reset_net = flop_nets.get(name, ("", ""))
                output.write(f"{name},{master},{kind},{x:.3f},{y:.3f},{orient},{cluster},{unit},{mix},{clock},"
                             f"{clock_net},{reset_net},{reset},{distance:.1f}\n")
        for bit, (name, master, x, y, orient) in sorted(revision.items()):
            output.write(f"{name},{master},revision_bit{bit},{x:.3f},{y:.3f},{orient},,revision_field,,,,,,\n")
    rows = sum(len(cells) for cells in clusters.values()) + len(revision)
    print(f"spare_list: {rows} rows written to {args.output}")
    print("spare_list: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
