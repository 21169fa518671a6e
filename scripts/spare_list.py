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


class InputError(Exception):
    pass


def read_settings(path):
    script = ("set ::env(THREADS) 1; source %s; "
              "foreach {kind cell count} $spare_mix {puts \"mix $kind $cell $count\"}; "
              "foreach {unit path clock count} $spare_units {puts \"unit $unit $path $clock $count\"}" % path)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise InputError(f"can't read {path}: {result.stderr.strip()}")
    mix, units = {}, {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "mix":
            mix[words[1]] = (words[2], int(words[3]))
        elif words[0] == "unit":
            units[words[1]] = (words[2], words[3], int(words[4]))
    if not mix or not units:
        raise InputError(f"{path} gives no spare_mix or spare_units")
    return mix, units


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise InputError(f"{path} has no UNITS or COMPONENTS")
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
    return components


def main():
    parser = argparse.ArgumentParser(description="List the spare cells and revision ties of a layout")
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("-o", "--output", required=True, help="list to write")
    args = parser.parse_args()

    try:
        mix, units = read_settings(args.settings)
        print(f"spare_list: reading {args.layout}")
        components = read_components(args.layout)
    except (InputError, OSError, ValueError) as error:
        print(f"spare_list: FAIL: {error}")
        return 1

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

    # Check every cluster against the mix, and every unit's count
    for unit, (path, clock, count) in units.items():
        found = sorted(cluster for name, cluster in clusters if name == unit)
        if found != list(range(count)):
            failures.append(f"unit {unit} has clusters {found}, not 0 to {count - 1}")
    for (unit, cluster), cells in sorted(clusters.items()):
        if unit not in units:
            failures.append(f"cluster {unit} {cluster} belongs to no unit of {args.settings}")
        for kind, (cell, count) in mix.items():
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
        output.write("instance,master,kind,x_um,y_um,orientation,cluster,unit\n")
        for (unit, cluster), cells in sorted(clusters.items()):
            for name, kind, master, x, y, orient in sorted(cells):
                output.write(f"{name},{master},{kind},{x:.3f},{y:.3f},{orient},{cluster},{unit}\n")
        for bit, (name, master, x, y, orient) in sorted(revision.items()):
            output.write(f"{name},{master},revision_bit{bit},{x:.3f},{y:.3f},{orient},,revision_field\n")
    rows = sum(len(cells) for cells in clusters.values()) + len(revision)
    print(f"spare_list: {rows} rows written to {args.output}")
    print("spare_list: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
