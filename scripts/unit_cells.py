#!/usr/bin/env python3
"""Synthesized cells by unit, as a reStructuredText table"""

import argparse
import json
import re
import sys

# Units in the order of the table: name, modules, and the estimate made
# before the first synthesis, for the whole block at LANES = 2
BAND_UNITS = [
    ("Filter lanes", ["fir_lane"], 13600),
    ("LMS update", ["lms_update"], 2800),
    ("Cancel path", ["cancel_path"], 4000),
    ("Oscillation detector", ["osc_detector"], 2000),
    ("Capture writes", ["capture_ctl"], 1000),
    ("Sequencer", ["band_seq"], 1200),
    ("Clock control", ["band_clkctl"], 300),
    ("Band level, between units", ["afc_band"], None),
]
CORE_UNITS = [
    ("Correlator", ["correlator"], 3500),
    ("Gain loop", ["gain_loop"], 900),
    ("Band supervisors", ["band_supervisor"], 700),
    ("Register file", ["reg_file"], 2000),
    ("AXI slave", ["axi_slave"], None),
    ("Register clock", ["reg_clock"], None),
]
OTHER_UNITS = [
    ("Synchronizers", ["sync_2ff", "sync_3ff", "reset_sync", "reset_catch"], 200),
    ("SRAM wrappers, read registers and ties", ["sram_2p_256x32", "sram_2p_512x32"], None),
    ("Top level", ["afc_top"], None),
]
MACRO_UNIT = "SRAM macros"

# Notes on estimates that cover more than one row
ESTIMATE_NOTES = {
    "Register file": "2,000 with the AXI slave",
    "Synchronizers": "200 with the register clock",
}

CELL_LINE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
MODULE_LINE = re.compile(r"^\s*module\s+(\w+)")
PLAIN_INSTANCE = re.compile(r"^\s*(\w+)\s+(u_\w+)\s*\(")
PARAMETER_START = re.compile(r"^\s*(\w+)\s*#\s*\(")
PARAMETER_END = re.compile(r"^\s*\)\s*(u_\w+)\s*\(")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_REGISTER = re.compile(r"^\s*ff\s*\(")


def read_instances(files):
    """Map each module to its instances and their modules."""
    modules = {}
    for path in files:
        module = None
        pending = None
        with open(path) as source:
            for line in source:
                line = line.split("//")[0]
                match = MODULE_LINE.match(line)
                if match:
                    module = match.group(1)
                    modules[module] = {}
                    continue
                if module is None:
                    continue
                match = PLAIN_INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "logic"):
                    modules[module][match.group(2)] = match.group(1)
                    continue
                match = PARAMETER_START.match(line)
                if match:
                    pending = match.group(1)
                    continue
                match = PARAMETER_END.match(line)
                if match and pending:
                    modules[module][match.group(1)] = pending
                    pending = None
    return modules


def read_liberty(paths):
    """Return the cells of the files and those of them that hold a register."""
    cells = set()
    registers = set()
    for path in paths:
        cell = None
        with open(path) as liberty:
            for line in liberty:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = match.group(1)
                    cells.add(cell)
                elif cell and LIBERTY_REGISTER.match(line):
                    registers.add(cell)
    return cells, registers


def split_path(name):
    """Split a flat instance name into its levels, keeping indexes whole."""
    name = name.lstrip("\\")
    levels = []
    depth = 0
    start = 0
    for position, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            levels.append(name[start:position])
            start = position + 1
    levels.append(name[start:])
    return levels


def unit_instance(levels, top, instances, unit_of_module):
    """Return the deepest module of the path that a unit names, and its instance."""
    module = top
    found = (top, "")
    for depth, level in enumerate(levels[:-1]):
        child = instances.get(module, {}).get(level)
        if child is None:
            continue
        module = child
        if module in unit_of_module:
            found = (module, ".".join(levels[:depth + 1]))
    return found


def count_netlist(path, top, instances, unit_of_module, cells, registers, macros):
    """Count the cells, registers and instances of each unit."""
    counts = {}
    with open(path) as netlist:
        for line in netlist:
            match = CELL_LINE.match(line)
            if not match or match.group(1) not in cells:
                continue
            cell = match.group(1)
            levels = split_path(match.group(2))
            if cell in macros:
                unit = MACRO_UNIT
                instance = ".".join(levels)
            else:
                module, instance = unit_instance(levels, top, instances, unit_of_module)
                unit = unit_of_module[module]
            entry = counts.setdefault(unit, {"cells": 0, "registers": 0, "instances": set()})
            entry["cells"] += 1
            entry["registers"] += cell in registers
            entry["instances"].add(instance)
    return counts


def number(value):
    return "" if value is None else f"{value:,}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file with the RTL list and top")
    parser.add_argument("--cells", nargs="+", required=True, help="Liberty files of the standard cells")
    parser.add_argument("--macros", nargs="+", required=True, help="Liberty files of the macros")
    parser.add_argument("--units", required=True, help="flat netlist with cells named by unit, LANES = 2")
    parser.add_argument("--flat", required=True, help="netlist of the build, LANES = 2")
    parser.add_argument("--units-one", required=True, help="flat netlist with cells named by unit, LANES = 1")
    parser.add_argument("--flat-one", required=True, help="netlist of the build, LANES = 1")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    top = design["top"]
    instances = read_instances(design["files"])
    standard_cells, registers = read_liberty(arguments.cells)
    macros, _ = read_liberty(arguments.macros)
    cells = standard_cells | macros

    unit_of_module = {}
    for name, modules, _ in BAND_UNITS + CORE_UNITS + OTHER_UNITS:
        for module in modules:
            if module not in instances:
                sys.exit(f"unit_cells: module {module} of unit {name} is not in the RTL")
            unit_of_module[module] = name

    # Count each netlist
    print("unit_cells: counting the cells of each unit")
    counted = {}
    for key in ("units", "flat", "units_one", "flat_one"):
        counted[key] = count_netlist(getattr(arguments, key), top, instances, unit_of_module,
                                     cells, registers, macros)

    # Write the table
    empty = {"cells": 0, "registers": 0, "instances": set()}
    sections = [("Band", BAND_UNITS), ("Core", CORE_UNITS), ("Shared", OTHER_UNITS + [(MACRO_UNIT, [], None)])]
    rows = []
    for section, units in sections:
        for name, _, estimate in units:
            two = counted["units"].get(name, empty)
            one = counted["units_one"].get(name, empty)
            flops = number(two["registers"]) if name != MACRO_UNIT else ""
            rows.append([section, name, number(len(two["instances"])), ESTIMATE_NOTES.get(name, number(estimate)),
                         number(two["cells"]), flops, number(one["cells"])])

    def total(key, field):
        return sum(entry[field] for entry in counted[key].values())

    estimate_total = sum(unit[2] or 0 for unit in BAND_UNITS + CORE_UNITS + OTHER_UNITS)
    rows.append(["", "Total, units kept apart", "", number(estimate_total), number(total("units", "cells")),
                 number(total("units", "registers")), number(total("units_one", "cells"))])
    rows.append(["", "Total, flat as built", "", "", number(total("flat", "cells")),
                 number(total("flat", "registers")), number(total("flat_one", "cells"))])

    header = ["Part", "Unit", "Instances", "Estimate", "Cells", "Registers", "Cells at LANES = 1"]
    lines = [
        ".. Generated by scripts/unit_cells.py through make units. Do not edit.",
        "",
        ".. list-table:: Synthesized cells by unit at LANES = 2 and 1 (generated by ``make units``)",
        "   :header-rows: 1",
        "",
    ]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}" if row[0] else "   * -")
        for value in row[1:]:
            lines.append(f"     - {value}" if value else "     -")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")

    print(f"unit_cells: {total('flat', 'cells')} cells flat at LANES = 2, {total('flat_one', 'cells')} at "
          f"LANES = 1, {total('units', 'cells')} and {total('units_one', 'cells')} with units kept apart")
    print(f"unit_cells: wrote {arguments.output}")


if __name__ == "__main__":
    main()
