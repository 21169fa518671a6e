#!/usr/bin/env python3
"""Frozen-layout exceptions and goals of the ECO's sign-off"""

import argparse
import math
import re
import sys

BEGIN = "# Begin of the lists written by make eco-frozen"
END = "# End of the lists written by make eco-frozen"

# Goals over the patch finder's estimate. Timing repair adds buffers and
# hold cells to the cells that the patch finder counts, and the router
# takes up some neighbours of the nets that it must route again.
ADDED_MARGIN = 1.5
REROUTED_MARGIN = 1.5


def fail(message):
    print(f"eco_frozen: FAIL: {message}")
    sys.exit(1)


def sections(path):
    """Figures and listed names of the patch finder's report."""
    figures = {}
    lists = {}
    current = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if line.startswith("# written"):
                continue
            if line.startswith("# "):
                current = line[2:]
                lists[current] = []
            elif line and current is None:
                match = re.fullmatch(r"(.*\D) (\d+)", line)
                if not match:
                    fail(f"{path}: cannot read '{line}'")
                figures[match.group(1)] = int(match.group(2))
            elif line:
                lists[current].append(line.split()[0])
    return figures, lists


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the patch finder's report")
    parser.add_argument("--changes", required=True, help="the layout step's list of changes")
    parser.add_argument("--config", required=True, help="sign-off configuration to write the lists into")
    args = parser.parse_args()

    figures, lists = sections(args.report)
    for key in ("cells to add", "cells left driving nothing", "nets to route again"):
        if key not in figures:
            fail(f"{args.report} gives no figure '{key}'")
    for key in ("new registers", "removed registers", "cells left driving nothing"):
        if key not in lists:
            fail(f"{args.report} has no list of {key}")

    # Cells of the clock trees that the layout step added beside the new
    # registers
    leaves = []
    with open(args.changes) as changes:
        for line in changes:
            kind, name = line.split()
            if kind == "added" and re.fullmatch(r"eco_clk_leaf\d+", name):
                leaves.append(name)

    names = lists["new registers"] + leaves + lists["removed registers"] + lists["cells left driving nothing"]
    lines = [BEGIN, "# from the patch finder's report and the layout's list of changes", "except = ["]
    for index in range(0, len(names), 4):
        lines.append("    " + " ".join(f'"{name}",' for name in names[index:index + 4]))
    lines.append("]")
    lines.append("")
    lines.append("# Frozen figures, from the patch finder's estimate before the layout")
    goals = [
        ("cells_added", math.ceil(ADDED_MARGIN * figures["cells to add"])),
        ("cells_removed", figures["cells left driving nothing"] + len(lists["removed registers"])),
        ("cells_resized", 0),
        ("cells_moved", 0),
        ("nets_rerouted", math.ceil(REROUTED_MARGIN * figures["nets to route again"])),
    ]
    for figure, bound in goals:
        lines += ["[[goal]]", f'figure = "{figure}"', f"max = {bound}", ""]
    lines.append(END)

    with open(args.config) as config:
        text = config.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        fail(f"{args.config} needs exactly one '{BEGIN}' and one '{END}'")
    start = text.index(BEGIN)
    end = text.index(END) + len(END)
    with open(args.config, "w") as config:
        config.write(text[:start] + "\n".join(lines) + text[end:])
    print(f"eco_frozen: {len(names)} names and {len(goals)} goals written into {args.config}")


if __name__ == "__main__":
    main()
