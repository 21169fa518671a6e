#!/usr/bin/env python3
"""List the points of an eqcheck report in the project's plain form."""

import json
import re
import sys


def register_name(cell):
    # Drop the cell kind that synthesis appends, u.q[3]$_DFF_P_ -> u.q[3]
    return cell.split("$", 1)[0]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eqcheck_points.py REPORT.json POINTS.txt")
    report = json.load(open(sys.argv[1]))
    verdict = report.get("verdict", "")
    why = report.get("why", "")
    diagnosis = report.get("diagnosis") or {}
    lines = []

    # Read a pass, or a sweep that decided every point
    swept = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", why)
    unpaired = [entry["register"] for entry in diagnosis.get("unmatched", []) if entry.get("cause") == "no partner"]
    if verdict == "EQUIVALENT":
        pass
    elif unpaired and not swept:
        sys.exit(f"eqcheck_points: registers without partner: {' '.join(unpaired)}")
    elif swept:
        differing, undecided = int(swept.group(1)), int(swept.group(2))
        if undecided:
            sys.exit(f"eqcheck_points: {undecided} points are not decided")
        failing = diagnosis.get("failing", [])
        for point in failing:
            golden, pin = point["golden"].rsplit(":", 1)
            candidate, _ = point["candidate"].rsplit(":", 1)
            if register_name(golden) != register_name(candidate):
                sys.exit(f"eqcheck_points: {golden} is paired with {candidate}")
            lines.append(f"differs {register_name(candidate)} {pin}")

        # The diagnosis can name fewer points than the sweep found, so take
        # the list of the verdict's reason where it names them all
        if len(failing) != differing:
            listed = [reason.get("objects", []) for reason in report.get("reasons", [])
                      if reason.get("code") == "points-left" and reason.get("objects_count") == differing]
            if not listed or len(listed[0]) != differing:
                sys.exit(f"eqcheck_points: the report lists {len(failing)} of {differing} differing points")
            lines = []
            for entry in listed[0]:
                kind, point = entry.split(" ", 1)
                name, pin = point.rsplit(":", 1)
                if kind != "differs":
                    sys.exit(f"eqcheck_points: cannot read the point {entry}")
                lines.append(f"differs {register_name(name)} {pin}")
    else:
        sys.exit(f"eqcheck_points: no point list in a report that ends {verdict}: {why}")

    with open(sys.argv[2], "w") as handle:
        handle.write("".join(line + "\n" for line in sorted(lines)))
    print(f"eqcheck_points: {verdict}, {len(lines)} points listed")


if __name__ == "__main__":
    main()
