#!/usr/bin/env python3
"""Outline and utilization of a placed design"""

import argparse
import glob
import os
import sys
import tomllib

START_UTILIZATION_PCT = 52.0
START_UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_RATIO = 1.6
ASPECT_RATIO_TOLERANCE = 0.05
KEEPOUT_WIDTH_UM = 400.0
KEEPOUT_HEIGHT_UM = 350.0
KEEPOUT_GUARD_UM = 20.0


class InputError(Exception):
    pass


def read_lef(path, masters, sites):
    name = None
    site = None
    kind = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                kind = None
            elif words[0] == "SITE" and name is None and len(words) == 2:
                site = words[1]
            elif words[0] == "CLASS" and name is not None:
                kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and len(words) >= 4:
                width = float(words[1])
                height = float(words[3])
                if name is not None:
                    masters[name] = (width, height, kind or "")
                elif site is not None:
                    sites[site] = (width, height)
            elif words[0] == "END" and len(words) == 2:
                if words[1] == name:
                    name = None
                elif words[1] == site:
                    site = None


def statements(path):
    """Yield the DEF's statements as word lists, up to the end of COMPONENTS."""
    words = []
    with open(path) as def_file:
        for line in def_file:
            words.extend(line.split())
            if words and words[-1] == ";":
                yield words[:-1]
                words = []
            elif words[:2] == ["END", "COMPONENTS"]:
                yield words
                return
            elif words and words[0] == "END":
                words = []


def read_def(path, masters, sites):
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}")
    dbu = None
    die = None
    rows = []
    macro_boxes = []
    cell_area = 0.0
    macro_area = 0.0
    counted = 0
    skipped = 0
    in_components = False
    found_components = False
    for words in statements(path):
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            points = [float(w) for w in words if w not in ("DIEAREA", "(", ")")]
            xs = points[0::2]
            ys = points[1::2]
            die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            site = words[2]
            x = float(words[3])
            y = float(words[4])
            count_x = int(words[7])
            count_y = int(words[9])
            if site not in sites:
                raise InputError(f"{path}: site {site} is in no LEF")
            site_width, site_height = sites[site]
            rows.append((x, y, count_x, count_y, site_width, site_height))
        elif words[0] == "COMPONENTS":
            in_components = True
            found_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components and words[0] == "-":
            master = words[2]
            if master not in masters:
                raise InputError(f"{path}: cell {master} of {words[1]} is in no LEF")
            width, height, kind = masters[master]
            area = width * height
            if kind.startswith("CORE SPACER"):
                skipped += 1
            elif kind.startswith("BLOCK"):
                macro_area += area
                counted += 1
                if "(" in words:
                    at = words.index("(")
                    x = float(words[at + 1])
                    y = float(words[at + 2])
                    if words[at + 4] in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macro_boxes.append((x, y, x + width * dbu, y + height * dbu))
            else:
                cell_area += area
                counted += 1
    if dbu is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if not rows:
        raise InputError(f"{path}: no ROW, so no core area")
    if not found_components:
        raise InputError(f"{path}: no COMPONENTS")

    # Take the core as the box around the rows and the macros, because rows
    # can stop short of a macro at the core's edge
    boxes = [(r[0] / dbu, r[1] / dbu, r[0] / dbu + r[2] * r[4], r[1] / dbu + r[3] * r[5]) for r in rows]
    boxes += [tuple(v / dbu for v in box) for box in macro_boxes]
    core_x0 = min(b[0] for b in boxes)
    core_y0 = min(b[1] for b in boxes)
    core_x1 = max(b[2] for b in boxes)
    core_y1 = max(b[3] for b in boxes)
    die = tuple(v / dbu for v in die)
    return {
        "die": die,
        "core": (core_x0, core_y0, core_x1, core_y1),
        "cell_area": cell_area,
        "macro_area": macro_area,
        "instances": counted,
        "fill": skipped,
    }


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def utilization(layout):
    die = layout["die"]
    core = layout["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Keep-out and guard at the northeast corner of the die
    keepout = (die[2] - KEEPOUT_WIDTH_UM - KEEPOUT_GUARD_UM,
               die[3] - KEEPOUT_HEIGHT_UM - KEEPOUT_GUARD_UM,
               die[2], die[3])
    usable = core_area - overlap(core, keepout)
    used = layout["cell_area"] + layout["macro_area"]
    return core_area, usable, 100.0 * used / usable


def report(label, path, layout):
    die = layout["die"]
    core = layout["core"]
    core_area, usable, percent = utilization(layout)
    print(f"utilization: {label} layout {path}")
    print(f"utilization:   die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"{(die[2] - die[0]) * (die[3] - die[1]) / 1e6:.4f} mm2")
    print(f"utilization:   core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"{core_area / 1e6:.4f} mm2, {usable / 1e6:.4f} mm2 outside the keep-out and guard")
    print(f"utilization:   {layout['instances']} instances ({layout['fill']} fill and decap left out), "
          f"standard cells {layout['cell_area'] / 1e6:.4f} mm2, macros {layout['macro_area'] / 1e6:.4f} mm2")
    print(f"utilization:   {label} utilization {percent:.2f}%")
    return percent


def die_area_limit(path):
    with open(path, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    found = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2" and "max" in goal]
    if len(found) != 1:
        raise InputError(f"{path}: {len(found)} die_area_um2 goals with a max, not one")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser(description="Outline and utilization of the layout")
    parser.add_argument("--start", required=True, help="DEF after the floorplan")
    parser.add_argument("--final", help="DEF of the final layout")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files")
    parser.add_argument("--limits", required=True, help="limits file with the die area goal")
    args = parser.parse_args()

    masters = {}
    sites = {}
    try:
        # Read the kit's cell and macro sizes
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            raise InputError("PDK_ROOT is not set")
        libs = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
        lefs = [os.path.join(libs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
        lefs += sorted(glob.glob(os.path.join(libs, "sg13g2_sram", "lef", "*.lef")))
        lefs += args.lef
        for lef in lefs:
            if not os.path.isfile(lef):
                raise InputError(f"cannot read {lef}")
            read_lef(lef, masters, sites)
        print(f"utilization: {len(masters)} cells and macros from {len(lefs)} LEF files")

        start = read_def(args.start, masters, sites)
        final = read_def(args.final, masters, sites) if args.final else None
        max_die_area = die_area_limit(args.limits)
    except (InputError, OSError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"utilization: FAIL: {error}")
        return 1

    failures = []
    start_percent = report("starting", args.start, start)
    if abs(start_percent - START_UTILIZATION_PCT) > START_UTILIZATION_TOLERANCE_PCT:
        failures.append(f"starting utilization {start_percent:.2f}% is not "
                        f"{START_UTILIZATION_PCT:.0f} +- {START_UTILIZATION_TOLERANCE_PCT:.0f}%")
    if final:
        report("final", args.final, final)
        if final["die"] != start["die"]:
            failures.append("the final die differs from the floorplan's")

    # Check the outline, long side east to west
    die = (final or start)["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    print(f"utilization: outline {width:.2f} x {height:.2f} um, {width * height / 1e6:.4f} mm2, "
          f"aspect ratio {aspect:.3f}, die area limit {max_die_area:.0f} um2")
    if width * height > max_die_area:
        failures.append(f"die area {width * height:.0f} um2 is over the limit of {max_die_area:.0f} um2")
    if abs(aspect - ASPECT_RATIO) > ASPECT_RATIO_TOLERANCE:
        failures.append(f"aspect ratio {aspect:.3f} is not {ASPECT_RATIO} +- {ASPECT_RATIO_TOLERANCE}")

    for failure in failures:
        print(f"utilization: FAIL: {failure}")
    if failures:
        return 1
    print("utilization: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
